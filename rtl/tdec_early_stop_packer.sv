module tdec_early_stop_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        init,
  input  logic [4:0]  init_fill,

  input  logic        step,
  input  logic [31:0] chunk,
  input  logic [5:0]  length,

  output logic        word_valid,
  output logic [31:0] word
);

  // bits above fill in held are always zero, and chunk is masked to length
  logic [31:0] held;
  logic [4:0]  fill;
  logic [63:0] merged;
  logic [6:0]  total;
  logic        wrap;

  assign merged = {32'd0, held} | ({32'd0, chunk} << fill);
  assign total  = {2'b00, fill} + {1'b0, length};

  assign wrap = total[6:5] != 2'b00;

  tdec_gated_register #(
    .WIDTH       (32),
    .RESET       (1'b1),
    .RESET_VALUE (32'd0)
  ) reg_held (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (init || step),
    .d       (init ? 32'd0 : wrap ? merged[63:32] : merged[31:0]),
    .q       (held)
  );

  tdec_gated_register #(
    .WIDTH       (5),
    .RESET       (1'b1),
    .RESET_VALUE (5'd0)
  ) reg_fill (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (init || step),
    .d       (init ? init_fill : total[4:0]),
    .q       (fill)
  );

  // The word is read only while word_valid is high, so it loads at every
  // step and not only when it fills. This keeps the fill adder's carry out of
  // the gate's enable.
  tdec_gated_register #(
    .WIDTH       (32),
    .RESET       (1'b1),
    .RESET_VALUE (32'd0)
  ) reg_word (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (step && !init),
    .d       (merged[31:0]),
    .q       (word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= step && !init && wrap;
    end
  end

endmodule
