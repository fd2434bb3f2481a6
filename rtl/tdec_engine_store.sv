module tdec_engine_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [83:0] beta,
  input  logic [11:0] beta_reference,
  input  logic [95:0] write_select,
  input  logic [47:0] read_select,
  output logic [83:0] normalized
);

  logic [83:0]       beta_relative;
  logic [15:0][83:0] entry;

  // beta(s) - beta(0) modulo 4096 for states 1 to 7
  for (genvar s = 0; s < 7; s++) begin : state
    assign beta_relative[12*s +: 12] = beta[12*s +: 12] - beta_reference;
  end

  // write copy j serves bits 14j to 14j+13, read copy j bits 28j to 28j+27;
  // a row is read by the forward recursion in the cycle that rewrites it
  for (genvar r = 0; r < 16; r++) begin : row
    for (genvar j = 0; j < 6; j++) begin : slice
      tdec_gated_register #(
        .WIDTH       (14),
        .RESET       (1'b1),
        .RESET_VALUE ('0)
      ) reg_entry (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_select[16*j+r]),
        .d       (beta_relative[14*j +: 14]),
        .q       (entry[r][14*j +: 14])
      );
    end
  end

  always_comb begin
    normalized = '0;
    for (int j = 0; j < 3; j++) begin
      for (int r = 0; r < 16; r++) begin
        normalized[28*j +: 28] = normalized[28*j +: 28] | ({28{read_select[16*j+r]}} & entry[r][28*j +: 28]);
      end
    end
  end

endmodule
