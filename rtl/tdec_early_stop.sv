module tdec_early_stop (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [11:0]  cfg_k,
  input  logic [8:0]   cfg_b,

  input  logic [7:0]   hd_we,
  input  logic [8*9-1:0] hd_addr,
  input  logic [7:0]   hd_bit,

  input  logic         crc_start,
  output logic         crc_done,
  output logic         crc_pass,
  output logic [23:0]  crc_remainder,

  input  logic         out_start,
  output logic         out_busy,
  output logic         busy,

  output logic         m_dec_tvalid,
  input  logic         m_dec_tready,
  output logic [31:0]  m_dec_tdata,
  output logic         m_dec_tlast
);

endmodule
