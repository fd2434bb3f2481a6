module tdec_axi_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  s_awid,
  input  logic [31:0] s_awaddr,
  input  logic [7:0]  s_awlen,
  input  logic [2:0]  s_awsize,
  input  logic [1:0]  s_awburst,
  input  logic        s_awlock,
  input  logic [3:0]  s_awcache,
  input  logic [2:0]  s_awprot,
  input  logic [3:0]  s_awqos,
  input  logic        s_awvalid,
  output logic        s_awready,
  input  logic [63:0] s_wdata,
  input  logic [7:0]  s_wstrb,
  input  logic        s_wlast,
  input  logic        s_wvalid,
  output logic        s_wready,
  output logic [3:0]  s_bid,
  output logic [1:0]  s_bresp,
  output logic        s_bvalid,
  input  logic        s_bready,
  input  logic [3:0]  s_arid,
  input  logic [31:0] s_araddr,
  input  logic [7:0]  s_arlen,
  input  logic [2:0]  s_arsize,
  input  logic [1:0]  s_arburst,
  input  logic        s_arlock,
  input  logic [3:0]  s_arcache,
  input  logic [2:0]  s_arprot,
  input  logic [3:0]  s_arqos,
  input  logic        s_arvalid,
  output logic        s_arready,
  output logic [3:0]  s_rid,
  output logic [63:0] s_rdata,
  output logic [1:0]  s_rresp,
  output logic        s_rlast,
  output logic        s_rvalid,
  input  logic        s_rready,

  output logic [3:0]  m_awid,
  output logic [31:0] m_awaddr,
  output logic [7:0]  m_awlen,
  output logic [2:0]  m_awsize,
  output logic [1:0]  m_awburst,
  output logic        m_awlock,
  output logic [3:0]  m_awcache,
  output logic [2:0]  m_awprot,
  output logic [3:0]  m_awqos,
  output logic        m_awvalid,
  input  logic        m_awready,
  output logic [63:0] m_wdata,
  output logic [7:0]  m_wstrb,
  output logic        m_wlast,
  output logic        m_wvalid,
  input  logic        m_wready,
  input  logic [3:0]  m_bid,
  input  logic [1:0]  m_bresp,
  input  logic        m_bvalid,
  output logic        m_bready,
  output logic [3:0]  m_arid,
  output logic [31:0] m_araddr,
  output logic [7:0]  m_arlen,
  output logic [2:0]  m_arsize,
  output logic [1:0]  m_arburst,
  output logic        m_arlock,
  output logic [3:0]  m_arcache,
  output logic [2:0]  m_arprot,
  output logic [3:0]  m_arqos,
  output logic        m_arvalid,
  input  logic        m_arready,
  input  logic [3:0]  m_rid,
  input  logic [63:0] m_rdata,
  input  logic [1:0]  m_rresp,
  input  logic        m_rlast,
  input  logic        m_rvalid,
  output logic        m_rready
);

  // channels in packing order: aw, w, b, ar, r
  localparam int CHANNELS = 5;
  localparam int WIDTH [CHANNELS] = '{61, 73, 6, 61, 71};
  localparam int OFFSET [CHANNELS] = '{0, 61, 134, 140, 201};
  localparam int TOTAL = 272;

  logic [CHANNELS-1:0] in_valid;
  logic [CHANNELS-1:0] in_ready;
  logic [CHANNELS-1:0] out_valid;
  logic [CHANNELS-1:0] out_ready;
  logic [TOTAL-1:0]    in_payload;
  logic [TOTAL-1:0]    out_payload;

  // west to east: aw, w, ar
  assign in_valid[0] = s_awvalid;
  assign in_valid[1] = s_wvalid;
  assign in_valid[3] = s_arvalid;
  assign out_ready[0] = m_awready;
  assign out_ready[1] = m_wready;
  assign out_ready[3] = m_arready;
  assign s_awready = in_ready[0];
  assign s_wready = in_ready[1];
  assign s_arready = in_ready[3];
  assign m_awvalid = out_valid[0];
  assign m_wvalid = out_valid[1];
  assign m_arvalid = out_valid[3];

  // east to west: b, r
  assign in_valid[2] = m_bvalid;
  assign in_valid[4] = m_rvalid;
  assign out_ready[2] = s_bready;
  assign out_ready[4] = s_rready;
  assign m_bready = in_ready[2];
  assign m_rready = in_ready[4];
  assign s_bvalid = out_valid[2];
  assign s_rvalid = out_valid[4];

  assign in_payload[60:0] = {s_awid, s_awaddr, s_awlen, s_awsize, s_awburst, s_awlock, s_awcache, s_awprot, s_awqos};
  assign in_payload[133:61] = {s_wdata, s_wstrb, s_wlast};
  assign in_payload[139:134] = {m_bid, m_bresp};
  assign in_payload[200:140] = {s_arid, s_araddr, s_arlen, s_arsize, s_arburst, s_arlock, s_arcache, s_arprot, s_arqos};
  assign in_payload[271:201] = {m_rid, m_rdata, m_rresp, m_rlast};

  assign {m_awid, m_awaddr, m_awlen, m_awsize, m_awburst, m_awlock, m_awcache, m_awprot, m_awqos} = out_payload[60:0];
  assign {m_wdata, m_wstrb, m_wlast} = out_payload[133:61];
  assign {s_bid, s_bresp} = out_payload[139:134];
  assign {m_arid, m_araddr, m_arlen, m_arsize, m_arburst, m_arlock, m_arcache, m_arprot, m_arqos} = out_payload[200:140];
  assign {s_rid, s_rdata, s_rresp, s_rlast} = out_payload[271:201];

  // one output register and one skid register per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam int LSB = OFFSET[c];
    localparam int BITS = WIDTH[c];

    logic [BITS-1:0] in_data;
    logic [BITS-1:0] out_data;
    logic            out_full;
    logic [BITS-1:0] skid_data;
    logic            skid_full;
    logic            ready;
    logic            accept;
    logic            advance;
    logic            skid_full_next;
    logic            out_load;
    logic            skid_load;

    assign in_data = in_payload[LSB +: BITS];
    assign accept = in_valid[c] & ready;
    assign advance = !out_full | out_ready[c];
    assign skid_full_next = !advance & (skid_full | accept);
    assign out_load = advance & (skid_full | accept);
    assign skid_load = !advance & accept;

    tdec_gated_register #(
      .WIDTH       (BITS),
      .RESET       (1'b1),
      .RESET_VALUE ('0)
    ) reg_out_data (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (out_load),
      .d       (skid_full ? skid_data : in_data),
      .q       (out_data)
    );

    tdec_gated_register #(
      .WIDTH       (BITS),
      .RESET       (1'b1),
      .RESET_VALUE ('0)
    ) reg_skid_data (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (skid_load),
      .d       (in_data),
      .q       (skid_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_full <= 1'b0;
        skid_full <= 1'b0;
        ready <= 1'b0;
      end else begin
        if (advance) begin
          out_full <= skid_full | accept;
        end
        skid_full <= skid_full_next;
        ready <= !skid_full_next;
      end
    end

    assign in_ready[c] = ready;
    assign out_valid[c] = out_full;
    assign out_payload[LSB +: BITS] = out_data;
  end

endmodule
