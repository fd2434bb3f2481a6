module tdec_crossbar #(
  parameter int ENGINES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cfg_load,
  input  logic [11:0]          cfg_k,
  input  logic [8:0]           cfg_b,
  input  logic [9:0]           cfg_s,
  input  logic [5:0]           cfg_w,
  input  logic [11:0]          cfg_f1,
  input  logic [11:0]          cfg_f2,
  output logic                 cfg_ready,

  input  logic                 hi_start,
  input  logic                 hi_abort,
  input  logic                 code2,
  output logic                 hi_done,
  output logic [9:0]           hi_cycles,
  output logic                 busy,

  output logic [ENGINES-1:0]   eng_in_active,
  output logic [ENGINES-1:0]   eng_in_valid,
  output logic [ENGINES*8-1:0] eng_in_sys,
  output logic [ENGINES*8-1:0] eng_in_par,
  output logic [ENGINES*8-1:0] eng_in_apriori,
  input  logic [ENGINES-1:0]   eng_out_valid,
  input  logic [ENGINES*8-1:0] eng_out_ext,
  input  logic [ENGINES-1:0]   eng_out_hard,

  output logic [7:0]           bank_a_en,
  output logic [8*9-1:0]       bank_a_addr,
  input  logic [8*32-1:0]      bank_a_q,
  output logic [7:0]           bank_b_en,
  output logic [8*9-1:0]       bank_b_addr,
  output logic [8*8-1:0]       bank_b_ext,

  output logic [7:0]           hd_we,
  output logic [8*9-1:0]       hd_addr,
  output logic [7:0]           hd_bit
);

endmodule
