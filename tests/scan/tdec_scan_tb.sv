module tdec_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 16;

  logic        clk;
  logic        rst_n;
  logic        axi_aresetn;
  logic        apb_presetn;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // In shift every scan flop takes its scan input, so the functional inputs are left open (held
  // at z) in the flush. While activity is recorded they are held low, as a tester holds them.
  logic        held;

  tdec dut (
    .clk           (clk),
    .apb_pclk      (clk),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .apb_presetn   (apb_presetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_soft_tvalid (held),
    .s_soft_tdata  ({32{held}}),
    .m_dec_tready  (held),
    .apb_psel      (held),
    .apb_penable   (held),
    .apb_pwrite    (held),
    .apb_paddr     ({12{held}}),
    .apb_pwdata    ({32{held}}),
    .apb_pstrb     ({4{held}}),
    .apb_pprot     ({3{held}}),
    .s_axi_awid    ({4{held}}),
    .s_axi_awaddr  ({32{held}}),
    .s_axi_awlen   ({8{held}}),
    .s_axi_awsize  ({3{held}}),
    .s_axi_awburst ({2{held}}),
    .s_axi_awlock  (held),
    .s_axi_awcache ({4{held}}),
    .s_axi_awprot  ({3{held}}),
    .s_axi_awqos   ({4{held}}),
    .s_axi_awvalid (held),
    .s_axi_wdata   ({64{held}}),
    .s_axi_wstrb   ({8{held}}),
    .s_axi_wlast   (held),
    .s_axi_wvalid  (held),
    .s_axi_bready  (held),
    .s_axi_arid    ({4{held}}),
    .s_axi_araddr  ({32{held}}),
    .s_axi_arlen   ({8{held}}),
    .s_axi_arsize  ({3{held}}),
    .s_axi_arburst ({2{held}}),
    .s_axi_arlock  (held),
    .s_axi_arcache ({4{held}}),
    .s_axi_arprot  ({3{held}}),
    .s_axi_arqos   ({4{held}}),
    .s_axi_arvalid (held),
    .s_axi_rready  (held),
    .m_axi_awready (held),
    .m_axi_wready  (held),
    .m_axi_bid     ({4{held}}),
    .m_axi_bresp   ({2{held}}),
    .m_axi_bvalid  (held),
    .m_axi_arready (held),
    .m_axi_rid     ({4{held}}),
    .m_axi_rdata   ({64{held}}),
    .m_axi_rresp   ({2{held}}),
    .m_axi_rlast   (held),
    .m_axi_rvalid  (held)
  );

  int lengths [CHAINS];
  int longest;
  int half;
  int window;
  int cycles;
  bit random_bits [CHAINS][];

  // 0011 repeated for the first half of the run and its inverse after, one phase per chain; with
  // +window=N, random bits instead, filling the chains and then shifting for N cycles more
  function automatic bit pattern(input int chain, input int cycle);
    bit value;
    if (window > 0)
      return random_bits[chain][cycle];
    value = ((cycle + chain) >> 1) & 1;
    return (cycle < half) ? value : !value;
  endfunction

  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    int total_wrong;

    $timeformat(-9, 1, " ns", 0);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $error("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    half = longest + 8;

    // random shift for the activity of steady shifting, which starts once every chain is full
    window = 0;
    void'($value$plusargs("window=%d", window));
    cycles = (window > 0) ? half + window : 2 * half;
    if (window > 0) begin
      int seed;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      process::self().srandom(seed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        random_bits[chain] = new[cycles + 1];
        foreach (random_bits[chain][cycle])
          random_bits[chain][cycle] = 1'($urandom);
      end
      $display("SCAN window of %0d cycles from %0.1f ns to %0.1f ns", window, PERIOD * half + PERIOD / 4,
               PERIOD * cycles + PERIOD / 2);
    end

    // shift mode, resets off at the ports, which test mode takes directly
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    apb_presetn = 1'b1;
    held = (window > 0) ? 1'b0 : 1'bz;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern(chain, 0);
    #(PERIOD / 2);

    // chain position k holds the bit shifted in k - 1 edges earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle + 1);
        if (cycle >= lengths[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern(chain, cycle - lengths[chain] + 1)) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("SCAN chain %0d: scan_out is %b after edge %0d, expected %b (at %t)", chain, scan_out[chain],
                       cycle + 1, pattern(chain, cycle - lengths[chain] + 1), $realtime);
          end
        end
      end
      #(PERIOD / 4);
      clk = 1'b0;
      #(PERIOD / 2);
    end

    total_wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, lengths[chain], checked[chain], wrong[chain]);
      total_wrong += wrong[chain];
      if (checked[chain] < lengths[chain])
        total_wrong++;
    end
    if (total_wrong != 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
