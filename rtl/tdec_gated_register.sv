module tdec_gated_register #(
  parameter int               WIDTH = 8,
  parameter bit               RESET = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // a gate costs as much as two multiplexed bits, so narrow registers keep
  // the multiplexer; wider ones are split evenly into parts of at most eight
  // flops, the fanout limit of a gate's output
  localparam int PARTS = (WIDTH + 7) / 8;

  // The flops hold q xor RESET_VALUE, so every one of them resets to 0 as the
  // kit's flops do. A reset held low from time zero has no falling edge in a
  // two-state simulation, and a gated flop would otherwise keep its start value.
  logic [WIDTH-1:0] stored;
  logic [WIDTH-1:0] next;

  assign q = stored ^ RESET_VALUE;
  assign next = d ^ RESET_VALUE;

  if (WIDTH < 4) begin : hold
    if (RESET) begin : reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else if (load) begin
          stored <= next;
        end
      end
    end else begin : plain
      always_ff @(posedge clk) begin
        if (load) begin
          stored <= next;
        end
      end
    end
  end else begin : gated
    for (genvar p = 0; p < PARTS; p++) begin : part
      localparam int LOW = p * WIDTH / PARTS;
      localparam int HIGH = (p + 1) * WIDTH / PARTS - 1;

      logic              gclk;
      logic [HIGH:LOW]   bits;

      tdec_clock_gate u_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      if (RESET) begin : reset
        always_ff @(posedge gclk or negedge rst_n) begin
          if (!rst_n) begin
            bits <= '0;
          end else begin
            bits <= next[HIGH:LOW];
          end
        end
      end else begin : plain
        always_ff @(posedge gclk) begin
          bits <= next[HIGH:LOW];
        end
      end

      assign stored[HIGH:LOW] = bits;
    end
  end

endmodule
