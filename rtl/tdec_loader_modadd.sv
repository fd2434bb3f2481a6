module tdec_loader_modadd #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [8:0]  depth,
  input  logic [11:0] a,
  input  logic [11:0] b,
  output logic [11:0] y
);

  // a value v below K is held as {v / B, v mod B}, and the bank field wraps at 8, which is mod K
  logic [9:0]  sum;
  logic [10:0] over;
  logic [10:0] diff;
  logic [9:0]  under;

  always_comb begin
    if (SUBTRACT) begin
      diff  = {2'b00, a[8:0]} - {2'b00, b[8:0]};
      under = diff[9:0] + {1'b0, depth};
      sum   = '0;
      over  = '0;
      if (diff[10]) begin
        y = {a[11:9] - b[11:9] - 3'd1, under[8:0]};
      end else begin
        y = {a[11:9] - b[11:9], diff[8:0]};
      end
    end else begin
      sum   = {1'b0, a[8:0]} + {1'b0, b[8:0]};
      over  = {1'b0, sum} - {2'b00, depth};
      diff  = '0;
      under = '0;
      if (!over[10]) begin
        y = {a[11:9] + b[11:9] + 3'd1, over[8:0]};
      end else begin
        y = {a[11:9] + b[11:9], sum[8:0]};
      end
    end
  end

endmodule
