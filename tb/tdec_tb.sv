module tdec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // stimulus is driven with nonblocking assignments from the test tasks, so the design samples it after the edge
  /* verilator lint_off INITIALDLY */

  // register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_COMMAND     = 12'h004;
  localparam logic [11:0] ADDR_BLOCK_SIZE  = 12'h008;
  localparam logic [11:0] ADDR_INTERLEAVER = 12'h00C;
  localparam logic [11:0] ADDR_REPETITION  = 12'h010;
  localparam logic [11:0] ADDR_ITERATIONS  = 12'h014;
  localparam logic [11:0] ADDR_CHECKPOINT  = 12'h018;
  localparam logic [11:0] ADDR_STATUS      = 12'h020;
  localparam logic [11:0] ADDR_BEATS       = 12'h024;
  localparam logic [11:0] ADDR_SNAPSHOT    = 12'h028;
  localparam logic [11:0] ADDR_DISCARDED   = 12'h02C;
  localparam logic [11:0] ADDR_DECODE      = 12'h030;
  localparam logic [11:0] ADDR_CRC         = 12'h034;
  localparam logic [11:0] ADDR_HALF_ITER   = 12'h038;

  localparam int COMMAND_START = 1;
  localparam int COMMAND_STOP  = 2;

  localparam int ST_ACTIVE    = 0;
  localparam int ST_COPYING   = 1;
  localparam int ST_DECODING  = 2;
  localparam int ST_PASSED    = 3;
  localparam int ST_FAILED    = 4;
  localparam int ST_LATE      = 5;
  localparam int ST_EMPTY     = 6;
  localparam int ST_BUSY      = 7;
  localparam int ST_ABORTED   = 8;
  localparam int ST_REFUSED   = 9;
  localparam int ST_RESET     = 10;
  localparam int ST_STREAMING = 11;

  localparam logic [31:0] ID_VALUE = 32'h7DEC0100;
  localparam int CLEAR_CYCLES = 486;
  localparam int READY_LOW_LIMIT = 32;
  localparam int RATE_MIN_PERCENT = 99;
  localparam int RATE_MIN_BEATS = 256;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_WORDS = 128;
  localparam int OUTCOME_EMPTY = 0;
  localparam int OUTCOME_FAILED = 1;
  localparam int OUTCOME_PASSED = 2;

  // ports
  logic        clk;
  logic        rst_n;
  logic        axi_aresetn;
  logic        apb_pclk;
  logic        apb_presetn;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic        s_soft_tvalid;
  logic        s_soft_tready;
  logic [31:0] s_soft_tdata;

  logic        m_dec_tvalid;
  logic        m_dec_tready;
  logic [31:0] m_dec_tdata;
  logic        m_dec_tlast;

  logic        stop_req;
  logic        status_active;
  logic        status_busy;
  logic        status_pass;
  logic        status_fail;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [3:0]  s_axi_awid;
  logic [31:0] s_axi_awaddr;
  logic [7:0]  s_axi_awlen;
  logic [2:0]  s_axi_awsize;
  logic [1:0]  s_axi_awburst;
  logic        s_axi_awlock;
  logic [3:0]  s_axi_awcache;
  logic [2:0]  s_axi_awprot;
  logic [3:0]  s_axi_awqos;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [63:0] s_axi_wdata;
  logic [7:0]  s_axi_wstrb;
  logic        s_axi_wlast;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [3:0]  s_axi_bid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [3:0]  s_axi_arid;
  logic [31:0] s_axi_araddr;
  logic [7:0]  s_axi_arlen;
  logic [2:0]  s_axi_arsize;
  logic [1:0]  s_axi_arburst;
  logic        s_axi_arlock;
  logic [3:0]  s_axi_arcache;
  logic [2:0]  s_axi_arprot;
  logic [3:0]  s_axi_arqos;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [3:0]  s_axi_rid;
  logic [63:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rlast;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic [3:0]  m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_awlock;
  logic [3:0]  m_axi_awcache;
  logic [2:0]  m_axi_awprot;
  logic [3:0]  m_axi_awqos;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [3:0]  m_axi_bid;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [3:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_arlock;
  logic [3:0]  m_axi_arcache;
  logic [2:0]  m_axi_arprot;
  logic [3:0]  m_axi_arqos;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [3:0]  m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;

  tdec dut (.*);

  // pass-through agents, one a channel
  logic [31:0] cycle;
  logic        axi_traffic;
  logic [95:0] aw_in, aw_out, w_in, w_out, b_in, b_out, ar_in, ar_out, r_in, r_out;
  int          axi_errors[5];
  int          axi_delivered[5];
  int          axi_latency_min[5];
  int          axi_latency_max[5];

  assign {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst,
          s_axi_awlock, s_axi_awcache, s_axi_awprot, s_axi_awqos} = aw_in[60:0];
  assign aw_out = {35'd0, m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst,
                   m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos};
  assign {s_axi_wdata, s_axi_wstrb, s_axi_wlast} = w_in[72:0];
  assign w_out = {23'd0, m_axi_wdata, m_axi_wstrb, m_axi_wlast};
  assign {m_axi_bid, m_axi_bresp} = b_in[5:0];
  assign b_out = {90'd0, s_axi_bid, s_axi_bresp};
  assign {s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst,
          s_axi_arlock, s_axi_arcache, s_axi_arprot, s_axi_arqos} = ar_in[60:0];
  assign ar_out = {35'd0, m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst,
                   m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos};
  assign {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast} = r_in[70:0];
  assign r_out = {25'd0, s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast};

  tdec_tb_channel u_aw (
    .clk(clk), .aresetn(axi_aresetn), .cycle(cycle), .enable(axi_traffic), .seed(0),
    .payload_mask({35'd0, {61{1'b1}}}),
    .in_valid(s_axi_awvalid), .in_payload(aw_in), .in_ready(s_axi_awready),
    .out_valid(m_axi_awvalid), .out_payload(aw_out), .out_ready(m_axi_awready),
    .errors(axi_errors[0]), .delivered(axi_delivered[0]),
    .latency_min(axi_latency_min[0]), .latency_max(axi_latency_max[0]));

  tdec_tb_channel u_w (
    .clk(clk), .aresetn(axi_aresetn), .cycle(cycle), .enable(axi_traffic), .seed(1),
    .payload_mask({23'd0, {73{1'b1}}}),
    .in_valid(s_axi_wvalid), .in_payload(w_in), .in_ready(s_axi_wready),
    .out_valid(m_axi_wvalid), .out_payload(w_out), .out_ready(m_axi_wready),
    .errors(axi_errors[1]), .delivered(axi_delivered[1]),
    .latency_min(axi_latency_min[1]), .latency_max(axi_latency_max[1]));

  tdec_tb_channel u_b (
    .clk(clk), .aresetn(axi_aresetn), .cycle(cycle), .enable(axi_traffic), .seed(2),
    .payload_mask({90'd0, {6{1'b1}}}),
    .in_valid(m_axi_bvalid), .in_payload(b_in), .in_ready(m_axi_bready),
    .out_valid(s_axi_bvalid), .out_payload(b_out), .out_ready(s_axi_bready),
    .errors(axi_errors[2]), .delivered(axi_delivered[2]),
    .latency_min(axi_latency_min[2]), .latency_max(axi_latency_max[2]));

  tdec_tb_channel u_ar (
    .clk(clk), .aresetn(axi_aresetn), .cycle(cycle), .enable(axi_traffic), .seed(3),
    .payload_mask({35'd0, {61{1'b1}}}),
    .in_valid(s_axi_arvalid), .in_payload(ar_in), .in_ready(s_axi_arready),
    .out_valid(m_axi_arvalid), .out_payload(ar_out), .out_ready(m_axi_arready),
    .errors(axi_errors[3]), .delivered(axi_delivered[3]),
    .latency_min(axi_latency_min[3]), .latency_max(axi_latency_max[3]));

  tdec_tb_channel u_r (
    .clk(clk), .aresetn(axi_aresetn), .cycle(cycle), .enable(axi_traffic), .seed(4),
    .payload_mask({25'd0, {71{1'b1}}}),
    .in_valid(m_axi_rvalid), .in_payload(r_in), .in_ready(m_axi_rready),
    .out_valid(s_axi_rvalid), .out_payload(r_out), .out_ready(s_axi_rready),
    .errors(axi_errors[4]), .delivered(axi_delivered[4]),
    .latency_min(axi_latency_min[4]), .latency_max(axi_latency_max[4]));

  // clocks
  real period_ns;
  real apb_period_ns;
  real apb_offset_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.8125;
    apb_period_ns = 25.0;
    apb_offset_ns = 1.7;
  end

  // edges are placed on an absolute grid so that rounding to 1 ps never accumulates
  initial begin : core_clock
    longint edges;
    real next_edge;
    clk = 0;
    edges = 0;
    #0.001;
    forever begin
      edges++;
      next_edge = edges * period_ns / 2.0;
      /* verilator lint_off ZERODLY */
      #(next_edge - $realtime);
      /* verilator lint_on ZERODLY */
      clk = ~clk;
    end
  end

  initial begin : apb_clock
    longint edges;
    real next_edge;
    apb_pclk = 0;
    edges = 0;
    #0.001;
    forever begin
      next_edge = apb_offset_ns + edges * apb_period_ns / 2.0;
      edges++;
      /* verilator lint_off ZERODLY */
      #(next_edge - $realtime);
      /* verilator lint_on ZERODLY */
      apb_pclk = ~apb_pclk;
    end
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // failures
  int errors;
  string test_name;

  initial errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%s: %s (cycle %0d, %0t)", test_name, text, cycle, $realtime);
  endtask

  task automatic check_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
  endtask

  task automatic finish_bench();
    int total;
    total = errors;
    for (int channel = 0; channel < 5; channel++)
      total += axi_errors[channel];
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // waiting
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_ns(input real delay);
    /* verilator lint_off ZERODLY */
    #(delay);
    /* verilator lint_on ZERODLY */
  endtask

  // status copies are at most 1 us old
  task automatic settle();
    wait_ns(1200.0);
  endtask

  // APB master
  int  apb_waits;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
  end

  // with back_to_back set the setup phase starts at once, so the caller must stand on an edge of apb_pclk
  task automatic apb_access_body(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit back_to_back, output logic [31:0] read_data, output bit error,
                            output bit aborted);
    int waits;
    aborted = 0;
    if (!back_to_back)
      @(posedge apb_pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : $urandom();
    apb_pstrb <= 4'($urandom());
    apb_pprot <= 3'($urandom());
    @(posedge apb_pclk);
    if (!apb_presetn)
      aborted = 1;
    apb_penable <= 1;
    waits = 0;
    while (!aborted) begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 32) begin
        fail($sformatf("APB access to 0x%03h gets no PREADY", address));
        aborted = 1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_waits = waits;
    if (aborted) begin
      read_data = '0;
      error = 1;
      return;
    end
    if (waits != 1)
      fail($sformatf("APB access to 0x%03h took %0d wait states", address, waits));
    if (write && read_data !== 0)
      fail($sformatf("PRDATA 0x%0h on a write", read_data));
    if (error && read_data !== 0)
      fail($sformatf("PRDATA 0x%0h on an error", read_data));
    if (error !== 1'b0 && error !== 1'b1)
      fail("PSLVERR unknown");
  endtask

  // one APB master process serves every access, which keeps the generated simulator small
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit          apb_request_back_to_back;
  logic [31:0] apb_response_data;
  bit          apb_response_error;
  bit          apb_response_aborted;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit back_to_back, output logic [31:0] read_data, output bit error,
                            output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_back_to_back = back_to_back;
    apb_request = 1;
    wait (!apb_request);
    read_data = apb_response_data;
    error = apb_response_error;
    aborted = apb_response_aborted;
  endtask

  initial begin : apb_server
    apb_request = 0;
    forever begin
      wait (apb_request);
      apb_access_body(apb_request_write, apb_request_address, apb_request_data, apb_request_back_to_back,
                      apb_response_data, apb_response_error, apb_response_aborted);
      apb_request = 0;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    apb_access(1, address, data, 0, unused, error, aborted);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_access(0, address, 0, 0, data, error, aborted);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of 0x%0h to 0x%03h ends with PSLVERR", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of 0x%03h ends with PSLVERR", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check_value(what, 32'(value), 32'(expected));
  endtask

  task automatic wait_command_idle();
    logic [31:0] value;
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(ADDR_STATUS, value);
      if (!value[ST_BUSY])
        return;
    end
    fail("STATUS.command_busy stays 1");
  endtask

  task automatic command(input int code);
    wait_command_idle();
    reg_write(ADDR_COMMAND, code);
  endtask

  task automatic arm_checkpoint(input int beats);
    wait_command_idle();
    reg_write(ADDR_CHECKPOINT, beats);
    wait_command_idle();
  endtask

  // soft input driver
  logic [31:0] beat_store [2][MAX_BEATS];
  int  soft_slot;
  int  soft_index;
  int  soft_limit;
  int  soft_gap_percent;
  bit  soft_junk;
  bit  soft_showing_junk;
  int  soft_junk_accepted;
  int  soft_accepted;
  int  rate_window;
  int  rate_offered;
  int  rate_accepted;

  initial begin
    s_soft_tvalid = 0;
    s_soft_tdata = '0;
    soft_slot = 0;
    soft_index = 0;
    soft_limit = 0;
    soft_gap_percent = 0;
    soft_junk = 0;
    soft_showing_junk = 0;
    soft_junk_accepted = 0;
    soft_accepted = 0;
    rate_window = 0;
    rate_offered = 0;
    rate_accepted = 0;
  end

  always @(posedge clk) begin
    // beats offered before the first checkpoint count of a block, when no copy can run
    if (status_active && s_soft_tvalid && !soft_showing_junk && soft_index < rate_window) begin
      rate_offered++;
      if (s_soft_tready)
        rate_accepted++;
    end
    if (s_soft_tvalid && s_soft_tready) begin
      soft_accepted++;
      if (soft_showing_junk)
        soft_junk_accepted++;
      else
        soft_index++;
    end
    if (!s_soft_tvalid || s_soft_tready) begin
      if (soft_junk) begin
        s_soft_tvalid <= 1;
        s_soft_tdata <= $urandom();
        soft_showing_junk = 1;
      end else if (soft_index < soft_limit && $urandom_range(1, 100) > soft_gap_percent) begin
        s_soft_tvalid <= 1;
        s_soft_tdata <= beat_store[soft_slot][soft_index];
        soft_showing_junk = 0;
      end else begin
        s_soft_tvalid <= 0;
      end
    end
  end

  task automatic soft_idle();
    soft_limit = soft_index;
    soft_junk = 0;
    for (int waited = 0; s_soft_tvalid; waited++) begin
      cycles(1);
      if (waited > 20000) begin
        fail("soft beat never accepted");
        return;
      end
    end
  endtask

  task automatic wait_beats(input int target);
    for (int waited = 0; soft_index < target; waited++) begin
      cycles(1);
      if (waited > 400000) begin
        fail($sformatf("stream stuck at beat %0d of %0d", soft_index, target));
        return;
      end
    end
  endtask

  // decoded output receiver
  logic [32:0] decoded[$];
  int  dec_ready_percent;
  bit  dec_hold;
  logic        dec_prev_valid;
  logic        dec_prev_ready;
  logic [32:0] dec_prev_beat;

  initial begin
    m_dec_tready = 0;
    dec_ready_percent = 100;
    dec_hold = 0;
    dec_prev_valid = 0;
    dec_prev_ready = 0;
    dec_prev_beat = '0;
  end

  always @(posedge clk) begin
    if (rst_n && dec_prev_valid && !dec_prev_ready) begin
      if (!m_dec_tvalid)
        fail("m_dec_tvalid withdrawn before acceptance");
      else if ({m_dec_tlast, m_dec_tdata} !== dec_prev_beat)
        fail("m_dec beat changed before acceptance");
    end
    if (m_dec_tvalid && m_dec_tready)
      decoded.push_back({m_dec_tlast, m_dec_tdata});
    dec_prev_valid = m_dec_tvalid && rst_n;
    dec_prev_ready = m_dec_tready;
    dec_prev_beat = {m_dec_tlast, m_dec_tdata};
    m_dec_tready <= !dec_hold && ($urandom_range(1, 100) <= dec_ready_percent);
  end

  // port monitors
  int  ready_low_run;
  int  ready_low_max;
  bit  ready_low_reported;
  bit  reset_reported;
  int  stop_rises;
  bit  stop_prev;
  bit  busy_rose;
  bit  ready_fell;

  initial begin
    ready_low_run = 0;
    ready_low_max = 0;
    ready_low_reported = 0;
    reset_reported = 0;
    stop_rises = 0;
    stop_prev = 0;
    busy_rose = 0;
    ready_fell = 0;
  end

  // sampled at the falling edge, because rst_n is moved at rising edges and asserts asynchronously
  always @(negedge clk) begin
    if (!rst_n) begin
      if (!reset_reported && (s_soft_tready || m_dec_tvalid || stop_req || status_active
                              || status_busy || status_pass || status_fail)) begin
        fail("output of the core high during rst_n");
        reset_reported = 1;
      end
    end else begin
      reset_reported = 0;
    end
  end

  always @(posedge clk) begin
    if (status_active && !s_soft_tready)
      ready_low_run++;
    else
      ready_low_run = 0;
    if (ready_low_run > ready_low_max)
      ready_low_max = ready_low_run;
    if (ready_low_run > READY_LOW_LIMIT && !ready_low_reported) begin
      fail($sformatf("s_soft_tready low for more than %0d cycles while a block is active", READY_LOW_LIMIT));
      ready_low_reported = 1;
    end
    if (stop_req && !stop_prev)
      stop_rises++;
    stop_prev = stop_req;
    if (status_busy && rst_n)
      busy_rose = 1;
    if (!s_soft_tready && rst_n)
      ready_fell = 1;
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn && apb_pready !== 1'b0)
      fail("apb_pready not 0 during apb_presetn");
  end

  // test cases
  int          case_k[2];
  int          case_f1[2];
  int          case_f2[2];
  int          case_e[2];
  int          case_limit[2];
  int          case_n[2];
  int          case_c[2];
  int          cp_beats[2][8];
  int          cp_outcome[2][8];
  int          cp_iterations[2][8];
  logic [23:0] cp_crc[2][8];
  int          case_words[2];
  logic [31:0] out_store[2][MAX_WORDS];
  string       case_name[2];
  logic [31:0] read_buffer[MAX_BEATS];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case_body(input int slot, input string name);
    string path;
    int    words;
    path = {"tests/cases/", name, ".cfg.hex"};
    case_name[slot] = name;
    case_c[slot] = 0;
    case_n[slot] = 0;
    case_words[slot] = 0;
    if (!file_exists(path) || !file_exists({"tests/cases/", name, ".beats.hex"})
        || !file_exists({"tests/cases/", name, ".out.hex"})) begin
      fail($sformatf("case %s is missing", name));
      return;
    end
    for (int i = 0; i < 64; i++)
      read_buffer[i] = 32'hFFFFFFFF;
    $readmemh(path, read_buffer);
    case_k[slot] = read_buffer[0];
    case_f1[slot] = read_buffer[1];
    case_f2[slot] = read_buffer[2];
    case_e[slot] = read_buffer[3];
    case_limit[slot] = read_buffer[4];
    case_n[slot] = read_buffer[5];
    case_c[slot] = read_buffer[6];
    if (case_c[slot] < 1 || case_c[slot] > 8 || case_n[slot] < 1 || case_n[slot] > MAX_BEATS) begin
      fail($sformatf("case %s: unreadable configuration", name));
      case_c[slot] = 0;
      return;
    end
    for (int c = 0; c < case_c[slot]; c++) begin
      cp_beats[slot][c] = read_buffer[7 + 4 * c];
      cp_outcome[slot][c] = read_buffer[8 + 4 * c];
      cp_iterations[slot][c] = read_buffer[9 + 4 * c];
      cp_crc[slot][c] = read_buffer[10 + 4 * c][23:0];
      if (cp_outcome[slot][c] > 2 || cp_beats[slot][c] > case_n[slot]
          || (c > 0 && cp_beats[slot][c] <= cp_beats[slot][c - 1]))
        fail($sformatf("case %s: unreadable checkpoint %0d", name, c));
    end
    words = read_buffer[7 + 4 * case_c[slot]];
    if (words != (case_k[slot] - 24 + 31) / 32)
      fail($sformatf("case %s: %0d decoded words, the interface gives %0d", name, words, (case_k[slot] - 24 + 31) / 32));
    case_words[slot] = words;

    for (int i = 0; i < MAX_BEATS; i++)
      read_buffer[i] = 32'hFFFFFFFF;
    $readmemh({"tests/cases/", name, ".beats.hex"}, read_buffer);
    for (int i = 0; i < case_n[slot]; i++)
      beat_store[slot][i] = read_buffer[i];
    if (case_n[slot] > 1 && read_buffer[case_n[slot] - 1] === 32'hFFFFFFFF && read_buffer[case_n[slot] - 2] === 32'hFFFFFFFF)
      fail($sformatf("case %s: beat file shorter than %0d beats", name, case_n[slot]));

    if (cp_outcome[slot][case_c[slot] - 1] == OUTCOME_PASSED) begin
      for (int i = 0; i < MAX_WORDS; i++)
        read_buffer[i] = 32'hFFFFFFFF;
      $readmemh({"tests/cases/", name, ".out.hex"}, read_buffer);
      for (int i = 0; i < words && i < MAX_WORDS; i++)
        out_store[slot][i] = read_buffer[i];
    end
  endtask

  function automatic int half_iteration_bound(input int k);
    return k / 4 + 80;
  endfunction

  // block flow
  int  max_half_iteration;
  int  max_half_iteration_k;
  int  empty_count;
  int  abandoned_count;
  int  decode_count;

  initial begin
    max_half_iteration = -1;
    max_half_iteration_k = 0;
  end

  task automatic configure(input int slot);
    reg_write(ADDR_BLOCK_SIZE, case_k[slot]);
    reg_write(ADDR_INTERLEAVER, (case_f2[slot] << 16) | case_f1[slot]);
    reg_write(ADDR_REPETITION, case_e[slot]);
    reg_write(ADDR_ITERATIONS, case_limit[slot]);
  endtask

  // s_soft_tready stays low for the whole clear that START begins
  task automatic start_block_body(input int slot);
    int waited;
    int low;
    soft_idle();
    configure(slot);
    wait_command_idle();
    soft_slot = slot;
    soft_index = 0;
    soft_limit = 0;
    rate_window = 0;
    reg_write(ADDR_COMMAND, COMMAND_START);
    waited = 0;
    low = 0;
    while (!status_active) begin
      cycles(1);
      waited++;
      if (!s_soft_tready)
        low++;
      if (waited > CLEAR_CYCLES + 400) begin
        fail($sformatf("block %s not active after START", case_name[slot]));
        return;
      end
    end
    if (low < CLEAR_CYCLES)
      fail($sformatf("s_soft_tready low for %0d cycles during the clear, expected %0d", low, CLEAR_CYCLES));
    if (stop_req || status_pass || status_fail)
      fail("stop_req, status_pass or status_fail not cleared by START");
    empty_count = 0;
    abandoned_count = 0;
    decode_count = 0;
  endtask

  bit start_request;
  int start_slot;

  task automatic start_block(input int slot);
    start_slot = slot;
    start_request = 1;
    wait (!start_request);
  endtask

  initial begin : start_server
    start_request = 0;
    forever begin
      wait (start_request);
      start_block_body(start_slot);
      start_request = 0;
    end
  end

  // a copy and its decode have ended when status_busy has risen and stays low
  task automatic wait_outcome(output int outcome);
    int waited;
    int idle;
    outcome = -1;
    waited = 0;
    while (!status_busy) begin
      cycles(1);
      waited++;
      if (waited > 400) begin
        fail("no copy after a checkpoint");
        return;
      end
    end
    idle = 0;
    waited = 0;
    while (idle < 32) begin
      cycles(1);
      idle = status_busy ? 0 : idle + 1;
      waited++;
      if (waited > 600000) begin
        fail("decode does not end");
        return;
      end
    end
    if (stop_req)
      outcome = OUTCOME_PASSED;
    else if (status_fail)
      outcome = OUTCOME_FAILED;
    else
      outcome = OUTCOME_EMPTY;
  endtask

  task automatic check_checkpoint_body(input int slot, input int index, input int outcome, input bit late,
                                  input int abandoned_low, input int abandoned_high);
    logic [31:0] status;
    logic [31:0] snapshot;
    logic [31:0] decode;
    logic [31:0] crc;
    logic [31:0] half;
    string where;
    int expected;
    int k;

    where = $sformatf("%s checkpoint %0d (beat %0d)", case_name[slot], index + 1, cp_beats[slot][index]);
    expected = cp_outcome[slot][index];
    k = case_k[slot];
    settle();
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_SNAPSHOT, snapshot);
    reg_read(ADDR_DECODE, decode);
    reg_read(ADDR_CRC, crc);
    reg_read(ADDR_HALF_ITER, half);

    if (outcome != expected)
      fail($sformatf("%s: outcome %0d at the ports, expected %0d", where, outcome, expected));
    check_value({where, ": SNAPSHOT"}, 32'(snapshot), 32'(cp_beats[slot][index]));
    check_value({where, ": STATUS.late"}, 32'(status[ST_LATE]), 32'(late));
    if (status[ST_COPYING] || status[ST_DECODING])
      fail($sformatf("%s: STATUS 0x%0h still shows a copy or decode", where, status));
    if (int'(decode[15:8]) < abandoned_low || int'(decode[15:8]) > abandoned_high)
      fail($sformatf("%s: DECODE counts %0d abandoned decodes, expected %0d to %0d", where, decode[15:8], abandoned_low, abandoned_high));
    abandoned_count = int'(decode[15:8]);

    case (expected)
      OUTCOME_PASSED: begin
        check_value({where, ": STATUS.passed"}, 32'(status[ST_PASSED]), 32'(1));
        check_value({where, ": STATUS.failed"}, 32'(status[ST_FAILED]), 32'(0));
        check_value({where, ": STATUS.empty"}, 32'(status[ST_EMPTY]), 32'(0));
        check_value({where, ": STATUS.active"}, 32'(status[ST_ACTIVE]), 32'(0));
        check_value({where, ": iterations"}, 32'(decode[3:0]), 32'(cp_iterations[slot][index]));
        check_value({where, ": CRC"}, 32'(crc[23:0]), 32'(cp_crc[slot][index]));
        check_value({where, ": DECODE empty count"}, 32'(decode[23:16]), 32'(empty_count));
        if (!stop_req || !status_pass || status_fail || status_active)
          fail($sformatf("%s: ports stop_req %0b pass %0b fail %0b active %0b after a pass", where, stop_req, status_pass, status_fail, status_active));
      end
      OUTCOME_FAILED: begin
        check_value({where, ": STATUS.failed"}, 32'(status[ST_FAILED]), 32'(1));
        check_value({where, ": STATUS.passed"}, 32'(status[ST_PASSED]), 32'(0));
        check_value({where, ": STATUS.empty"}, 32'(status[ST_EMPTY]), 32'(0));
        check_value({where, ": STATUS.active"}, 32'(status[ST_ACTIVE]), 32'(1));
        check_value({where, ": iterations"}, 32'(decode[3:0]), 32'(cp_iterations[slot][index]));
        check_value({where, ": CRC"}, 32'(crc[23:0]), 32'(cp_crc[slot][index]));
        check_value({where, ": DECODE empty count"}, 32'(decode[23:16]), 32'(empty_count));
        if (stop_req || status_pass || !status_fail || !status_active)
          fail($sformatf("%s: ports stop_req %0b pass %0b fail %0b active %0b after a failure", where, stop_req, status_pass, status_fail, status_active));
      end
      default: begin
        empty_count++;
        check_value({where, ": STATUS.empty"}, 32'(status[ST_EMPTY]), 32'(1));
        check_value({where, ": STATUS.passed"}, 32'(status[ST_PASSED]), 32'(0));
        check_value({where, ": STATUS.failed"}, 32'(status[ST_FAILED]), 32'(0));
        check_value({where, ": STATUS.active"}, 32'(status[ST_ACTIVE]), 32'(1));
        check_value({where, ": DECODE empty count"}, 32'(decode[23:16]), 32'(empty_count));
        if (decode_count == 0) begin
          check_value({where, ": iterations"}, 32'(decode[3:0]), 32'(cp_iterations[slot][index]));
          check_value({where, ": HALF_ITER with no decode"}, 32'(half[9:0]), 32'(0));
        end
        if (stop_req || status_pass || status_fail || !status_active)
          fail($sformatf("%s: ports stop_req %0b pass %0b fail %0b active %0b after an empty copy", where, stop_req, status_pass, status_fail, status_active));
      end
    endcase

    if (expected != OUTCOME_EMPTY) begin
      decode_count++;
      if (int'(half[9:0]) > half_iteration_bound(k) || int'(half[9:0]) < k / 4)
        fail($sformatf("%s: HALF_ITER %0d outside %0d to %0d", where, half[9:0], k / 4, half_iteration_bound(k)));
      if (k == 2560 && int'(half[9:0]) > max_half_iteration)
        max_half_iteration = int'(half[9:0]);
      $display("%s: outcome %0d, %0d iterations, CRC %06h, half-iteration %0d cycles", where, outcome, decode[3:0], crc[23:0], half[9:0]);
    end else begin
      $display("%s: empty", where);
    end
  endtask

  bit check_request;
  int check_slot;
  int check_index;
  int check_outcome;
  bit check_late;
  int check_abandoned_low;
  int check_abandoned_high;

  task automatic check_checkpoint(input int slot, input int index, input int outcome, input bit late,
                                  input int abandoned_low, input int abandoned_high);
    check_slot = slot;
    check_index = index;
    check_outcome = outcome;
    check_late = late;
    check_abandoned_low = abandoned_low;
    check_abandoned_high = abandoned_high;
    check_request = 1;
    wait (!check_request);
  endtask

  initial begin : check_server
    check_request = 0;
    forever begin
      wait (check_request);
      check_checkpoint_body(check_slot, check_index, check_outcome, check_late, check_abandoned_low,
                            check_abandoned_high);
      check_request = 0;
    end
  end

  task automatic expect_decoded(input int slot);
    int waited;
    logic [32:0] beat;
    waited = 0;
    while (decoded.size() < case_words[slot]) begin
      cycles(1);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("%s: %0d of %0d decoded beats", case_name[slot], decoded.size(), case_words[slot]));
        decoded.delete();
        return;
      end
    end
    for (int i = 0; i < case_words[slot]; i++) begin
      beat = decoded.pop_front();
      if (beat[31:0] !== out_store[slot][i])
        fail($sformatf("%s: decoded beat %0d is %08h, expected %08h", case_name[slot], i, beat[31:0], out_store[slot][i]));
      if (beat[32] !== (i == case_words[slot] - 1))
        fail($sformatf("%s: m_dec_tlast %0b on beat %0d of %0d", case_name[slot], beat[32], i, case_words[slot]));
    end
  endtask

  task automatic expect_no_decoded(input string where);
    cycles(64);
    if (decoded.size() != 0) begin
      fail($sformatf("%s: %0d decoded beats more than expected", where, decoded.size()));
      decoded.delete();
    end
  endtask

  // options of run_case
  bit opt_decoy;
  bit opt_refuse;
  int opt_abandon;
  int opt_copy_arm;
  bit opt_late;
  bit opt_defer_decoded;
  bit opt_reconfigure;

  task automatic clear_options();
    opt_decoy = 0;
    opt_refuse = 0;
    opt_abandon = -1;
    opt_copy_arm = -1;
    opt_late = 0;
    opt_defer_decoded = 0;
    opt_reconfigure = 0;
  endtask

  // one block of a case from START to its decoded beats
  task automatic run_case_body(input int slot);
    int  outcome;
    bit  passed;
    int  count;
    int  next;
    int  abandoned_low;
    int  abandoned_high;
    logic [31:0] status;
    logic [31:0] value;

    count = case_c[slot];
    if (count == 0)
      return;
    start_block(slot);
    if (!status_active)
      return;
    if (opt_reconfigure) begin
      reg_write(ADDR_BLOCK_SIZE, 40);
      reg_write(ADDR_INTERLEAVER, (10 << 16) | 3);
      reg_write(ADDR_REPETITION, 120);
      reg_write(ADDR_ITERATIONS, 1);
    end
    if (opt_refuse) begin
      command(COMMAND_START);
      settle();
      reg_read(ADDR_STATUS, status);
      check_value("STATUS.command_refused after START in an active block", 32'(status[ST_REFUSED]), 32'(1));
      check_value("STATUS.active after a refused START", 32'(status[ST_ACTIVE]), 32'(1));
      if (!status_active)
        fail("a refused START ended the block");
    end
    passed = 0;
    abandoned_low = 0;
    abandoned_high = 0;
    rate_offered = 0;
    rate_accepted = 0;
    rate_window = cp_beats[slot][0];

    for (int index = 0; index < count && !passed; index++) begin
      next = (index + 1 < count) ? cp_beats[slot][index + 1] - 1 : case_n[slot];

      if (opt_late && index == count - 1) begin
        // the stream has passed the count, so a lower value is armed
        soft_limit = case_n[slot];
        wait_beats(case_n[slot]);
        cycles(4);
        arm_checkpoint(cp_beats[slot][index] * 5 / 7);
        wait_outcome(outcome);
        check_checkpoint(slot, index, outcome, 1, abandoned_low, abandoned_high);
      end else if (opt_copy_arm >= 0 && opt_copy_arm == index - 1) begin
        // armed while the copy of the previous checkpoint runs
        wait_outcome(outcome);
        check_checkpoint(slot, index, outcome, 0, abandoned_low, abandoned_high);
      end else begin
        if (opt_decoy) begin
          arm_checkpoint(cp_beats[slot][index] + 3);
          cycles($urandom_range(0, 20));
        end
        // the stream runs on at full rate toward the next count while this checkpoint decodes
        arm_checkpoint(cp_beats[slot][index]);
        soft_limit = opt_late ? case_n[slot] : next;
        wait_beats(cp_beats[slot][index]);

        if (opt_copy_arm == index) begin
          for (int waited = 0; !status_busy && waited < 400; waited++)
            cycles(1);
          soft_limit = cp_beats[slot][index + 1];
          reg_write(ADDR_CHECKPOINT, cp_beats[slot][index + 1]);
          reg_read(ADDR_STATUS, status);
          $display("%s: checkpoint %0d armed during the copy, STATUS 0x%03h", case_name[slot], index + 2, status);
          wait_beats(cp_beats[slot][index + 1]);
          abandoned_low = 0;
          abandoned_high = 1;
          continue;
        end

        if (opt_abandon == index) begin
          // fire the next checkpoint in the middle of this decode
          wait_beats(next);
          for (int attempt = 0; attempt < 400; attempt++) begin
            reg_read(ADDR_STATUS, status);
            if (status[ST_DECODING])
              break;
          end
          if (!status[ST_DECODING])
            fail("STATUS.decoding never seen");
          cycles(300);
          if (!status_busy)
            fail("decode ended before the abandoning checkpoint");
          abandoned_low = abandoned_count + 1;
          abandoned_high = abandoned_count + 1;
          continue;
        end

        wait_outcome(outcome);
        check_checkpoint(slot, index, outcome, 0, abandoned_low, abandoned_high);
      end
      if (outcome == OUTCOME_PASSED)
        passed = 1;
    end

    if (passed) begin
      if (!opt_defer_decoded) begin
        expect_decoded(slot);
        expect_no_decoded(case_name[slot]);
      end
    end else begin
      soft_limit = case_n[slot];
      wait_beats(case_n[slot]);
      command(COMMAND_STOP);
      for (int waited = 0; status_active && waited < 200; waited++)
        cycles(1);
      if (status_active)
        fail($sformatf("%s: block still active after STOP", case_name[slot]));
    end
    reg_read(ADDR_STATUS, value);
    rate_window = 0;
    check_rate(slot);
  endtask

  // One beat a cycle outside copies from K = 512 up. The 1% allows for the few stalls
  // where a repetition starts again at k0 or the buffer wraps.
  task automatic check_rate(input int slot);
    if (case_k[slot] < 512 || rate_accepted < RATE_MIN_BEATS)
      return;
    $display("%s: %0d beats in %0d cycles before checkpoint 1", case_name[slot], rate_accepted, rate_offered);
    if (rate_accepted * 100 < rate_offered * RATE_MIN_PERCENT)
      fail($sformatf("%s: %0d beats accepted in %0d cycles before the first checkpoint, below %0d%% of one a cycle",
                     case_name[slot], rate_accepted, rate_offered, RATE_MIN_PERCENT));
  endtask

  bit    case_request;
  int    case_request_slot;
  bit    case_request_load;
  bit    case_request_run;
  string case_request_name;

  task automatic case_service(input int slot, input string name, input bit load, input bit run);
    case_request_slot = slot;
    case_request_name = name;
    case_request_load = load;
    case_request_run = run;
    case_request = 1;
    wait (!case_request);
  endtask

  initial begin : case_server
    case_request = 0;
    forever begin
      wait (case_request);
      if (case_request_load)
        load_case_body(case_request_slot, case_request_name);
      if (case_request_run)
        run_case_body(case_request_slot);
      case_request = 0;
    end
  end

  task automatic load_case(input int slot, input string name);
    case_service(slot, name, 1, 0);
  endtask

  task automatic run_case(input int slot);
    case_service(slot, "", 0, 1);
  endtask

  task automatic run_named(input int slot, input string name);
    case_service(slot, name, 1, 1);
  endtask

  // resets
  task automatic release_core_reset();
    int waited;
    @(posedge clk);
    rst_n <= 1;
    waited = 0;
    // s_soft_tready rises within 4 cycles of the release
    repeat (5) begin
      @(posedge clk);
      waited++;
      if (s_soft_tready)
        break;
    end
    #0.1;
    if (!s_soft_tready)
      fail("s_soft_tready not high within 4 cycles of the rst_n release");
  endtask

  task automatic pulse_core_reset(input real length_ns);
    wait_ns($urandom_range(100, 6000) / 1000.0);
    rst_n = 0;
    wait_ns(length_ns);
    release_core_reset();
  endtask

  task automatic release_apb_reset();
    @(posedge apb_pclk);
    apb_presetn <= 1;
  endtask

  // long core reset
  task automatic check_in_core_reset(input int slot);
    logic [31:0] value;
    bit error;
    settle();
    reg_read(ADDR_STATUS, value);
    check_value("STATUS.core_reset during rst_n", 32'(value[ST_RESET]), 32'(1));
    apb_write(ADDR_COMMAND, COMMAND_START, error);
    if (!error)
      fail("START during rst_n ends without PSLVERR");
    apb_write(ADDR_CHECKPOINT, 5, error);
    if (!error)
      fail("CHECKPOINT during rst_n ends without PSLVERR");
    expect_reg(ADDR_BLOCK_SIZE, case_k[slot], "BLOCK_SIZE during rst_n");
    expect_reg(ADDR_INTERLEAVER, (case_f2[slot] << 16) | case_f1[slot], "INTERLEAVER during rst_n");
    expect_reg(ADDR_REPETITION, case_e[slot], "REPETITION during rst_n");
    expect_reg(ADDR_ITERATIONS, case_limit[slot], "ITERATIONS during rst_n");
    if (s_soft_tready || m_dec_tvalid || stop_req || status_active || status_busy || status_pass || status_fail)
      fail("core output high during rst_n");
  endtask

  task automatic check_after_core_reset();
    logic [31:0] value;
    settle();
    reg_read(ADDR_STATUS, value);
    check_value("STATUS.core_reset after rst_n", 32'(value[ST_RESET]), 32'(0));
    check_value("STATUS.active after rst_n", 32'(value[ST_ACTIVE]), 32'(0));
    check_value("STATUS.command_busy after rst_n", 32'(value[ST_BUSY]), 32'(0));
    if (status_active || status_busy || stop_req)
      fail("block active, busy or stopped after rst_n");
  endtask

  task automatic check_defaults(input string when);
    expect_reg(ADDR_ID, ID_VALUE, {"ID ", when});
    expect_reg(ADDR_BLOCK_SIZE, 2560, {"BLOCK_SIZE ", when});
    expect_reg(ADDR_INTERLEAVER, (80 << 16) | 39, {"INTERLEAVER ", when});
    expect_reg(ADDR_REPETITION, 3040, {"REPETITION ", when});
    expect_reg(ADDR_ITERATIONS, 8, {"ITERATIONS ", when});
    expect_reg(ADDR_CHECKPOINT, 0, {"CHECKPOINT ", when});
  endtask

  // pass-through figures
  task automatic passthrough_figure(input bit largest);
    int value;
    value = largest ? -1 : 1000000;
    for (int channel = 0; channel < 5; channel++) begin
      if (axi_delivered[channel] < 50)
        fail($sformatf("pass-through channel %0d carried only %0d transfers", channel, axi_delivered[channel]));
      if (largest && axi_latency_max[channel] > value)
        value = axi_latency_max[channel];
      if (!largest && axi_latency_min[channel] < value)
        value = axi_latency_min[channel];
    end
    $display("pass-through transfers: aw %0d w %0d b %0d ar %0d r %0d", axi_delivered[0], axi_delivered[1],
             axi_delivered[2], axi_delivered[3], axi_delivered[4]);
    $display("FIGURE passthrough_latency_cycles %0d", value);
  endtask

  // runs

  task automatic test_workload();
    axi_traffic = 1;
    for (int block = 0; block < 3; block++)
      run_named(block % 2, $sformatf("workload%0d", block));
    axi_traffic = 0;
    if (max_half_iteration < 0)
      fail("no half-iteration measured at K = 2,560");
    else
      $display("FIGURE half_iteration_cycles %0d", max_half_iteration);
  endtask

  task automatic test_passthrough();
    axi_traffic = 1;
    cycles(24000);
    axi_traffic = 0;
    cycles(64);
    passthrough_figure(1);
  endtask

  // configuration written during a block must not reach it
  task automatic test_sizes();
    dec_ready_percent = 50;
    opt_reconfigure = 1;
    run_named(0, "k40_repeat");
    run_named(1, "k1056");
    run_named(0, "k40_tail");
    run_named(1, "k1536");
    opt_reconfigure = 0;
  endtask

  task automatic test_fail_then_pass();
    dec_ready_percent = 70;
    run_named(0, "fail_then_pass");
  endtask

  task automatic test_checkpoints();
    // each count is written twice, the later value being the right one
    opt_decoy = 1;
    run_named(0, "k40_start");
    run_named(1, "k40_wrap");
    run_named(0, "k40_repeat");
    clear_options();

    // a checkpoint in the middle of a decode
    opt_abandon = 0;
    run_named(1, "fail_then_pass");
    clear_options();

    // a checkpoint armed during a copy
    opt_copy_arm = 0;
    run_named(0, "fail_then_pass");
    clear_options();

    // a checkpoint armed below the beat count
    opt_late = 1;
    run_named(1, "late");
    clear_options();
  endtask

  task automatic test_stream();
    logic [31:0] value;
    logic [31:0] beats;
    logic [31:0] discarded_before;
    logic [31:0] discarded_after;
    int junk_before;
    int junk;
    int outcome;
    bit error;

    dec_ready_percent = 30;

    // a beat held across a pass is discarded, the next block is exact
    load_case(0, "k1056");
    settle();
    reg_read(ADDR_DISCARDED, discarded_before);
    start_block(0);
    arm_checkpoint(cp_beats[0][0]);
    soft_limit = cp_beats[0][0];
    wait_beats(cp_beats[0][0]);
    junk_before = soft_junk_accepted;
    soft_junk = 1;
    wait_outcome(outcome);
    cycles(40);
    soft_idle();
    junk = soft_junk_accepted - junk_before;
    check_checkpoint(0, 0, outcome, 0, 0, 0);
    expect_decoded(0);
    reg_read(ADDR_BEATS, beats);
    reg_read(ADDR_DISCARDED, discarded_after);
    if (beats - cp_beats[0][0] + discarded_after - discarded_before != junk)
      fail($sformatf("%0d beats sent across the pass, BEATS rose by %0d and DISCARDED by %0d",
                     junk, beats - cp_beats[0][0], discarded_after - discarded_before));
    if (discarded_after == discarded_before)
      fail("no beat discarded after the pass");
    opt_refuse = 1;
    run_named(1, "k1056");
    clear_options();

    // a beat held across a core reset
    load_case(0, "fail_then_pass");
    start_block(0);
    arm_checkpoint(cp_beats[0][0]);
    soft_limit = 200;
    wait_beats(200);
    soft_junk = 1;
    cycles(7);
    wait_ns($urandom_range(200, 7000) / 1000.0);
    rst_n = 0;
    cycles(3);
    soft_junk = 0;
    junk_before = soft_junk_accepted;
    if (!s_soft_tvalid)
      fail("no beat waiting across the core reset");
    cycles(40);
    release_core_reset();
    soft_idle();
    junk = soft_junk_accepted - junk_before;
    if (junk != 1)
      fail($sformatf("%0d beats accepted after the core reset, expected the one held", junk));
    check_after_core_reset();
    reg_read(ADDR_DISCARDED, value);
    if (value < junk)
      fail($sformatf("DISCARDED %0d after a beat held across rst_n", value));
    run_case(1);

    // STOP ends the block, drops the armed checkpoint, and the input discards
    load_case(0, "k1056");
    start_block(0);
    arm_checkpoint(400);
    soft_limit = 300;
    wait_beats(300);
    cycles(8);
    command(COMMAND_STOP);
    for (int waited = 0; status_active && waited < 200; waited++)
      cycles(1);
    if (status_active)
      fail("block active after STOP");
    settle();
    reg_read(ADDR_DISCARDED, discarded_before);
    junk_before = soft_junk_accepted;
    soft_junk = 1;
    cycles(25);
    soft_idle();
    junk = soft_junk_accepted - junk_before;
    settle();
    expect_reg(ADDR_BEATS, 300, "BEATS after STOP and discarded beats");
    reg_read(ADDR_DISCARDED, discarded_after);
    check_value("DISCARDED after STOP", 32'(discarded_after), 32'(discarded_before + junk));
    reg_read(ADDR_STATUS, value);
    check_value("STATUS.active after STOP", 32'(value[ST_ACTIVE]), 32'(0));

    // STOP without a block is accepted and changes nothing
    command(COMMAND_STOP);
    wait_command_idle();

    // STOP while START clears the buffer
    stop_in_clear(0);

    // START again: the dropped checkpoint must not fire in the new block
    start_block(0);
    busy_rose = 0;
    soft_limit = 500;
    wait_beats(500);
    cycles(200);
    if (busy_rose)
      fail("checkpoint armed before STOP fired in the next block");
    arm_checkpoint(cp_beats[0][0]);
    soft_limit = case_n[0];
    wait_beats(cp_beats[0][0]);
    wait_outcome(outcome);
    check_checkpoint(0, 0, outcome, 0, 0, 0);
    expect_decoded(0);

    // START while the decoded beats of the earlier block wait on m_dec
    dec_hold = 1;
    opt_defer_decoded = 1;
    run_named(0, "k1056");
    clear_options();
    settle();
    reg_read(ADDR_STATUS, value);
    check_value("STATUS.streaming with m_dec_tready low", 32'(value[ST_STREAMING]), 32'(1));
    if (!m_dec_tvalid)
      fail("m_dec_tvalid low with decoded beats waiting");
    load_case(1, "fail_then_pass");
    fork
      run_case(1);
      begin
        wait_ns(70000.0);
        if (status_fail || stop_req)
          fail("the new block decoded to the end while the earlier block was still waiting on m_dec");
        if (decoded.size() != 0)
          fail("decoded beats accepted with m_dec_tready low");
        dec_hold = 0;
        expect_decoded(0);
      end
    join
    dec_ready_percent = 100;
  endtask

  // whatever a STOP during the clear does, the block is never active before the clear has ended
  task automatic stop_in_clear(input int slot);
    int waited;
    int active_cycles;
    bit error;
    logic [31:0] value;

    soft_idle();
    configure(slot);
    wait_command_idle();
    soft_slot = slot;
    soft_index = 0;
    soft_limit = 0;
    reg_write(ADDR_COMMAND, COMMAND_START);
    wait_command_idle();
    if (s_soft_tready || status_active)
      fail("no clear running after START");
    apb_write(ADDR_COMMAND, COMMAND_STOP, error);
    if (error)
      fail("STOP during the clear ends with PSLVERR");
    waited = 0;
    active_cycles = 0;
    while (!s_soft_tready) begin
      if (status_active)
        active_cycles++;
      cycles(1);
      waited++;
      if (waited > CLEAR_CYCLES + 400) begin
        fail("clear does not end after a STOP during it");
        break;
      end
    end
    if (active_cycles > 0)
      fail($sformatf("status_active high in %0d cycles of the clear, after a STOP during it", active_cycles));
    wait_command_idle();
    settle();
    reg_read(ADDR_STATUS, value);
    if (status_active)
      $display("STOP during the clear: block active after the clear, STATUS 0x%03h", value);
    else
      $display("STOP during the clear: block ended with the clear, STATUS 0x%03h", value);
    if (value[ST_ACTIVE] !== status_active || value[ST_BUSY] || value[ST_COPYING] || value[ST_DECODING])
      fail($sformatf("STATUS 0x%03h after a STOP during the clear", value));
    if (status_active) begin
      command(COMMAND_STOP);
      for (int waited = 0; status_active && waited < 200; waited++)
        cycles(1);
    end
    if (status_active || !s_soft_tready)
      fail("block not ended by STOP after the clear");
  endtask

  task automatic test_resets();
    int outcome;
    logic [31:0] value;
    bit error;
    bit aborted;

    axi_traffic = 1;

    // rst_n while combining
    load_case(0, "k1056");
    start_block(0);
    arm_checkpoint(cp_beats[0][0]);
    soft_limit = cp_beats[0][0];
    wait_beats(300);
    wait_ns($urandom_range(100, 7000) / 1000.0);
    rst_n = 0;
    check_in_core_reset(0);
    release_core_reset();
    soft_idle();
    check_after_core_reset();
    run_case(0);

    // rst_n while decoding
    load_case(1, "fail_then_pass");
    start_block(1);
    arm_checkpoint(cp_beats[1][0]);
    soft_limit = cp_beats[1][0];
    wait_beats(cp_beats[1][0]);
    cycles(3000);
    if (!status_busy)
      fail("no decode running before rst_n");
    wait_ns($urandom_range(100, 7000) / 1000.0);
    rst_n = 0;
    check_in_core_reset(1);
    release_core_reset();
    check_after_core_reset();
    run_case(1);

    // axi_aresetn alone, in the middle of pass-through traffic, while the core decodes
    load_case(0, "k40_repeat");
    fork
      run_case(0);
      begin
        repeat (3) begin
          wait_ns($urandom_range(4000, 12000) * 1.0);
          wait_ns($urandom_range(100, 7000) / 1000.0);
          axi_aresetn = 0;
          cycles($urandom_range(2, 10));
          @(posedge clk);
          axi_aresetn <= 1;
        end
      end
    join

    // apb_presetn alone while a decode runs
    load_case(0, "k1056");
    start_block(0);
    arm_checkpoint(cp_beats[0][0]);
    soft_limit = cp_beats[0][0];
    wait_beats(cp_beats[0][0]);
    cycles(600);
    if (!status_busy)
      fail("no decode running before apb_presetn");
    @(posedge apb_pclk);
    wait_ns(7.3);
    apb_presetn = 0;
    repeat (3) @(posedge apb_pclk);
    apb_presetn <= 1;
    apb_access(0, ADDR_ID, 0, 1, value, error, aborted);
    if (error || aborted)
      fail("first APB access after apb_presetn ends with PSLVERR");
    check_value("ID in the first access after apb_presetn", 32'(value), 32'(ID_VALUE));
    check_defaults("after apb_presetn");
    wait_outcome(outcome);
    check_checkpoint(0, 0, outcome, 0, 0, 0);
    if (outcome == OUTCOME_PASSED)
      expect_decoded(0);

    sweep_apb_reset();
    sweep_core_reset();
    short_core_reset();

    axi_traffic = 0;
    cycles(64);
    passthrough_figure(0);
  endtask

  // apb_presetn at each phase of a START
  task automatic sweep_apb_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    bit aborted;
    bit error_first;
    bit aborted_first;
    real offset;
    int outcome;
    bit executed;
    int first_waits;

    load_case(0, "k40_start");
    for (int trial = 0; trial < 16; trial++) begin
      offset = trial * 13.1 + 0.7;
      soft_idle();
      configure(0);
      wait_command_idle();
      fork
        begin
          @(posedge apb_pclk);
          apb_access(1, ADDR_COMMAND, COMMAND_START, 0, unused, error, aborted);
        end
        begin
          @(posedge apb_pclk);
          wait_ns(offset);
          apb_presetn = 0;
        end
      join
      repeat (2) @(posedge apb_pclk);
      apb_presetn <= 1;
      apb_access(0, ADDR_ID, 0, 1, value, error_first, aborted_first);
      first_waits = apb_waits;
      if (error_first || aborted_first)
        fail("first APB access after apb_presetn ends with PSLVERR");
      check_value("ID in the first access after apb_presetn", 32'(value), 32'(ID_VALUE));
      check_defaults("after apb_presetn");

      wait_ns(6000.0);
      executed = status_active;
      $display("apb_presetn %0.1f ns into a START: write %s, executed %0b, first access after the reset %0d wait states",
               offset - apb_period_ns, aborted ? "cut" : (error ? "PSLVERR" : "OKAY"), executed, first_waits);
      // the setup phase is sampled 50 ns after the reference edge
      if (executed && offset < 2.0 * apb_period_ns)
        fail("START executed though apb_presetn came before its setup phase");
      if (executed) begin
        // the block must run with the configuration held for the START
        soft_slot = 0;
        soft_limit = 0;
        soft_index = 0;
        empty_count = 0;
        abandoned_count = 0;
        decode_count = 0;
        arm_checkpoint(cp_beats[0][0]);
        soft_limit = cp_beats[0][0];
        wait_outcome(outcome);
        check_checkpoint(0, 0, outcome, 0, 0, 0);
        command(COMMAND_STOP);
        for (int waited = 0; status_active && waited < 200; waited++)
          cycles(1);
      end
      wait_ns(6000.0);
      if (status_active)
        fail("block active again after STOP: a START was repeated");
      wait_command_idle();
    end
  endtask

  // rst_n at each phase of a command
  task automatic sweep_core_reset();
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    bit aborted;
    bit early;
    bit executed;
    bit use_start;
    real offset;

    load_case(0, "k40_start");
    for (int trial = 0; trial < 34; trial++) begin
      use_start = (trial % 2) == 1;
      offset = (trial == 33) ? 900.0 : trial * 9.7 + 0.9;
      if (use_start) begin
        soft_idle();
        configure(0);
        wait_command_idle();
      end else begin
        start_block(0);
        settle();
        reg_read(ADDR_STATUS, status);
        if (trial > 0)
          check_value("STATUS.command_aborted after a START that ran", 32'(status[ST_ABORTED]), 32'(0));
        soft_limit = case_n[0];
        wait_beats(case_n[0]);
        cycles(4);
      end
      busy_rose = 0;
      ready_fell = 0;
      executed = 0;
      fork
        begin
          @(posedge apb_pclk);
          if (use_start)
            apb_access(1, ADDR_COMMAND, COMMAND_START, 0, unused, error, aborted);
          else
            apb_access(1, ADDR_CHECKPOINT, 3, 0, unused, error, aborted);
        end
        begin
          @(posedge apb_pclk);
          wait_ns(offset);
          executed = use_start ? ready_fell : busy_rose;
          rst_n = 0;
        end
      join
      early = offset < 2.0 * apb_period_ns;
      wait_ns(1000.0);
      release_core_reset();
      busy_rose = 0;
      wait_ns(5000.0);
      if (busy_rose || status_active)
        fail("core busy or active after rst_n with no new command");
      reg_read(ADDR_STATUS, status);
      check_value("STATUS.command_busy after rst_n", 32'(status[ST_BUSY]), 32'(0));
      check_value("STATUS.core_reset after rst_n", 32'(status[ST_RESET]), 32'(0));
      $display("rst_n %0.1f ns into a %s: write %s, executed %0b, command_aborted %0b",
               offset - apb_period_ns, use_start ? "START" : "CHECKPOINT", error ? "PSLVERR" : "OKAY",
               executed, status[ST_ABORTED]);
      if (!error && early && !status[ST_ABORTED])
        fail("command completed OKAY just after rst_n asserted but not reported as aborted");
      if (!error && !executed && trial == 33)
        fail("command not executed within 900 ns of its write");
      if (executed && status[ST_ABORTED])
        $display("note: command seen to start before rst_n and also reported as aborted");
    end
  endtask

  // one core cycle of rst_n during a START
  task automatic short_core_reset();
    logic [31:0] unused;
    bit error;
    bit aborted;

    load_case(0, "k40_start");
    for (int trial = 0; trial < 6; trial++) begin
      soft_idle();
      configure(0);
      wait_command_idle();
      fork
        begin
          @(posedge apb_pclk);
          apb_access(1, ADDR_COMMAND, COMMAND_START, 0, unused, error, aborted);
        end
        begin
          @(posedge apb_pclk);
          wait_ns(trial * 23.3 + 20.0);
          @(posedge clk);
          rst_n <= 0;
          @(posedge clk);
          rst_n <= 1;
        end
      join
      wait_ns(6000.0);
      wait_command_idle();
      if (status_active) begin
        command(COMMAND_STOP);
        for (int waited = 0; status_active && waited < 200; waited++)
          cycles(1);
      end
    end
    run_case(0);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] unused;
    logic [11:0] address;
    logic [31:0] discarded_before;
    bit error;
    bit aborted;
    int junk_before;
    int junk;

    // reset values
    check_defaults("after reset");
    expect_reg(ADDR_STATUS, 0, "STATUS after reset");
    expect_reg(ADDR_BEATS, 0, "BEATS after reset");
    expect_reg(ADDR_SNAPSHOT, 0, "SNAPSHOT after reset");
    expect_reg(ADDR_DISCARDED, 0, "DISCARDED after reset");
    expect_reg(ADDR_DECODE, 0, "DECODE after reset");
    expect_reg(ADDR_CRC, 0, "CRC after reset");
    expect_reg(ADDR_HALF_ITER, 0, "HALF_ITER after reset");

    // bits 1 and 0 of the address are ignored
    expect_reg(12'h00B, 2560, "BLOCK_SIZE read at 0x00B");
    expect_reg(12'h001, ID_VALUE, "ID read at 0x001");

    // field widths and read-back
    reg_write(ADDR_BLOCK_SIZE, 32'hFFFFFFFF);
    expect_reg(ADDR_BLOCK_SIZE, 32'h00000FFF, "BLOCK_SIZE after writing all ones");
    reg_write(ADDR_INTERLEAVER, 32'hFFFFFFFF);
    expect_reg(ADDR_INTERLEAVER, 32'h0FFF0FFF, "INTERLEAVER after writing all ones");
    reg_write(ADDR_REPETITION, 32'hFFFFFFFF);
    expect_reg(ADDR_REPETITION, 32'h0000FFFF, "REPETITION after writing all ones");
    reg_write(ADDR_ITERATIONS, 32'hFFFFFFFF);
    expect_reg(ADDR_ITERATIONS, 32'h0000000F, "ITERATIONS after writing all ones");
    arm_checkpoint(32'hFFFFFFFF);
    expect_reg(ADDR_CHECKPOINT, 32'h00FFFFFF, "CHECKPOINT after writing all ones");
    for (int trial = 0; trial < 6; trial++) begin
      pattern = $urandom();
      reg_write(ADDR_BLOCK_SIZE, pattern);
      reg_write(ADDR_INTERLEAVER, ~pattern);
      reg_write(ADDR_REPETITION, {pattern[15:0], pattern[31:16]});
      reg_write(ADDR_ITERATIONS, pattern >> 3);
      arm_checkpoint(pattern ^ 32'h00A5A5A5);
      expect_reg(ADDR_BLOCK_SIZE, pattern & 32'h00000FFF, "BLOCK_SIZE read-back");
      expect_reg(ADDR_INTERLEAVER, ~pattern & 32'h0FFF0FFF, "INTERLEAVER read-back");
      expect_reg(ADDR_REPETITION, {16'd0, pattern[31:16]}, "REPETITION read-back");
      expect_reg(ADDR_ITERATIONS, (pattern >> 3) & 32'hF, "ITERATIONS read-back");
      expect_reg(ADDR_CHECKPOINT, (pattern ^ 32'h00A5A5A5) & 32'h00FFFFFF, "CHECKPOINT read-back");
    end
    reg_write(ADDR_BLOCK_SIZE, 1056);

    // undefined addresses
    for (int i = 0; i < 6; i++) begin
      case (i)
        0: address = 12'h01C;
        1: address = 12'h03C;
        2: address = 12'h040;
        3: address = 12'h100;
        4: address = 12'h7FC;
        default: address = 12'hFFC;
      endcase
      apb_read(address, value, error);
      if (!error)
        fail($sformatf("read of undefined address 0x%03h without PSLVERR", address));
      apb_write(address, 32'h00000028, error);
      if (!error)
        fail($sformatf("write to undefined address 0x%03h without PSLVERR", address));
    end
    expect_reg(ADDR_BLOCK_SIZE, 1056, "BLOCK_SIZE after writes to undefined addresses");

    // read-only registers
    for (int i = 0; i < 8; i++) begin
      case (i)
        0: address = ADDR_ID;
        1: address = ADDR_STATUS;
        2: address = ADDR_BEATS;
        3: address = ADDR_SNAPSHOT;
        4: address = ADDR_DISCARDED;
        5: address = ADDR_DECODE;
        6: address = ADDR_CRC;
        default: address = ADDR_HALF_ITER;
      endcase
      apb_write(address, 32'h12345678, error);
      if (!error)
        fail($sformatf("write to read-only 0x%03h without PSLVERR", address));
    end
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    settle();
    expect_reg(ADDR_BEATS, 0, "BEATS after a write");
    expect_reg(ADDR_DECODE, 0, "DECODE after a write");

    // commands while the handshake is busy
    wait_command_idle();
    apb_write(ADDR_COMMAND, COMMAND_STOP, error);
    if (error)
      fail("STOP with no block ends with PSLVERR");
    apb_access(1, ADDR_COMMAND, COMMAND_STOP, 1, unused, error, aborted);
    if (!error)
      fail("command while the handshake is busy without PSLVERR");
    wait_command_idle();
    apb_write(ADDR_COMMAND, COMMAND_STOP, error);
    apb_access(0, ADDR_STATUS, 0, 1, value, error, aborted);
    check_value("STATUS.command_busy just after a command", 32'(value[ST_BUSY]), 32'(1));
    wait_command_idle();
    apb_write(ADDR_CHECKPOINT, 5, error);
    if (error)
      fail("CHECKPOINT write with the handshake idle ends with PSLVERR");
    apb_access(1, ADDR_CHECKPOINT, 7, 1, unused, error, aborted);
    if (!error)
      fail("CHECKPOINT while the handshake is busy without PSLVERR");
    wait_command_idle();
    expect_reg(ADDR_CHECKPOINT, 5, "CHECKPOINT after a refused write");

    // command codes 0 and 3 are ignored
    command(0);
    command(3);
    wait_command_idle();
    cycles(CLEAR_CYCLES + 200);
    if (status_active)
      fail("COMMAND 0 or 3 started a block");
    if (stop_req || status_busy)
      fail("COMMAND 0 or 3 changed the core");

    // beats with no block are discarded and counted
    settle();
    reg_read(ADDR_DISCARDED, discarded_before);
    junk_before = soft_junk_accepted;
    soft_junk = 1;
    cycles(25);
    soft_idle();
    junk = soft_junk_accepted - junk_before;
    settle();
    reg_read(ADDR_DISCARDED, value);
    check_value("DISCARDED after beats with no block", 32'(value), 32'(discarded_before + junk));
    expect_reg(ADDR_BEATS, 0, "BEATS after beats with no block");
    expect_reg(ADDR_STATUS, 0, "STATUS with no block");
  endtask

  task automatic test_limits();
    int stops;
    run_named(0, "saturated");
    stops = stop_rises;
    run_named(1, "zero");
    if (stop_rises != stops)
      fail("stop_req rose for an all-zero block");
  endtask

  task automatic test_copy_rate();
    ready_low_max = 0;
    run_named(0, "copy_rate");
    $display("FIGURE soft_ready_low_cycles %0d", ready_low_max);
  endtask

  // run selection
  real watchdog_us;

  initial begin
    string name;
    rst_n = 0;
    axi_aresetn = 0;
    apb_presetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    axi_traffic = 0;
    clear_options();
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    end
    case (name)
      "workload":       watchdog_us = 2500.0;
      "passthrough":    watchdog_us = 400.0;
      "resets":         watchdog_us = 6000.0;
      default:          watchdog_us = 3000.0;
    endcase

    fork
      begin
        wait_ns(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", watchdog_us));
        finish_bench();
      end
    join_none

    cycles(12);
    fork
      begin
        @(posedge apb_pclk);
        apb_presetn <= 1;
      end
      begin
        @(posedge clk);
        rst_n <= 1;
        axi_aresetn <= 1;
      end
    join
    settle();

    case (name)
      "workload":       test_workload();
      "passthrough":    test_passthrough();
      "sizes":          test_sizes();
      "fail_then_pass": test_fail_then_pass();
      "checkpoints":    test_checkpoints();
      "stream":         test_stream();
      "resets":         test_resets();
      "registers":      test_registers();
      "limits":         test_limits();
      "copy_rate":      test_copy_rate();
      default:          fail($sformatf("unknown test %s", name));
    endcase
    cycles(20);
    finish_bench();
  end

endmodule
