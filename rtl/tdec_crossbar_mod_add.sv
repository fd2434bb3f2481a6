module tdec_crossbar_mod_add (
  input  logic [8:0]  depth,
  input  logic [11:0] x,
  input  logic [11:0] y,
  output logic [11:0] sum
);

  // both operands are {bank, offset} with the offset below depth, so the
  // bank field wraps modulo 8 and the sum is taken modulo 8 x depth
  logic [9:0] offset_sum;
  logic [9:0] offset_wrapped;
  logic       carry;

  assign offset_sum     = {1'b0, x[8:0]} + {1'b0, y[8:0]};
  assign offset_wrapped = offset_sum - {1'b0, depth};
  assign carry          = ~offset_wrapped[9];

  assign sum[8:0]  = carry ? offset_wrapped[8:0] : offset_sum[8:0];
  assign sum[11:9] = x[11:9] + y[11:9] + {2'b00, carry};

endmodule
