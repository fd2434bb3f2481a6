module tdec_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        a_en,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_q,

  input  logic        load_mode,
  input  logic        xb_en,
  input  logic [8:0]  xb_addr,
  input  logic [7:0]  xb_ext,
  input  logic        ld_en,
  input  logic [8:0]  ld_addr,
  input  logic [31:0] ld_data,
  input  logic [3:0]  ld_mask
);

endmodule
