module tdec_gate_watch (
  input logic clk,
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

  // Sampled 1 ps after each rising edge of the gate's clock, when gclk shows
  // the enable that the latch took in the low phase before it.
  always @(posedge clk) begin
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
  .clk    (clk),
  .enable (enable),
  .gclk   (gclk)
);
