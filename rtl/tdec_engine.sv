module tdec_engine #(
  parameter int INDEX = 0,
  parameter int LAST = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hi_start,
  input  logic        hi_abort,
  input  logic        hi_end,
  input  logic        code2,
  input  logic        new_copy,
  input  logic [5:0]  num_windows,

  input  logic        in_active,
  input  logic        in_valid,
  input  logic [7:0]  in_sys,
  input  logic [7:0]  in_par,
  input  logic [7:0]  in_apriori,

  output logic        out_valid,
  output logic [7:0]  out_ext,
  output logic        out_hard,

  input  logic [95:0] alpha_prev,
  input  logic [95:0] beta_next,
  input  logic [95:0] beta_tail1,
  input  logic [95:0] beta_tail2,
  output logic [95:0] alpha_end,
  output logic [95:0] beta_start,
  output logic        busy
);

endmodule
