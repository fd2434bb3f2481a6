module tdec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aresetn,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        s_soft_tvalid,
  output logic        s_soft_tready,
  input  logic [31:0] s_soft_tdata,

  output logic        m_dec_tvalid,
  input  logic        m_dec_tready,
  output logic [31:0] m_dec_tdata,
  output logic        m_dec_tlast,

  output logic        stop_req,
  output logic        status_active,
  output logic        status_busy,
  output logic        status_pass,
  output logic        status_fail,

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

  input  logic [3:0]  s_axi_awid,
  input  logic [31:0] s_axi_awaddr,
  input  logic [7:0]  s_axi_awlen,
  input  logic [2:0]  s_axi_awsize,
  input  logic [1:0]  s_axi_awburst,
  input  logic        s_axi_awlock,
  input  logic [3:0]  s_axi_awcache,
  input  logic [2:0]  s_axi_awprot,
  input  logic [3:0]  s_axi_awqos,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [63:0] s_axi_wdata,
  input  logic [7:0]  s_axi_wstrb,
  input  logic        s_axi_wlast,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [3:0]  s_axi_bid,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [3:0]  s_axi_arid,
  input  logic [31:0] s_axi_araddr,
  input  logic [7:0]  s_axi_arlen,
  input  logic [2:0]  s_axi_arsize,
  input  logic [1:0]  s_axi_arburst,
  input  logic        s_axi_arlock,
  input  logic [3:0]  s_axi_arcache,
  input  logic [2:0]  s_axi_arprot,
  input  logic [3:0]  s_axi_arqos,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [3:0]  s_axi_rid,
  output logic [63:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rlast,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [3:0]  m_axi_awid,
  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic        m_axi_awlock,
  output logic [3:0]  m_axi_awcache,
  output logic [2:0]  m_axi_awprot,
  output logic [3:0]  m_axi_awqos,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  input  logic [3:0]  m_axi_bid,
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,
  output logic [3:0]  m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arlock,
  output logic [3:0]  m_axi_arcache,
  output logic [2:0]  m_axi_arprot,
  output logic [3:0]  m_axi_arqos,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [3:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready
);

  localparam int NUM_ENGINES = 4;

  // resets
  logic core_rst_n;
  logic axi_rst_n;
  logic apb_rst_n;

  tdec_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tdec_reset_sync u_axi_reset (
    .clk       (clk),
    .rst_in_n  (axi_aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  tdec_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // command and status crossing
  logic        cmd_valid;
  logic [1:0]  cmd_code;
  logic [11:0] cmd_k;
  logic [11:0] cmd_f1;
  logic [11:0] cmd_f2;
  logic [15:0] cmd_e;
  logic [3:0]  cmd_iter;
  logic [23:0] cmd_ckpt;

  logic        st_copying;
  logic        st_decoding;
  logic        st_late;
  logic        st_empty;
  logic        st_refused;
  logic        st_streaming;
  logic [23:0] st_beats;
  logic [23:0] st_snapshot;
  logic [23:0] st_discarded;
  logic [3:0]  st_iterations;
  logic [7:0]  st_abandoned;
  logic [7:0]  st_empties;
  logic [23:0] st_crc;
  logic [9:0]  st_half_iter;

  tdec_apb_regs u_apb (
    .apb_pclk      (apb_pclk),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_code      (cmd_code),
    .cmd_k         (cmd_k),
    .cmd_f1        (cmd_f1),
    .cmd_f2        (cmd_f2),
    .cmd_e         (cmd_e),
    .cmd_iter      (cmd_iter),
    .cmd_ckpt      (cmd_ckpt),
    .st_active     (status_active),
    .st_copying    (st_copying),
    .st_decoding   (st_decoding),
    .st_passed     (status_pass),
    .st_failed     (status_fail),
    .st_late       (st_late),
    .st_empty      (st_empty),
    .st_refused    (st_refused),
    .st_streaming  (st_streaming),
    .st_beats      (st_beats),
    .st_snapshot   (st_snapshot),
    .st_discarded  (st_discarded),
    .st_iterations (st_iterations),
    .st_abandoned  (st_abandoned),
    .st_empties    (st_empties),
    .st_crc        (st_crc),
    .st_half_iter  (st_half_iter)
  );

  // scheduler
  logic                   blk_start;
  logic                   blk_stop;
  logic                   ckpt_arm;
  logic [23:0]            ckpt_beats;
  logic [11:0]            cfg_k;
  logic [11:0]            cfg_f1;
  logic [11:0]            cfg_f2;
  logic [15:0]            cfg_e;
  logic [8:0]             cfg_b;
  logic [9:0]             cfg_s;
  logic [5:0]             cfg_w;
  logic [6:0]             cfg_r;
  logic [4:0]             cfg_nd;
  logic [11:0]            cfg_kpi;
  logic [12:0]            cfg_ncb;
  logic [7:0]             cfg_k0;
  logic                   cfg_load;
  logic                   cfg_ready;

  logic                   comb_active;
  logic                   comb_clearing;
  logic                   comb_busy;
  logic [23:0]            comb_beats;
  logic [23:0]            comb_discarded;
  logic                   snapshot;
  logic [23:0]            snapshot_beats;
  logic                   snapshot_late;

  logic                   copy_busy;
  logic                   copy_done;
  logic                   copy_nonzero;
  logic                   bank_grant;

  logic                   hi_start;
  logic                   hi_abort;
  logic                   hi_end;
  logic                   code2;
  logic                   new_copy;
  logic                   hi_done;
  logic [9:0]             hi_cycles;
  logic                   xbar_busy;
  logic [NUM_ENGINES-1:0] eng_busy;

  logic                   crc_start;
  logic                   crc_done;
  logic                   crc_pass;
  logic [23:0]            crc_remainder;
  logic                   out_start;
  logic                   out_busy;
  logic                   es_busy;

  logic                   en_comb;
  logic                   en_load;
  logic                   en_xbar;
  logic [NUM_ENGINES-1:0] en_eng;
  logic                   en_es;

  tdec_scheduler #(
    .ENGINES (NUM_ENGINES)
  ) u_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_code       (cmd_code),
    .cmd_k          (cmd_k),
    .cmd_f1         (cmd_f1),
    .cmd_f2         (cmd_f2),
    .cmd_e          (cmd_e),
    .cmd_iter       (cmd_iter),
    .cmd_ckpt       (cmd_ckpt),
    .blk_start      (blk_start),
    .blk_stop       (blk_stop),
    .ckpt_arm       (ckpt_arm),
    .ckpt_beats     (ckpt_beats),
    .cfg_k          (cfg_k),
    .cfg_f1         (cfg_f1),
    .cfg_f2         (cfg_f2),
    .cfg_e          (cfg_e),
    .cfg_b          (cfg_b),
    .cfg_s          (cfg_s),
    .cfg_w          (cfg_w),
    .cfg_r          (cfg_r),
    .cfg_nd         (cfg_nd),
    .cfg_kpi        (cfg_kpi),
    .cfg_ncb        (cfg_ncb),
    .cfg_k0         (cfg_k0),
    .cfg_load       (cfg_load),
    .cfg_ready      (cfg_ready),
    .comb_active    (comb_active),
    .comb_clearing  (comb_clearing),
    .comb_busy      (comb_busy),
    .comb_beats     (comb_beats),
    .comb_discarded (comb_discarded),
    .snapshot       (snapshot),
    .snapshot_beats (snapshot_beats),
    .snapshot_late  (snapshot_late),
    .s_soft_tvalid  (s_soft_tvalid),
    .copy_busy      (copy_busy),
    .copy_done      (copy_done),
    .copy_nonzero   (copy_nonzero),
    .bank_grant     (bank_grant),
    .hi_start       (hi_start),
    .hi_abort       (hi_abort),
    .hi_end         (hi_end),
    .code2          (code2),
    .new_copy       (new_copy),
    .hi_done        (hi_done),
    .hi_cycles      (hi_cycles),
    .xbar_busy      (xbar_busy),
    .eng_busy       (eng_busy),
    .crc_start      (crc_start),
    .crc_done       (crc_done),
    .crc_pass       (crc_pass),
    .crc_remainder  (crc_remainder),
    .out_start      (out_start),
    .out_busy       (out_busy),
    .es_busy        (es_busy),
    .en_comb        (en_comb),
    .en_load        (en_load),
    .en_xbar        (en_xbar),
    .en_eng         (en_eng),
    .en_es          (en_es),
    .stop_req       (stop_req),
    .status_active  (status_active),
    .status_busy    (status_busy),
    .status_pass    (status_pass),
    .status_fail    (status_fail),
    .st_copying     (st_copying),
    .st_decoding    (st_decoding),
    .st_late        (st_late),
    .st_empty       (st_empty),
    .st_refused     (st_refused),
    .st_streaming   (st_streaming),
    .st_beats       (st_beats),
    .st_snapshot    (st_snapshot),
    .st_discarded   (st_discarded),
    .st_iterations  (st_iterations),
    .st_abandoned   (st_abandoned),
    .st_empties     (st_empties),
    .st_crc         (st_crc),
    .st_half_iter   (st_half_iter)
  );

  // unit clock gates
  logic                   clk_comb;
  logic                   clk_load;
  logic                   clk_xbar;
  logic                   clk_es;
  logic [NUM_ENGINES-1:0] clk_eng;

  tdec_clock_gate u_gate_comb (
    .clk       (clk),
    .enable    (en_comb),
    .scan_en   (scan_en),
    .gclk      (clk_comb)
  );

  tdec_clock_gate u_gate_load (
    .clk       (clk),
    .enable    (en_load),
    .scan_en   (scan_en),
    .gclk      (clk_load)
  );

  tdec_clock_gate u_gate_xbar (
    .clk       (clk),
    .enable    (en_xbar),
    .scan_en   (scan_en),
    .gclk      (clk_xbar)
  );

  tdec_clock_gate u_gate_es (
    .clk       (clk),
    .enable    (en_es),
    .scan_en   (scan_en),
    .gclk      (clk_es)
  );

  tdec_clock_gate u_gate_engine0 (
    .clk       (clk),
    .enable    (en_eng[0]),
    .scan_en   (scan_en),
    .gclk      (clk_eng[0])
  );

  tdec_clock_gate u_gate_engine1 (
    .clk       (clk),
    .enable    (en_eng[1]),
    .scan_en   (scan_en),
    .gclk      (clk_eng[1])
  );

  tdec_clock_gate u_gate_engine2 (
    .clk       (clk),
    .enable    (en_eng[2]),
    .scan_en   (scan_en),
    .gclk      (clk_eng[2])
  );

  tdec_clock_gate u_gate_engine3 (
    .clk       (clk),
    .enable    (en_eng[3]),
    .scan_en   (scan_en),
    .gclk      (clk_eng[3])
  );

  // combining and copy
  logic         comb_clear_start;
  logic         comb_clear_done;
  logic [1:0]   comb_buffer_en;
  logic [1:0]   comb_buffer_we;
  logic [17:0]  comb_buffer_addr;
  logic [127:0] comb_buffer_din;
  logic [1:0]   load_buffer_en;
  logic [17:0]  load_buffer_addr;
  logic [1:0]   load_buffer_grant;
  logic [127:0] cbuf_rdata;
  logic         snapshot_written;
  logic [1:0]   check_valid;
  logic [17:0]  check_group;
  logic [1:0]   check_copied;
  logic         all_copied;

  tdec_combine_buffer u_cbuf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .clear_start   (comb_clear_start),
    .clear_done    (comb_clear_done),
    .combiner_en   (comb_buffer_en),
    .combiner_we   (comb_buffer_we),
    .combiner_addr (comb_buffer_addr),
    .combiner_din  (comb_buffer_din),
    .loader_en     (load_buffer_en),
    .loader_addr   (load_buffer_addr),
    .loader_grant  (load_buffer_grant),
    .rdata         (cbuf_rdata)
  );

  tdec_combiner u_comb (
    .clk              (clk_comb),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s_soft_tvalid    (s_soft_tvalid),
    .s_soft_tready    (s_soft_tready),
    .s_soft_tdata     (s_soft_tdata),
    .blk_start        (blk_start),
    .blk_stop         (blk_stop),
    .cfg_r            (cfg_r),
    .cfg_nd           (cfg_nd),
    .cfg_kpi          (cfg_kpi),
    .cfg_ncb          (cfg_ncb),
    .cfg_k0           (cfg_k0),
    .cfg_e            (cfg_e),
    .ckpt_arm         (ckpt_arm),
    .ckpt_beats       (ckpt_beats),
    .active           (comb_active),
    .clearing         (comb_clearing),
    .busy             (comb_busy),
    .beat_count       (comb_beats),
    .discard_count    (comb_discarded),
    .snapshot         (snapshot),
    .snapshot_beats   (snapshot_beats),
    .snapshot_late    (snapshot_late),
    .clear_start      (comb_clear_start),
    .clear_done       (comb_clear_done),
    .buffer_en        (comb_buffer_en),
    .buffer_we        (comb_buffer_we),
    .buffer_addr      (comb_buffer_addr),
    .buffer_din       (comb_buffer_din),
    .buffer_rdata     (cbuf_rdata),
    .copy_busy        (copy_busy),
    .all_copied       (all_copied),
    .snapshot_written (snapshot_written),
    .check_valid      (check_valid),
    .check_group      (check_group),
    .check_copied     (check_copied)
  );

  tdec_loader u_load (
    .clk              (clk_load),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .blk_stop         (blk_stop),
    .cfg_k            (cfg_k),
    .cfg_b            (cfg_b),
    .cfg_r            (cfg_r),
    .cfg_nd           (cfg_nd),
    .cfg_kpi          (cfg_kpi),
    .cfg_ncb          (cfg_ncb),
    .cfg_f1           (cfg_f1),
    .cfg_f2           (cfg_f2),
    .bank_grant       (bank_grant),
    .copy_busy        (copy_busy),
    .copy_done        (copy_done),
    .copy_nonzero     (copy_nonzero),
    .ld_en            (ld_en),
    .ld_addr          (ld_addr),
    .ld_data          (ld_data),
    .ld_mask          (ld_mask),
    .beta_tail1       (beta_tail1),
    .beta_tail2       (beta_tail2),
    .blk_start        (blk_start),
    .snapshot         (snapshot),
    .snapshot_written (snapshot_written),
    .check_valid      (check_valid),
    .check_group      (check_group),
    .check_copied     (check_copied),
    .all_copied       (all_copied),
    .buffer_en        (load_buffer_en),
    .buffer_addr      (load_buffer_addr),
    .buffer_grant     (load_buffer_grant),
    .buffer_rdata     (cbuf_rdata)
  );

  // banks
  logic [7:0]        bank_a_en;
  logic [8*9-1:0]    bank_a_addr;
  logic [8*32-1:0]   bank_a_q;
  logic [7:0]        bank_b_en;
  logic [8*9-1:0]    bank_b_addr;
  logic [8*8-1:0]    bank_b_ext;
  logic [7:0]        ld_en;
  logic [8*9-1:0]    ld_addr;
  logic [8*32-1:0]   ld_data;
  logic [8*4-1:0]    ld_mask;

  tdec_bank u_bank0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .a_en      (bank_a_en[0]),
    .a_addr    (bank_a_addr[8:0]),
    .a_q       (bank_a_q[31:0]),
    .load_mode (bank_grant),
    .xb_en     (bank_b_en[0]),
    .xb_addr   (bank_b_addr[8:0]),
    .xb_ext    (bank_b_ext[7:0]),
    .ld_en     (ld_en[0]),
    .ld_addr   (ld_addr[8:0]),
    .ld_data   (ld_data[31:0]),
    .ld_mask   (ld_mask[3:0])
  );

  tdec_bank u_bank1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .a_en      (bank_a_en[1]),
    .a_addr    (bank_a_addr[17:9]),
    .a_q       (bank_a_q[63:32]),
    .load_mode (bank_grant),
    .xb_en     (bank_b_en[1]),
    .xb_addr   (bank_b_addr[17:9]),
    .xb_ext    (bank_b_ext[15:8]),
    .ld_en     (ld_en[1]),
    .ld_addr   (ld_addr[17:9]),
    .ld_data   (ld_data[63:32]),
    .ld_mask   (ld_mask[7:4])
  );

  tdec_bank u_bank2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .a_en      (bank_a_en[2]),
    .a_addr    (bank_a_addr[26:18]),
    .a_q       (bank_a_q[95:64]),
    .load_mode (bank_grant),
    .xb_en     (bank_b_en[2]),
    .xb_addr   (bank_b_addr[26:18]),
    .xb_ext    (bank_b_ext[23:16]),
    .ld_en     (ld_en[2]),
    .ld_addr   (ld_addr[26:18]),
    .ld_data   (ld_data[95:64]),
    .ld_mask   (ld_mask[11:8])
  );

  tdec_bank u_bank3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .a_en      (bank_a_en[3]),
    .a_addr    (bank_a_addr[35:27]),
    .a_q       (bank_a_q[127:96]),
    .load_mode (bank_grant),
    .xb_en     (bank_b_en[3]),
    .xb_addr   (bank_b_addr[35:27]),
    .xb_ext    (bank_b_ext[31:24]),
    .ld_en     (ld_en[3]),
    .ld_addr   (ld_addr[35:27]),
    .ld_data   (ld_data[127:96]),
    .ld_mask   (ld_mask[15:12])
  );

  tdec_bank u_bank4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .a_en      (bank_a_en[4]),
    .a_addr    (bank_a_addr[44:36]),
    .a_q       (bank_a_q[159:128]),
    .load_mode (bank_grant),
    .xb_en     (bank_b_en[4]),
    .xb_addr   (bank_b_addr[44:36]),
    .xb_ext    (bank_b_ext[39:32]),
    .ld_en     (ld_en[4]),
    .ld_addr   (ld_addr[44:36]),
    .ld_data   (ld_data[159:128]),
    .ld_mask   (ld_mask[19:16])
  );

  tdec_bank u_bank5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .a_en      (bank_a_en[5]),
    .a_addr    (bank_a_addr[53:45]),
    .a_q       (bank_a_q[191:160]),
    .load_mode (bank_grant),
    .xb_en     (bank_b_en[5]),
    .xb_addr   (bank_b_addr[53:45]),
    .xb_ext    (bank_b_ext[47:40]),
    .ld_en     (ld_en[5]),
    .ld_addr   (ld_addr[53:45]),
    .ld_data   (ld_data[191:160]),
    .ld_mask   (ld_mask[23:20])
  );

  tdec_bank u_bank6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .a_en      (bank_a_en[6]),
    .a_addr    (bank_a_addr[62:54]),
    .a_q       (bank_a_q[223:192]),
    .load_mode (bank_grant),
    .xb_en     (bank_b_en[6]),
    .xb_addr   (bank_b_addr[62:54]),
    .xb_ext    (bank_b_ext[55:48]),
    .ld_en     (ld_en[6]),
    .ld_addr   (ld_addr[62:54]),
    .ld_data   (ld_data[223:192]),
    .ld_mask   (ld_mask[27:24])
  );

  tdec_bank u_bank7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .a_en      (bank_a_en[7]),
    .a_addr    (bank_a_addr[71:63]),
    .a_q       (bank_a_q[255:224]),
    .load_mode (bank_grant),
    .xb_en     (bank_b_en[7]),
    .xb_addr   (bank_b_addr[71:63]),
    .xb_ext    (bank_b_ext[63:56]),
    .ld_en     (ld_en[7]),
    .ld_addr   (ld_addr[71:63]),
    .ld_data   (ld_data[255:224]),
    .ld_mask   (ld_mask[31:28])
  );

  // crossbar and engines
  logic [NUM_ENGINES-1:0]   eng_in_active;
  logic [NUM_ENGINES-1:0]   eng_in_valid;
  logic [NUM_ENGINES*8-1:0] eng_in_sys;
  logic [NUM_ENGINES*8-1:0] eng_in_par;
  logic [NUM_ENGINES*8-1:0] eng_in_apriori;
  logic [NUM_ENGINES-1:0]   eng_out_valid;
  logic [NUM_ENGINES*8-1:0] eng_out_ext;
  logic [NUM_ENGINES-1:0]   eng_out_hard;
  logic [7:0]               hd_we;
  logic [8*9-1:0]           hd_addr;
  logic [7:0]               hd_bit;

  tdec_crossbar #(
    .ENGINES (NUM_ENGINES)
  ) u_xbar (
    .clk            (clk_xbar),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_load       (cfg_load),
    .cfg_k          (cfg_k),
    .cfg_b          (cfg_b),
    .cfg_s          (cfg_s),
    .cfg_w          (cfg_w),
    .cfg_f1         (cfg_f1),
    .cfg_f2         (cfg_f2),
    .cfg_ready      (cfg_ready),
    .hi_start       (hi_start),
    .hi_abort       (hi_abort),
    .code2          (code2),
    .hi_done        (hi_done),
    .hi_cycles      (hi_cycles),
    .busy           (xbar_busy),
    .eng_in_active  (eng_in_active),
    .eng_in_valid   (eng_in_valid),
    .eng_in_sys     (eng_in_sys),
    .eng_in_par     (eng_in_par),
    .eng_in_apriori (eng_in_apriori),
    .eng_out_valid  (eng_out_valid),
    .eng_out_ext    (eng_out_ext),
    .eng_out_hard   (eng_out_hard),
    .bank_a_en      (bank_a_en),
    .bank_a_addr    (bank_a_addr),
    .bank_a_q       (bank_a_q),
    .bank_b_en      (bank_b_en),
    .bank_b_addr    (bank_b_addr),
    .bank_b_ext     (bank_b_ext),
    .hd_we          (hd_we),
    .hd_addr        (hd_addr),
    .hd_bit         (hd_bit)
  );

  logic [NUM_ENGINES-1:0][95:0] alpha_end;
  logic [NUM_ENGINES-1:0][95:0] beta_start;
  logic [95:0]                  beta_tail1;
  logic [95:0]                  beta_tail2;

  tdec_engine #(
    .INDEX (0),
    .LAST  (NUM_ENGINES - 1)
  ) u_engine0 (
    .clk         (clk_eng[0]),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hi_start    (hi_start),
    .hi_abort    (hi_abort),
    .hi_end      (hi_end),
    .code2       (code2),
    .new_copy    (new_copy),
    .num_windows (cfg_w),
    .in_active   (eng_in_active[0]),
    .in_valid    (eng_in_valid[0]),
    .in_sys      (eng_in_sys[7:0]),
    .in_par      (eng_in_par[7:0]),
    .in_apriori  (eng_in_apriori[7:0]),
    .out_valid   (eng_out_valid[0]),
    .out_ext     (eng_out_ext[7:0]),
    .out_hard    (eng_out_hard[0]),
    .alpha_prev  (96'd0),
    .beta_next   (beta_start[1]),
    .beta_tail1  (beta_tail1),
    .beta_tail2  (beta_tail2),
    .alpha_end   (alpha_end[0]),
    .beta_start  (beta_start[0]),
    .busy        (eng_busy[0])
  );

  tdec_engine #(
    .INDEX (1),
    .LAST  (NUM_ENGINES - 1)
  ) u_engine1 (
    .clk         (clk_eng[1]),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hi_start    (hi_start),
    .hi_abort    (hi_abort),
    .hi_end      (hi_end),
    .code2       (code2),
    .new_copy    (new_copy),
    .num_windows (cfg_w),
    .in_active   (eng_in_active[1]),
    .in_valid    (eng_in_valid[1]),
    .in_sys      (eng_in_sys[15:8]),
    .in_par      (eng_in_par[15:8]),
    .in_apriori  (eng_in_apriori[15:8]),
    .out_valid   (eng_out_valid[1]),
    .out_ext     (eng_out_ext[15:8]),
    .out_hard    (eng_out_hard[1]),
    .alpha_prev  (alpha_end[0]),
    .beta_next   (beta_start[2]),
    .beta_tail1  (beta_tail1),
    .beta_tail2  (beta_tail2),
    .alpha_end   (alpha_end[1]),
    .beta_start  (beta_start[1]),
    .busy        (eng_busy[1])
  );

  tdec_engine #(
    .INDEX (2),
    .LAST  (NUM_ENGINES - 1)
  ) u_engine2 (
    .clk         (clk_eng[2]),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hi_start    (hi_start),
    .hi_abort    (hi_abort),
    .hi_end      (hi_end),
    .code2       (code2),
    .new_copy    (new_copy),
    .num_windows (cfg_w),
    .in_active   (eng_in_active[2]),
    .in_valid    (eng_in_valid[2]),
    .in_sys      (eng_in_sys[23:16]),
    .in_par      (eng_in_par[23:16]),
    .in_apriori  (eng_in_apriori[23:16]),
    .out_valid   (eng_out_valid[2]),
    .out_ext     (eng_out_ext[23:16]),
    .out_hard    (eng_out_hard[2]),
    .alpha_prev  (alpha_end[1]),
    .beta_next   (beta_start[3]),
    .beta_tail1  (beta_tail1),
    .beta_tail2  (beta_tail2),
    .alpha_end   (alpha_end[2]),
    .beta_start  (beta_start[2]),
    .busy        (eng_busy[2])
  );

  tdec_engine #(
    .INDEX (3),
    .LAST  (NUM_ENGINES - 1)
  ) u_engine3 (
    .clk         (clk_eng[3]),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hi_start    (hi_start),
    .hi_abort    (hi_abort),
    .hi_end      (hi_end),
    .code2       (code2),
    .new_copy    (new_copy),
    .num_windows (cfg_w),
    .in_active   (eng_in_active[3]),
    .in_valid    (eng_in_valid[3]),
    .in_sys      (eng_in_sys[31:24]),
    .in_par      (eng_in_par[31:24]),
    .in_apriori  (eng_in_apriori[31:24]),
    .out_valid   (eng_out_valid[3]),
    .out_ext     (eng_out_ext[31:24]),
    .out_hard    (eng_out_hard[3]),
    .alpha_prev  (alpha_end[2]),
    .beta_next   (96'd0),
    .beta_tail1  (beta_tail1),
    .beta_tail2  (beta_tail2),
    .alpha_end   (alpha_end[3]),
    .beta_start  (beta_start[3]),
    .busy        (eng_busy[3])
  );

  // early stop and decoded stream
  tdec_early_stop u_es (
    .clk           (clk_es),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_k         (cfg_k),
    .cfg_b         (cfg_b),
    .hd_we         (hd_we),
    .hd_addr       (hd_addr),
    .hd_bit        (hd_bit),
    .crc_start     (crc_start),
    .crc_done      (crc_done),
    .crc_pass      (crc_pass),
    .crc_remainder (crc_remainder),
    .out_start     (out_start),
    .out_busy      (out_busy),
    .busy          (es_busy),
    .m_dec_tvalid  (m_dec_tvalid),
    .m_dec_tready  (m_dec_tready),
    .m_dec_tdata   (m_dec_tdata),
    .m_dec_tlast   (m_dec_tlast)
  );

  // pass-through: west slice then east slice, two cycles in every channel
  logic [3:0] mid_awid;
  logic [31:0] mid_awaddr;
  logic [7:0] mid_awlen;
  logic [2:0] mid_awsize;
  logic [1:0] mid_awburst;
  logic mid_awlock;
  logic [3:0] mid_awcache;
  logic [2:0] mid_awprot;
  logic [3:0] mid_awqos;
  logic mid_awvalid;
  logic mid_awready;
  logic [63:0] mid_wdata;
  logic [7:0] mid_wstrb;
  logic mid_wlast;
  logic mid_wvalid;
  logic mid_wready;
  logic [3:0] mid_bid;
  logic [1:0] mid_bresp;
  logic mid_bvalid;
  logic mid_bready;
  logic [3:0] mid_arid;
  logic [31:0] mid_araddr;
  logic [7:0] mid_arlen;
  logic [2:0] mid_arsize;
  logic [1:0] mid_arburst;
  logic mid_arlock;
  logic [3:0] mid_arcache;
  logic [2:0] mid_arprot;
  logic [3:0] mid_arqos;
  logic mid_arvalid;
  logic mid_arready;
  logic [3:0] mid_rid;
  logic [63:0] mid_rdata;
  logic [1:0] mid_rresp;
  logic mid_rlast;
  logic mid_rvalid;
  logic mid_rready;

  tdec_axi_slice u_slice_west (
    .clk       (clk),
    .rst_n     (axi_rst_n),
    .scan_en   (scan_en),
    .s_awid (s_axi_awid),
    .s_awaddr (s_axi_awaddr),
    .s_awlen (s_axi_awlen),
    .s_awsize (s_axi_awsize),
    .s_awburst (s_axi_awburst),
    .s_awlock (s_axi_awlock),
    .s_awcache (s_axi_awcache),
    .s_awprot (s_axi_awprot),
    .s_awqos (s_axi_awqos),
    .s_awvalid (s_axi_awvalid),
    .s_awready (s_axi_awready),
    .s_wdata (s_axi_wdata),
    .s_wstrb (s_axi_wstrb),
    .s_wlast (s_axi_wlast),
    .s_wvalid (s_axi_wvalid),
    .s_wready (s_axi_wready),
    .s_bid (s_axi_bid),
    .s_bresp (s_axi_bresp),
    .s_bvalid (s_axi_bvalid),
    .s_bready (s_axi_bready),
    .s_arid (s_axi_arid),
    .s_araddr (s_axi_araddr),
    .s_arlen (s_axi_arlen),
    .s_arsize (s_axi_arsize),
    .s_arburst (s_axi_arburst),
    .s_arlock (s_axi_arlock),
    .s_arcache (s_axi_arcache),
    .s_arprot (s_axi_arprot),
    .s_arqos (s_axi_arqos),
    .s_arvalid (s_axi_arvalid),
    .s_arready (s_axi_arready),
    .s_rid (s_axi_rid),
    .s_rdata (s_axi_rdata),
    .s_rresp (s_axi_rresp),
    .s_rlast (s_axi_rlast),
    .s_rvalid (s_axi_rvalid),
    .s_rready (s_axi_rready),
    .m_awid (mid_awid),
    .m_awaddr (mid_awaddr),
    .m_awlen (mid_awlen),
    .m_awsize (mid_awsize),
    .m_awburst (mid_awburst),
    .m_awlock (mid_awlock),
    .m_awcache (mid_awcache),
    .m_awprot (mid_awprot),
    .m_awqos (mid_awqos),
    .m_awvalid (mid_awvalid),
    .m_awready (mid_awready),
    .m_wdata (mid_wdata),
    .m_wstrb (mid_wstrb),
    .m_wlast (mid_wlast),
    .m_wvalid (mid_wvalid),
    .m_wready (mid_wready),
    .m_bid (mid_bid),
    .m_bresp (mid_bresp),
    .m_bvalid (mid_bvalid),
    .m_bready (mid_bready),
    .m_arid (mid_arid),
    .m_araddr (mid_araddr),
    .m_arlen (mid_arlen),
    .m_arsize (mid_arsize),
    .m_arburst (mid_arburst),
    .m_arlock (mid_arlock),
    .m_arcache (mid_arcache),
    .m_arprot (mid_arprot),
    .m_arqos (mid_arqos),
    .m_arvalid (mid_arvalid),
    .m_arready (mid_arready),
    .m_rid (mid_rid),
    .m_rdata (mid_rdata),
    .m_rresp (mid_rresp),
    .m_rlast (mid_rlast),
    .m_rvalid (mid_rvalid),
    .m_rready (mid_rready)
  );

  tdec_axi_slice u_slice_east (
    .clk       (clk),
    .rst_n     (axi_rst_n),
    .scan_en   (scan_en),
    .s_awid (mid_awid),
    .s_awaddr (mid_awaddr),
    .s_awlen (mid_awlen),
    .s_awsize (mid_awsize),
    .s_awburst (mid_awburst),
    .s_awlock (mid_awlock),
    .s_awcache (mid_awcache),
    .s_awprot (mid_awprot),
    .s_awqos (mid_awqos),
    .s_awvalid (mid_awvalid),
    .s_awready (mid_awready),
    .s_wdata (mid_wdata),
    .s_wstrb (mid_wstrb),
    .s_wlast (mid_wlast),
    .s_wvalid (mid_wvalid),
    .s_wready (mid_wready),
    .s_bid (mid_bid),
    .s_bresp (mid_bresp),
    .s_bvalid (mid_bvalid),
    .s_bready (mid_bready),
    .s_arid (mid_arid),
    .s_araddr (mid_araddr),
    .s_arlen (mid_arlen),
    .s_arsize (mid_arsize),
    .s_arburst (mid_arburst),
    .s_arlock (mid_arlock),
    .s_arcache (mid_arcache),
    .s_arprot (mid_arprot),
    .s_arqos (mid_arqos),
    .s_arvalid (mid_arvalid),
    .s_arready (mid_arready),
    .s_rid (mid_rid),
    .s_rdata (mid_rdata),
    .s_rresp (mid_rresp),
    .s_rlast (mid_rlast),
    .s_rvalid (mid_rvalid),
    .s_rready (mid_rready),
    .m_awid (m_axi_awid),
    .m_awaddr (m_axi_awaddr),
    .m_awlen (m_axi_awlen),
    .m_awsize (m_axi_awsize),
    .m_awburst (m_axi_awburst),
    .m_awlock (m_axi_awlock),
    .m_awcache (m_axi_awcache),
    .m_awprot (m_axi_awprot),
    .m_awqos (m_axi_awqos),
    .m_awvalid (m_axi_awvalid),
    .m_awready (m_axi_awready),
    .m_wdata (m_axi_wdata),
    .m_wstrb (m_axi_wstrb),
    .m_wlast (m_axi_wlast),
    .m_wvalid (m_axi_wvalid),
    .m_wready (m_axi_wready),
    .m_bid (m_axi_bid),
    .m_bresp (m_axi_bresp),
    .m_bvalid (m_axi_bvalid),
    .m_bready (m_axi_bready),
    .m_arid (m_axi_arid),
    .m_araddr (m_axi_araddr),
    .m_arlen (m_axi_arlen),
    .m_arsize (m_axi_arsize),
    .m_arburst (m_axi_arburst),
    .m_arlock (m_axi_arlock),
    .m_arcache (m_axi_arcache),
    .m_arprot (m_axi_arprot),
    .m_arqos (m_axi_arqos),
    .m_arvalid (m_axi_arvalid),
    .m_arready (m_axi_arready),
    .m_rid (m_axi_rid),
    .m_rdata (m_axi_rdata),
    .m_rresp (m_axi_rresp),
    .m_rlast (m_axi_rlast),
    .m_rvalid (m_axi_rvalid),
    .m_rready (m_axi_rready)
  );

endmodule
