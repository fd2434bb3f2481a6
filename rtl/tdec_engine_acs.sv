module tdec_engine_acs #(
  parameter bit PARITY = 1'b0
) (
  input  logic [11:0] metric_zero,
  input  logic [11:0] metric_one,
  input  logic [11:0] a_value,
  input  logic [11:0] b_value,
  input  logic [11:0] ab_sum,
  output logic [11:0] metric
);

  logic [11:0] branch_zero;
  logic [11:0] branch_one;
  logic [11:0] candidate_zero;
  logic [11:0] candidate_one;
  logic [11:0] difference;

  // branch metrics of the u = 0 and u = 1 transitions
  if (PARITY) begin : odd
    assign branch_zero = a_value;
    assign branch_one = b_value;
  end else begin : even
    assign branch_zero = ab_sum;
    assign branch_one = 12'd0;
  end

  assign candidate_zero = metric_zero + branch_zero;
  assign candidate_one = metric_one + branch_one;

  // the sign of the modulo difference picks the larger candidate
  assign difference = candidate_zero - candidate_one;
  assign metric = difference[11] ? candidate_one : candidate_zero;

endmodule
