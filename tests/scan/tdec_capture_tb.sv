module tdec_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 16;
  localparam int SHOWN = 3;

  logic        clk;
  logic        rst_n;
  logic        axi_aresetn;
  logic        apb_presetn;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // functional inputs held low, so that the capture sees known data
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

  tdec_capture_map map ();

  int longest;
  int rounds;
  bit deposit;

  logic enable [];
  logic d_before [];
  logic q_before [];
  logic q_after [];

  int checked [2];
  int wrong [2];
  int distinct [2];
  bit seen [2][];
  int shown [2];
  int reported;

  task automatic pulse();
    clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    #(PERIOD / 2);
  endtask

  // A bit is 1 with a chance of 1/2, 1/4, 1/8 or 1/16 by round, because with even odds nearly every
  // enable, an OR of busy flags, comes out 1.
  function automatic logic random_bit(input int round);
    return ($urandom % (2 << (round % 4))) == 0;
  endfunction

  // every flop takes random data: through the chains, or where the netlist has no scan by forcing
  // D with every gate open (scan_en drives their SCE)
  task automatic load_flops(input int round);
    if (deposit) begin
      foreach (map.pattern[index])
        map.pattern[index] = random_bit(round);
      map.force_data();
      #(PERIOD / 2);
      pulse();
      map.release_data();
    end else begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = random_bit(round);
        #(PERIOD / 2);
        pulse();
      end
    end
  endtask

  // a gate whose enable or a parent's enable is unknown, or that sits below a closed gate, is left out
  function automatic bit clock_arrives(input int gate);
    for (int above = map.gate_parent[gate]; above >= 0; above = map.gate_parent[above])
      if (enable[above] !== 1'b1)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge(input int round);
    int round_checked [2];
    int round_wrong [2];
    int unknown_flops;
    int first [];
    int count [];
    first = new[map.GATES];
    count = new[map.GATES];
    foreach (first[gate]) begin
      first[gate] = -1;
      count[gate] = 0;
    end
    foreach (map.flop_gate[flop]) begin
      if (first[map.flop_gate[flop]] < 0)
        first[map.flop_gate[flop]] = flop;
      count[map.flop_gate[flop]]++;
      if ($isunknown(q_before[flop]))
        unknown_flops++;
    end

    for (int gate = 0; gate < map.GATES; gate++) begin
      int kind;
      int differing;
      int bad;
      int bad_flop;
      if ($isunknown(enable[gate]) || !clock_arrives(gate) || first[gate] < 0)
        continue;
      kind = int'(enable[gate]);
      differing = 0;
      bad = 0;
      bad_flop = -1;
      // flops of one gate are listed together
      for (int flop = first[gate]; flop < first[gate] + count[gate]; flop++) begin
        if ($isunknown(q_before[flop]))
          continue;
        if (!$isunknown(d_before[flop]) && d_before[flop] != q_before[flop])
          differing++;
        if ((kind == 0 && q_after[flop] !== q_before[flop]) ||
            (kind == 1 && !$isunknown(d_before[flop]) && q_after[flop] !== d_before[flop])) begin
          bad++;
          if (bad_flop < 0)
            bad_flop = flop;
        end
      end
      // a gate is judged only where loading and holding differ in at least one flop
      if (differing == 0)
        continue;
      round_checked[kind]++;
      if (!seen[kind][gate]) begin
        seen[kind][gate] = 1'b1;
        distinct[kind]++;
      end
      if (bad != 0) begin
        round_wrong[kind]++;
        reported++;
        if (reported <= 10)
          $display("CAPTURE wrong: %s with GATE %0d, %0d of %0d flops %s, such as %s (D %b, Q %b before, %b after)",
                   map.gate_name[gate], kind, bad, count[gate], kind ? "not loaded" : "not held",
                   map.flop_name[bad_flop], d_before[bad_flop], q_before[bad_flop], q_after[bad_flop]);
      end else if (shown[kind] < SHOWN) begin
        shown[kind]++;
        $display("CAPTURE round %0d: %s with GATE %0d %s its %0d flops (%0d with D unlike Q)", round,
                 map.gate_name[gate], kind, kind ? "loaded" : "held", count[gate], differing);
      end
    end

    $display("CAPTURE round %0d: GATE 0 at %0d gates, %0d wrong; GATE 1 at %0d gates, %0d wrong; %0d flops unknown after loading",
             round, round_checked[0], round_wrong[0], round_checked[1], round_wrong[1], unknown_flops);
    for (int kind = 0; kind < 2; kind++) begin
      checked[kind] += round_checked[kind];
      wrong[kind] += round_wrong[kind];
    end
  endtask

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);

    deposit = $test$plusargs("deposit");
    longest = 0;
    if (!deposit) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
          $error("CAPTURE FAIL: no length for chain %0d", chain);
          $finish;
        end
        if (length > longest)
          longest = length;
      end
    end else if (map.DEPOSITS == 0) begin
      $error("CAPTURE FAIL: +deposit with a map that forces no flop");
      $finish;
    end
    rounds = 8;
    void'($value$plusargs("rounds=%d", rounds));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    enable = new[map.GATES];
    d_before = new[map.FLOPS];
    q_before = new[map.FLOPS];
    q_after = new[map.FLOPS];
    for (int kind = 0; kind < 2; kind++)
      seen[kind] = new[map.GATES];
    $display("CAPTURE %0d clock gates, %0d flops behind them, %0d rounds of %s", map.GATES, map.FLOPS, rounds,
             deposit ? "forced data" : $sformatf("%0d shift cycles", longest));

    // test mode with the resets off at the ports, which test mode takes directly
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    apb_presetn = 1'b1;
    held = 1'b0;
    scan_in = '0;

    for (int round = 0; round < rounds; round++) begin
      load_flops(round);

      // scan_en falls in the low phase, while the gates' latches are open
      #(PERIOD / 4);
      scan_en = 1'b0;
      #(PERIOD / 4 - 1.0);
      foreach (enable[gate])
        enable[gate] = map.enable[gate];
      foreach (d_before[flop]) begin
        d_before[flop] = map.d[flop];
        q_before[flop] = map.q[flop];
      end
      #1.0;
      clk = 1'b1;
      #(PERIOD / 4);
      foreach (q_after[flop])
        q_after[flop] = map.q[flop];
      #(PERIOD / 4);
      clk = 1'b0;
      #(PERIOD / 4);
      scan_en = 1'b1;
      #(PERIOD / 4);
      judge(round);
    end

    $display("CAPTURE GATE 0: %0d gate captures (%0d gates), %0d wrong; GATE 1: %0d gate captures (%0d gates), %0d wrong",
             checked[0], distinct[0], wrong[0], checked[1], distinct[1], wrong[1]);
    if (checked[0] == 0 || checked[1] == 0 || wrong[0] != 0 || wrong[1] != 0)
      $error("CAPTURE FAIL");
    else
      $display("CAPTURE PASS");
    $finish;
  end

  initial begin
    #10ms;
    $error("CAPTURE FAIL: watchdog");
    $finish;
  end

endmodule
