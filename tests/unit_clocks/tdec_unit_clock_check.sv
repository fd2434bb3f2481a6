// Bound into tdec_scheduler beside the locked bench: checks two rules of the specification,
// section "Clocks and resets": "a unit gate stops the clock of each engine, the crossbar, the
// loader, the early-stop unit and the combiner while the scheduler sees no work for them", and
// section "Early stop": "the decoder idles with its clocks gated until software starts the next
// block".
//
//   idle:  once the scheduler has been idle for more than four cycles with the crossbar, every engine, the
//          early-stop unit and its output stage not busy, the clock enables of the crossbar, the
//          engines and the early-stop unit are low, except in a cycle that loads the configuration
//   start: while a block starts (SETUP, DERIVE, CLEAR, CANCEL) and no engine is busy, no engine
//          clock enable is high
//
// Values are sampled at the falling edge of clk, once rst_n is high. The summary line at the end
// of the run is read by checks/unit_clocks.py; a run without it is no pass.
module tdec_unit_clock_check #(
  parameter int ENGINES = 4
) (
  input logic               clk,
  input logic               rst_n,
  input logic [3:0]         state,
  input logic               cfg_load,
  input logic               xbar_busy,
  input logic [ENGINES-1:0] eng_busy,
  input logic               es_busy,
  input logic               out_busy,
  input logic               en_xbar,
  input logic [ENGINES-1:0] en_eng,
  input logic               en_es
);

  // state codes of tdec_scheduler, in the order of its state type
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] SETUP = 4'd1;
  localparam logic [3:0] CANCEL = 4'd4;

  longint idle_checked = 0;
  longint idle_violations = 0;
  longint start_checked = 0;
  longint start_violations = 0;
  int     quiet = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (state == IDLE && !xbar_busy && !(|eng_busy) && !es_busy && !out_busy)
        quiet = quiet + 1;
      else
        quiet = 0;

      if (quiet > 4 && !cfg_load) begin
        idle_checked++;
        if (en_xbar || (|en_eng) || en_es) begin
          idle_violations++;
          if (idle_violations <= 5)
            $display("UNIT CLOCKS idle violation at %0t: en_xbar %0b en_eng %b en_es %0b", $time,
                     en_xbar, en_eng, en_es);
        end
      end

      if (state >= SETUP && state <= CANCEL && !(|eng_busy)) begin
        start_checked++;
        if (|en_eng) begin
          start_violations++;
          if (start_violations <= 5)
            $display("UNIT CLOCKS start violation at %0t: state %0d en_eng %b", $time, state, en_eng);
        end
      end
    end else begin
      quiet = 0;
    end
  end

  final
    $display("UNIT CLOCKS SUMMARY idle %0d checked %0d violations start %0d checked %0d violations",
             idle_checked, idle_violations, start_checked, start_violations);

endmodule

bind tdec_scheduler tdec_unit_clock_check #(.ENGINES(ENGINES)) u_unit_clock_check (.*);
