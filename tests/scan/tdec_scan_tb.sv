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

  // functional inputs are left open: in shift every scan flop takes its scan input
  tdec dut (
    .clk         (clk),
    .apb_pclk    (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .apb_presetn (apb_presetn),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int lengths [CHAINS];
  int longest;
  int half;

  // 0011 repeated for the first half of the run and its inverse after, one phase per chain
  function automatic bit pattern(input int chain, input int cycle);
    bit value;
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

    // shift mode, resets off at the ports, which test mode takes directly
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    apb_presetn = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern(chain, 0);
    #(PERIOD / 2);

    // chain position k holds the bit shifted in k - 1 edges earlier
    for (int cycle = 0; cycle < 2 * half; cycle++) begin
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
