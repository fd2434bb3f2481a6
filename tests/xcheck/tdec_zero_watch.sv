module tdec_zero_watch;

  timeunit 1ns;
  timeprecision 1ps;

  // the reset registers of the zero-word guard (release 1.2); the held command bit and the
  // status copy bit have no reset and are loaded before they are read
  logic [8:0] flags;
  assign flags = {tdec_xcheck_tb.dut.u_es.crc_nonzero,
                  tdec_xcheck_tb.dut.u_comb.checkpoint_accept_zero,
                  tdec_xcheck_tb.dut.u_comb.snapshot_accept_zero,
                  tdec_xcheck_tb.dut.u_sched.ckpt_accept_zero,
                  tdec_xcheck_tb.dut.u_sched.decode_accept_zero,
                  tdec_xcheck_tb.dut.u_sched.st_zero,
                  tdec_xcheck_tb.dut.u_apb.u_core_side.cmd_accept_zero,
                  tdec_xcheck_tb.dut.u_apb.u_slave.accept_zero,
                  tdec_xcheck_tb.dut.u_apb.u_slave.copy_zero};

  int reports;

  // judged with the control outputs, once the resets have been released
  always @(posedge tdec_xcheck_tb.clk) begin
    if (tdec_xcheck_tb.gate_checking) begin
      #0.001;
      if ($isunknown(flags)) begin
        tdec_xcheck_tb.unknown++;
        reports++;
        if (reports <= 2)
          $display("XCHECK unknown zero-word guard flags %b at %t", flags, $realtime);
      end
    end
  end

endmodule

bind tdec_xcheck_tb tdec_zero_watch u_zero_watch ();
