module tdec_early_stop_packer (
  input  logic        clk,
  input  logic        rst_n,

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

  assign merged = {32'd0, held} | ({32'd0, chunk} << fill);
  assign total  = {2'b00, fill} + {1'b0, length};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= '0;
      fill       <= '0;
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      word_valid <= 1'b0;
      if (init) begin
        held <= '0;
        fill <= init_fill;
      end else if (step) begin
        if (total[6:5] != 2'b00) begin
          word       <= merged[31:0];
          word_valid <= 1'b1;
          held       <= merged[63:32];
          fill       <= total[4:0];
        end else begin
          held <= merged[31:0];
          fill <= total[4:0];
        end
      end
    end
  end

endmodule
