module tdec_gate_watch (
  input logic enable,
  input logic gclk
);

  timeunit 1ns;
  timeprecision 1ps;

  string gate;
  int reports;

  // named after the gate, without this watcher's own instance name
  initial begin
    gate = $sformatf("%m");
    for (int index = gate.len() - 1; index > 0; index--) begin
      if (gate[index] == ".") begin
        gate = gate.substr(0, index - 1);
        break;
      end
    end
    tdec_xcheck_tb.gates++;
  end

  // Sampled 1 ps after each rising edge of the core clock rather than the
  // gate's own, since a gate below a closed unit gate sees no clock edge and
  // its enable must be known all the same.
  always @(posedge tdec_xcheck_tb.clk) begin
    if (tdec_xcheck_tb.gate_checking) begin
      #0.001;
      tdec_xcheck_tb.gate_samples++;
      if ($isunknown(enable) || $isunknown(gclk)) begin
        tdec_xcheck_tb.gate_unknown++;
        reports++;
        if (reports <= 2)
          $display("XCHECK unknown clock gate %s: enable %b, gclk %b at %t", gate, enable, gclk, $realtime);
      end
    end
  end

endmodule

bind tdec_clock_gate tdec_gate_watch u_xcheck_watch (
  .enable (enable),
  .gclk   (gclk)
);
