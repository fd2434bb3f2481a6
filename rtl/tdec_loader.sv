module tdec_loader (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          blk_stop,
  input  logic [11:0]   cfg_k,
  input  logic [8:0]    cfg_b,
  input  logic [6:0]    cfg_r,
  input  logic [4:0]    cfg_nd,
  input  logic [11:0]   cfg_kpi,
  input  logic [12:0]   cfg_ncb,
  input  logic [11:0]   cfg_f1,
  input  logic [11:0]   cfg_f2,

  input  logic          bank_grant,
  output logic          copy_busy,
  output logic          copy_done,
  output logic          copy_nonzero,

  output logic [7:0]    ld_en,
  output logic [8*9-1:0] ld_addr,
  output logic [8*32-1:0] ld_data,
  output logic [8*4-1:0] ld_mask,

  output logic [95:0]   beta_tail1,
  output logic [95:0]   beta_tail2
);

endmodule
