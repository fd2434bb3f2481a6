module tdec_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 7.8125;
  localparam real APB_PERIOD = 25.0;
  localparam int IDLE_CYCLES = 200;

  // every input starts at x, as every register of the design does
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

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #3.1;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // control outputs, which must be known once the resets are asserted
  logic [35:0] controls;
  assign controls = {s_soft_tready, m_dec_tvalid, m_dec_tlast, stop_req,
                     status_active, status_busy, status_pass, status_fail,
                     apb_pready, apb_pslverr,
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                     m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
                     scan_out};

  string control_names [20] = '{"s_soft_tready", "m_dec_tvalid", "m_dec_tlast", "stop_req",
                                "status_active", "status_busy", "status_pass", "status_fail",
                                "apb_pready", "apb_pslverr",
                                "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
                                "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "m_axi_arvalid", "m_axi_rready"};

  bit checking;
  int checked;
  int unknown;

  // clock gates, each counted and sampled by the watcher bound into it
  int gates;
  int gate_samples;
  int gate_unknown;
  bit gate_checking;

  task automatic check_controls(input string edge_name);
    for (int index = 0; index < 20; index++) begin
      if ($isunknown(controls[35 - index])) begin
        unknown++;
        if (unknown <= 20)
          $display("XCHECK unknown %s = %b at %t (%s)", control_names[index], controls[35 - index], $realtime, edge_name);
      end
    end
    if ($isunknown(scan_out)) begin
      unknown++;
      if (unknown <= 20)
        $display("XCHECK unknown scan_out = %b at %t (%s)", scan_out, $realtime, edge_name);
    end
    checked++;
  endtask

  always @(negedge clk) begin
    if (checking)
      check_controls("clk");
  end

  always @(negedge apb_pclk) begin
    if (checking)
      check_controls("apb_pclk");
  end

  // apb read with one wait state
  task automatic apb_read(input logic [11:0] address);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    apb_pstrb <= 4'h0;
    apb_pprot <= 3'h0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
    $display("XCHECK apb read 0x%03h = 0x%08h, pslverr %b", address, apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;
  endtask

  // a few beats and transfers on every stream while no block is active; payloads are x while not valid
  task automatic idle_traffic();
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      s_soft_tvalid <= (cycle % 7) < 2;
      s_soft_tdata <= ((cycle % 7) < 2) ? 32'(cycle * 32'h01030507) : 'x;
      m_dec_tready <= cycle[0];

      s_axi_awvalid <= (cycle % 11) == 3;
      s_axi_awid <= 4'(cycle);
      s_axi_awaddr <= ((cycle % 11) == 3) ? 32'(cycle * 64) : 'x;
      s_axi_awlen <= 8'h00;
      s_axi_awsize <= 3'h3;
      s_axi_awburst <= 2'h1;
      s_axi_awlock <= 1'b0;
      s_axi_awcache <= 4'h0;
      s_axi_awprot <= 3'h0;
      s_axi_awqos <= 4'h0;
      s_axi_wvalid <= (cycle % 11) == 4;
      s_axi_wdata <= ((cycle % 11) == 4) ? {2{32'(cycle)}} : 'x;
      s_axi_wstrb <= 8'hff;
      s_axi_wlast <= 1'b1;
      s_axi_bready <= 1'b1;
      s_axi_arvalid <= (cycle % 13) == 5;
      s_axi_arid <= 4'(cycle);
      s_axi_araddr <= ((cycle % 13) == 5) ? 32'(cycle * 128) : 'x;
      s_axi_arlen <= 8'h00;
      s_axi_arsize <= 3'h3;
      s_axi_arburst <= 2'h1;
      s_axi_arlock <= 1'b0;
      s_axi_arcache <= 4'h0;
      s_axi_arprot <= 3'h0;
      s_axi_arqos <= 4'h0;
      s_axi_rready <= cycle[1];

      m_axi_awready <= 1'b1;
      m_axi_wready <= 1'b1;
      m_axi_arready <= cycle[0];
      m_axi_bvalid <= (cycle % 11) == 9;
      m_axi_bid <= 4'(cycle);
      m_axi_bresp <= ((cycle % 11) == 9) ? 2'b00 : 'x;
      m_axi_rvalid <= (cycle % 13) == 10;
      m_axi_rid <= 4'(cycle);
      m_axi_rdata <= ((cycle % 13) == 10) ? {2{32'(~cycle)}} : 'x;
      m_axi_rresp <= 2'b00;
      m_axi_rlast <= 1'b1;
    end
    s_soft_tvalid <= 1'b0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    m_axi_bvalid <= 1'b0;
    m_axi_rvalid <= 1'b0;
  endtask

  initial begin
    string skip;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("skip_reset=%s", skip))
      skip = "";

    // resets assert before the first clock edge; payloads stay x until they are valid
    #1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_soft_tvalid = 1'b0;
    m_dec_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    rst_n = (skip == "core") ? 1'b1 : 1'b0;
    axi_aresetn = (skip == "axi") ? 1'b1 : 1'b0;
    apb_presetn = (skip == "apb") ? 1'b1 : 1'b0;

    // judged from the first falling edge after the resets have acted
    #0.5;
    checking = 1'b1;
    repeat (8) @(posedge apb_pclk);

    // release each reset on its own clock
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    gate_checking = 1'b1;
    repeat (20) @(posedge clk);

    fork
      idle_traffic();
      begin
        apb_read(12'h000);
        apb_read(12'h020);
        apb_read(12'h024);
        apb_read(12'h02C);
        apb_read(12'hFF0);
      end
    join
    repeat (40) @(posedge clk);

    gate_checking = 1'b0;
    checking = 1'b0;
    $display("XCHECK %0d samples, %0d unknown control outputs", checked, unknown);
    $display("XCHECK %0d clock gates, %0d samples, %0d unknown", gates, gate_samples, gate_unknown);
    if (gates == 0 || gate_samples == 0 || gate_unknown != 0) begin
      $error("XCHECK FAIL: clock gates");
      $finish;
    end
    if (unknown != 0 || checked == 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
