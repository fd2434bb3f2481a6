module tdec_combine_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         clear_start,
  output logic         clear_done,

  input  logic [1:0]   combiner_en,
  input  logic [1:0]   combiner_we,
  input  logic [17:0]  combiner_addr,
  input  logic [127:0] combiner_din,

  input  logic [1:0]   loader_en,
  input  logic [17:0]  loader_addr,
  output logic [1:0]   loader_grant,

  output logic [127:0] rdata
);

  localparam logic [8:0] LAST_ADDRESS = 9'd485;

  logic       clear_busy;
  logic [8:0] clear_addr;

  logic [1:0]       mem_en;
  logic [1:0]       mem_we;
  logic [1:0][8:0]  mem_addr;
  logic [1:0][63:0] mem_din;
  logic [1:0][63:0] mem_q;

  // clear sequence, both macros in parallel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_start) begin
        clear_busy <= 1'b1;
      end else if (clear_busy) begin
        if (clear_addr == LAST_ADDRESS) begin
          clear_busy <= 1'b0;
          clear_done <= 1'b1;
        end
      end
    end
  end

  tdec_gated_register #(.WIDTH(9)) reg_clear_addr (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (clear_start | clear_busy),
    .d       (clear_start ? 9'd0 : clear_addr + 9'd1),
    .q       (clear_addr)
  );

  // the combiner always wins; the loader takes a macro the combiner leaves idle
  assign loader_grant = loader_en & ~combiner_en & {2{~clear_busy}};

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic take_combiner;
    logic take_loader;
    logic request;
    logic write;

    assign take_combiner = combiner_en[m] & ~clear_busy;
    assign take_loader = loader_grant[m];
    assign request   = clear_busy | take_combiner | take_loader;
    assign write     = clear_busy | (take_combiner & combiner_we[m]);

    // macro inputs come straight from these registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_en[m] <= 1'b0;
        mem_we[m] <= 1'b0;
      end else begin
        mem_en[m] <= request;
        mem_we[m] <= write;
      end
    end

    tdec_gated_register #(.WIDTH(9)) reg_mem_addr (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (request),
      .d       (clear_busy ? clear_addr : take_combiner ? combiner_addr[9*m +: 9] : loader_addr[9*m +: 9]),
      .q       (mem_addr[m])
    );

    tdec_gated_register #(.WIDTH(64)) reg_mem_din (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write),
      .d       (clear_busy ? 64'd0 : combiner_din[64*m +: 64]),
      .q       (mem_din[m])
    );

    // read data is captured at the macro pins without logic in front
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rdata[64*m +: 64] <= '0;
      end else begin
        rdata[64*m +: 64] <= mem_q[m];
      end
    end
  end

  tdec_sram_sp512x64 u_cbuf_even (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (mem_en[0]),
    .we        (mem_we[0]),
    .addr      (mem_addr[0]),
    .din       (mem_din[0]),
    .q         (mem_q[0])
  );

  tdec_sram_sp512x64 u_cbuf_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (mem_en[1]),
    .we        (mem_we[1]),
    .addr      (mem_addr[1]),
    .din       (mem_din[1]),
    .q         (mem_q[1])
  );

endmodule
