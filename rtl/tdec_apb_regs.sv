module tdec_apb_regs (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        core_rst_n,

  output logic        cmd_valid,
  output logic [1:0]  cmd_code,
  output logic [11:0] cmd_k,
  output logic [11:0] cmd_f1,
  output logic [11:0] cmd_f2,
  output logic [15:0] cmd_e,
  output logic [3:0]  cmd_iter,
  output logic [23:0] cmd_ckpt,

  input  logic        st_active,
  input  logic        st_copying,
  input  logic        st_decoding,
  input  logic        st_passed,
  input  logic        st_failed,
  input  logic        st_late,
  input  logic        st_empty,
  input  logic        st_refused,
  input  logic        st_streaming,
  input  logic [23:0] st_beats,
  input  logic [23:0] st_snapshot,
  input  logic [23:0] st_discarded,
  input  logic [3:0]  st_iterations,
  input  logic [7:0]  st_abandoned,
  input  logic [7:0]  st_empties,
  input  logic [23:0] st_crc,
  input  logic [9:0]  st_half_iter
);

  logic        bus_ready;
  logic        core_ready;
  logic        cmd_req;
  logic        cmd_ack;
  logic [1:0]  cmd_hold_code;
  logic [11:0] cmd_hold_k;
  logic [11:0] cmd_hold_f1;
  logic [11:0] cmd_hold_f2;
  logic [15:0] cmd_hold_e;
  logic [3:0]  cmd_hold_iter;
  logic [23:0] cmd_hold_ckpt;
  logic        status_req;
  logic        status_ack;
  logic [9:0]  status_hold_flags;
  logic [23:0] status_hold_beats;
  logic [23:0] status_hold_snapshot;
  logic [23:0] status_hold_discarded;
  logic [19:0] status_hold_decode;
  logic [23:0] status_hold_crc;
  logic [9:0]  status_hold_half_iter;

  tdec_apb_slave u_slave (
    .apb_pclk              (apb_pclk),
    .apb_rst_n             (apb_rst_n),
    .scan_en               (scan_en),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .bus_ready             (bus_ready),
    .core_ready            (core_ready),
    .cmd_req               (cmd_req),
    .cmd_ack               (cmd_ack),
    .cmd_hold_code         (cmd_hold_code),
    .cmd_hold_k            (cmd_hold_k),
    .cmd_hold_f1           (cmd_hold_f1),
    .cmd_hold_f2           (cmd_hold_f2),
    .cmd_hold_e            (cmd_hold_e),
    .cmd_hold_iter         (cmd_hold_iter),
    .cmd_hold_ckpt         (cmd_hold_ckpt),
    .status_req            (status_req),
    .status_ack            (status_ack),
    .status_hold_flags     (status_hold_flags),
    .status_hold_beats     (status_hold_beats),
    .status_hold_snapshot  (status_hold_snapshot),
    .status_hold_discarded (status_hold_discarded),
    .status_hold_decode    (status_hold_decode),
    .status_hold_crc       (status_hold_crc),
    .status_hold_half_iter (status_hold_half_iter)
  );

  tdec_apb_core_side u_core_side (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .bus_ready             (bus_ready),
    .core_ready            (core_ready),
    .cmd_req               (cmd_req),
    .cmd_ack               (cmd_ack),
    .cmd_hold_code         (cmd_hold_code),
    .cmd_hold_k            (cmd_hold_k),
    .cmd_hold_f1           (cmd_hold_f1),
    .cmd_hold_f2           (cmd_hold_f2),
    .cmd_hold_e            (cmd_hold_e),
    .cmd_hold_iter         (cmd_hold_iter),
    .cmd_hold_ckpt         (cmd_hold_ckpt),
    .cmd_valid             (cmd_valid),
    .cmd_code              (cmd_code),
    .cmd_k                 (cmd_k),
    .cmd_f1                (cmd_f1),
    .cmd_f2                (cmd_f2),
    .cmd_e                 (cmd_e),
    .cmd_iter              (cmd_iter),
    .cmd_ckpt              (cmd_ckpt),
    .status_req            (status_req),
    .status_ack            (status_ack),
    .status_hold_flags     (status_hold_flags),
    .status_hold_beats     (status_hold_beats),
    .status_hold_snapshot  (status_hold_snapshot),
    .status_hold_discarded (status_hold_discarded),
    .status_hold_decode    (status_hold_decode),
    .status_hold_crc       (status_hold_crc),
    .status_hold_half_iter (status_hold_half_iter),
    .st_active             (st_active),
    .st_copying            (st_copying),
    .st_decoding           (st_decoding),
    .st_passed             (st_passed),
    .st_failed             (st_failed),
    .st_late               (st_late),
    .st_empty              (st_empty),
    .st_refused            (st_refused),
    .st_streaming          (st_streaming),
    .st_beats              (st_beats),
    .st_snapshot           (st_snapshot),
    .st_discarded          (st_discarded),
    .st_iterations         (st_iterations),
    .st_abandoned          (st_abandoned),
    .st_empties            (st_empties),
    .st_crc                (st_crc),
    .st_half_iter          (st_half_iter)
  );

endmodule
