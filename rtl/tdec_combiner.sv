module tdec_combiner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_soft_tvalid,
  output logic        s_soft_tready,
  input  logic [31:0] s_soft_tdata,

  input  logic        blk_start,
  input  logic        blk_stop,
  input  logic [6:0]  cfg_r,
  input  logic [4:0]  cfg_nd,
  input  logic [11:0] cfg_kpi,
  input  logic [12:0] cfg_ncb,
  input  logic [7:0]  cfg_k0,
  input  logic [15:0] cfg_e,
  input  logic        ckpt_arm,
  input  logic [23:0] ckpt_beats,

  output logic        active,
  output logic        clearing,
  output logic        busy,
  output logic [23:0] beat_count,
  output logic [23:0] discard_count,
  output logic        snapshot,
  output logic [23:0] snapshot_beats,
  output logic        snapshot_late
);

endmodule
