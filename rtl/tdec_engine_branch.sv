module tdec_engine_branch #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              step_valid,
  input  logic [8:0]        step_a,
  input  logic [7:0]        step_b,
  output logic [COPIES-1:0] valid,
  output logic [11:0]       a_value,
  output logic [11:0]       b_value,
  output logic [11:0]       ab_sum
);

  logic [11:0] a_wide;
  logic [11:0] b_wide;

  assign a_wide = {{3{step_a[8]}}, step_a};
  assign b_wide = {{4{step_b[7]}}, step_b};

  // values are held sign-extended so that no sign bit feeds every adder bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      a_value <= '0;
      b_value <= '0;
      ab_sum <= '0;
    end else begin
      valid <= {COPIES{step_valid & ~flush}};
      a_value <= a_wide;
      b_value <= b_wide;
      ab_sum <= a_wide + b_wide;
    end
  end

endmodule
