module tdec_engine_trellis #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic [95:0] metrics,
  input  logic [11:0] a_value,
  input  logic [11:0] b_value,
  input  logic [11:0] ab_sum,
  output logic [95:0] next_metrics
);

  for (genvar s = 0; s < 8; s++) begin : state
    // backward: neighbours of state (r1 r2 r3) are (r2^r3 r1 r2) for u = 0 and
    // the same with the top bit inverted for u = 1
    // forward: neighbours of state (f r1 r2) are (r1 r2 f^r2) for u = 0 and
    // the same with the low bit inverted for u = 1
    localparam int ZERO = BACKWARD
      ? ((((s >> 1) ^ s) & 1) * 4 + ((s >> 2) & 1) * 2 + ((s >> 1) & 1))
      : (((s >> 1) & 1) * 4 + (s & 1) * 2 + (((s >> 2) ^ s) & 1));
    localparam int ONE = BACKWARD ? (ZERO ^ 4) : (ZERO ^ 1);
    localparam bit PARITY = 1'(BACKWARD ? (((s >> 2) ^ (s >> 1)) & 1) : (((s >> 1) ^ s) & 1));

    tdec_engine_acs #(
      .PARITY (PARITY)
    ) u_acs (
      .metric_zero   (metrics[12*ZERO +: 12]),
      .metric_one    (metrics[12*ONE +: 12]),
      .a_value       (a_value),
      .b_value       (b_value),
      .ab_sum        (ab_sum),
      .metric        (next_metrics[12*s +: 12])
    );
  end

endmodule
