module tdec_early_stop_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        enable,
  input  logic [31:0] word,

  output logic [23:0] remainder
);

  // g(D) of CRC-24A without its D^24 term
  localparam logic [23:0] POLYNOMIAL = 24'h864CFB;

  // Thirty-two division steps, bit 0 of the word first (the highest power of
  // D), folded into one parity per remainder bit over {word, remainder}. The
  // flat form lets synthesis build balanced trees instead of a 32-deep chain.
  typedef logic [55:0] row_t;

  function automatic row_t [23:0] division_matrix();
    row_t [23:0] rows;
    row_t        top;
    for (int i = 0; i < 24; i++) begin
      rows[i] = row_t'(1) << i;
    end
    for (int b = 0; b < 32; b++) begin
      top = rows[23];
      for (int i = 23; i > 0; i--) begin
        rows[i] = rows[i-1] ^ (POLYNOMIAL[i] ? top : row_t'(0));
      end
      rows[0] = (row_t'(1) << (24 + b)) ^ (POLYNOMIAL[0] ? top : row_t'(0));
    end
    return rows;
  endfunction

  localparam row_t [23:0] MATRIX = division_matrix();

  logic [23:0] divided;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      divided[i] = ^({word, remainder} & MATRIX[i]);
    end
  end

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b1),
    .RESET_VALUE (24'd0)
  ) reg_remainder (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (clear || enable),
    .d       (clear ? 24'd0 : divided),
    .q       (remainder)
  );

endmodule
