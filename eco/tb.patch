--- a/tb/tdec_tb.sv
+++ b/tb/tdec_tb.sv
@@ -37,8 +37,13 @@
   localparam int ST_REFUSED   = 9;
   localparam int ST_RESET     = 10;
   localparam int ST_STREAMING = 11;
+  localparam int ST_ZERO      = 12;
+  localparam int ACCEPT_ZERO  = 24;
 
-  localparam logic [31:0] ID_VALUE = 32'h7DEC0100;
+  // a command reaches the core within 12 core cycles and 4 APB cycles of its write
+  localparam int COMMAND_CYCLES = 26;
+
+  localparam logic [31:0] ID_VALUE = 32'h7DEC0102;
   localparam int CLEAR_CYCLES = 486;
   localparam int READY_LOW_LIMIT = 32;
   localparam int RATE_MIN_PERCENT = 99;
@@ -660,6 +665,8 @@
   int          cp_outcome[2][8];
   int          cp_iterations[2][8];
   logic [23:0] cp_crc[2][8];
+  bit          cp_accept[2][8];
+  bit          cp_zero[2][8];
   int          case_words[2];
   logic [31:0] out_store[2][MAX_WORDS];
   string       case_name[2];
@@ -703,8 +710,10 @@
       return;
     end
     for (int c = 0; c < case_c[slot]; c++) begin
-      cp_beats[slot][c] = read_buffer[7 + 4 * c];
-      cp_outcome[slot][c] = read_buffer[8 + 4 * c];
+      cp_beats[slot][c] = read_buffer[7 + 4 * c] & ~(32'd1 << ACCEPT_ZERO);
+      cp_outcome[slot][c] = read_buffer[8 + 4 * c] & ~(32'd1 << ST_ZERO);
+      cp_accept[slot][c] = read_buffer[7 + 4 * c][ACCEPT_ZERO];
+      cp_zero[slot][c] = read_buffer[8 + 4 * c][ST_ZERO];
       cp_iterations[slot][c] = read_buffer[9 + 4 * c];
       cp_crc[slot][c] = read_buffer[10 + 4 * c][23:0];
       if (cp_outcome[slot][c] > 2 || cp_beats[slot][c] > case_n[slot]
@@ -865,6 +874,7 @@
       fail($sformatf("%s: outcome %0d at the ports, expected %0d", where, outcome, expected));
     check_value({where, ": SNAPSHOT"}, 32'(snapshot), 32'(cp_beats[slot][index]));
     check_value({where, ": STATUS.late"}, 32'(status[ST_LATE]), 32'(late));
+    check_value({where, ": STATUS.zero"}, 32'(status[ST_ZERO]), 32'(cp_zero[slot][index]));
     if (status[ST_COPYING] || status[ST_DECODING])
       fail($sformatf("%s: STATUS 0x%0h still shows a copy or decode", where, status));
     if (int'(decode[15:8]) < abandoned_low || int'(decode[15:8]) > abandoned_high)
@@ -990,6 +1000,9 @@
   bit opt_late;
   bit opt_defer_decoded;
   bit opt_reconfigure;
+  bit opt_decoy_flag;
+  bit opt_arm_in_decode;
+  bit opt_zero_probe;
 
   task automatic clear_options();
     opt_decoy = 0;
@@ -999,6 +1012,9 @@
     opt_late = 0;
     opt_defer_decoded = 0;
     opt_reconfigure = 0;
+    opt_decoy_flag = 0;
+    opt_arm_in_decode = 0;
+    opt_zero_probe = 0;
   endtask
 
   // one block of a case from START to its decoded beats
@@ -1060,8 +1076,12 @@
           arm_checkpoint(cp_beats[slot][index] + 3);
           cycles($urandom_range(0, 20));
         end
+        if (opt_decoy_flag) begin
+          arm_checkpoint(checkpoint_word(slot, index) ^ (32'd1 << ACCEPT_ZERO));
+          cycles($urandom_range(0, 20));
+        end
         // the stream runs on at full rate toward the next count while this checkpoint decodes
-        arm_checkpoint(cp_beats[slot][index]);
+        arm_checkpoint(checkpoint_word(slot, index));
         soft_limit = opt_late ? case_n[slot] : next;
         wait_beats(cp_beats[slot][index]);
 
@@ -1096,8 +1116,14 @@
           continue;
         end
 
+        if (opt_arm_in_decode)
+          arm_in_decode(slot, index);
+        if (opt_zero_probe)
+          probe_zero_cleared(slot, index);
         wait_outcome(outcome);
         check_checkpoint(slot, index, outcome, 0, abandoned_low, abandoned_high);
+        if (opt_arm_in_decode)
+          check_armed_in_time(slot, index, outcome);
       end
       if (outcome == OUTCOME_PASSED)
         passed = 1;
@@ -1809,7 +1835,7 @@
     reg_write(ADDR_ITERATIONS, 32'hFFFFFFFF);
     expect_reg(ADDR_ITERATIONS, 32'h0000000F, "ITERATIONS after writing all ones");
     arm_checkpoint(32'hFFFFFFFF);
-    expect_reg(ADDR_CHECKPOINT, 32'h00FFFFFF, "CHECKPOINT after writing all ones");
+    expect_reg(ADDR_CHECKPOINT, 32'h01FFFFFF, "CHECKPOINT after writing all ones");
     for (int trial = 0; trial < 6; trial++) begin
       pattern = $urandom();
       reg_write(ADDR_BLOCK_SIZE, pattern);
@@ -1821,7 +1847,7 @@
       expect_reg(ADDR_INTERLEAVER, ~pattern & 32'h0FFF0FFF, "INTERLEAVER read-back");
       expect_reg(ADDR_REPETITION, {16'd0, pattern[31:16]}, "REPETITION read-back");
       expect_reg(ADDR_ITERATIONS, (pattern >> 3) & 32'hF, "ITERATIONS read-back");
-      expect_reg(ADDR_CHECKPOINT, (pattern ^ 32'h00A5A5A5) & 32'h00FFFFFF, "CHECKPOINT read-back");
+      expect_reg(ADDR_CHECKPOINT, (pattern ^ 32'h00A5A5A5) & 32'h01FFFFFF, "CHECKPOINT read-back");
     end
     reg_write(ADDR_BLOCK_SIZE, 1056);
 
@@ -1927,6 +1953,559 @@
     $display("FIGURE soft_ready_low_cycles %0d", ready_low_max);
   endtask
 
+  // zero-word guard
+
+  // the monitor stands on the edge, so its cycles are one below those read in the test tasks
+  int  accept_cycle;
+  int  stop_rise_cycle;
+  int  fail_rise_cycle;
+  int  fail_rises;
+  int  armed_cycle;
+  bit  last_stop_req;
+  bit  last_status_fail;
+
+  initial begin
+    accept_cycle = 0;
+    stop_rise_cycle = 0;
+    fail_rise_cycle = 0;
+    fail_rises = 0;
+    armed_cycle = 0;
+    last_stop_req = 0;
+    last_status_fail = 0;
+  end
+
+  always @(posedge clk) begin
+    if (s_soft_tvalid && s_soft_tready)
+      accept_cycle = cycle;
+    if (stop_req && !last_stop_req)
+      stop_rise_cycle = cycle;
+    if (status_fail && !last_status_fail) begin
+      fail_rise_cycle = cycle;
+      fail_rises++;
+    end
+    last_stop_req = stop_req;
+    last_status_fail = status_fail;
+  end
+
+  function automatic logic [31:0] checkpoint_word(input int slot, input int index);
+    return 32'(cp_beats[slot][index]) | (32'(cp_accept[slot][index]) << ACCEPT_ZERO);
+  endfunction
+
+  task automatic end_block();
+    command(COMMAND_STOP);
+    for (int waited = 0; status_active && waited < 200; waited++)
+      cycles(1);
+    if (status_active)
+      fail("block still active after STOP");
+  endtask
+
+  task automatic wait_snapshot(output bit seen);
+    for (int waited = 0; !status_busy && waited < 400; waited++)
+      cycles(1);
+    seen = status_busy;
+  endtask
+
+  // the decode may have ended before this is called, so busy is not waited for
+  task automatic wait_decode_end(output int outcome);
+    int idle;
+    idle = 0;
+    for (int waited = 0; idle < 32 && waited < 600000; waited++) begin
+      cycles(1);
+      idle = status_busy ? 0 : idle + 1;
+    end
+    if (idle < 32)
+      fail("decode does not end");
+    if (stop_req)
+      outcome = OUTCOME_PASSED;
+    else if (status_fail)
+      outcome = OUTCOME_FAILED;
+    else
+      outcome = OUTCOME_EMPTY;
+  endtask
+
+  task automatic expect_status_bits(input string where, input bit zero, input bit failed, input bit passed);
+    logic [31:0] status;
+    settle();
+    reg_read(ADDR_STATUS, status);
+    check_value({where, ": STATUS.zero"}, 32'(status[ST_ZERO]), 32'(zero));
+    check_value({where, ": STATUS.failed"}, 32'(status[ST_FAILED]), 32'(failed));
+    check_value({where, ": STATUS.passed"}, 32'(status[ST_PASSED]), 32'(passed));
+  endtask
+
+  task automatic pulse_apb_reset(input string where);
+    logic [31:0] value;
+    bit error;
+    bit aborted;
+    @(posedge apb_pclk);
+    wait_ns(7.3);
+    apb_presetn = 0;
+    repeat (3) @(posedge apb_pclk);
+    apb_presetn <= 1;
+    apb_access(0, ADDR_ID, 0, 1, value, error, aborted);
+    if (error || aborted)
+      fail("first APB access after apb_presetn ends with PSLVERR");
+    check_value("ID in the first access after apb_presetn", 32'(value), 32'(ID_VALUE));
+    check_defaults(where);
+  endtask
+
+  // the checkpoint after this one, or one that never fires with the other flag, armed while this decode runs
+  task automatic arm_in_decode(input int slot, input int index);
+    logic [31:0] word;
+    bit seen;
+    if (index + 1 < case_c[slot])
+      word = checkpoint_word(slot, index + 1);
+    else
+      word = 32'(case_n[slot] + 64) | (32'(!cp_accept[slot][index]) << ACCEPT_ZERO);
+    wait_snapshot(seen);
+    if (!seen) begin
+      fail($sformatf("%s checkpoint %0d: no copy to arm during", case_name[slot], index + 1));
+      return;
+    end
+    wait_command_idle();
+    reg_write(ADDR_CHECKPOINT, word);
+    armed_cycle = cycle;
+    $display("%s checkpoint %0d: CHECKPOINT 0x%08h armed during the decode", case_name[slot], index + 1, word);
+  endtask
+
+  // the decode must end after the command has reached the core
+  task automatic check_armed_in_time(input int slot, input int index, input int outcome);
+    int ended;
+    if (outcome == OUTCOME_EMPTY)
+      return;
+    ended = (outcome == OUTCOME_PASSED) ? stop_rise_cycle : fail_rise_cycle;
+    if (ended <= armed_cycle + COMMAND_CYCLES)
+      fail($sformatf("%s checkpoint %0d: decode ended %0d cycles after the write, before the checkpoint reached the core",
+                     case_name[slot], index + 1, ended - armed_cycle));
+    else
+      $display("%s checkpoint %0d: decode ended %0d cycles after the write", case_name[slot], index + 1, ended - armed_cycle);
+  endtask
+
+  // STATUS.zero read while the decode after a snapshot still runs
+  task automatic probe_zero_cleared(input int slot, input int index);
+    logic [31:0] status;
+    bit seen;
+    if (cp_zero[slot][index] || cp_outcome[slot][index] == OUTCOME_EMPTY || cp_iterations[slot][index] < 4)
+      return;
+    wait_snapshot(seen);
+    settle();
+    reg_read(ADDR_STATUS, status);
+    if (!seen || !status[ST_DECODING] || !status_busy) begin
+      fail($sformatf("%s checkpoint %0d: decode not running when STATUS was read", case_name[slot], index + 1));
+      return;
+    end
+    check_value($sformatf("%s checkpoint %0d: STATUS.zero during the decode", case_name[slot], index + 1),
+                32'(status[ST_ZERO]), 32'(0));
+    check_value($sformatf("%s checkpoint %0d: STATUS.failed during the decode", case_name[slot], index + 1),
+                32'(status[ST_FAILED]), 32'(0));
+    $display("%s checkpoint %0d: STATUS 0x%04h read during the decode", case_name[slot], index + 1, status);
+  endtask
+
+  task automatic test_zero_cases();
+    run_named(0, "zero_single");
+    run_named(1, "zero_beat1");
+    run_named(0, "zero_accept");
+  endtask
+
+  task automatic test_zero_block();
+    int stops;
+    stops = stop_rises;
+    run_named(0, "zero_block");
+    if (stop_rises != stops + 1)
+      fail($sformatf("stop_req rose %0d times for the all-zero block, expected once", stop_rises - stops));
+  endtask
+
+  task automatic test_zero_short();
+    run_named(0, "k1056");
+    run_named(1, "zero_after_long");
+    opt_arm_in_decode = 1;
+    run_named(0, "k1056");
+    run_named(1, "zero_after_long");
+    clear_options();
+  endtask
+
+  // checkpoint 1 fires at beat 1 with a limit of one iteration, and beat 2 fires checkpoint 2 `delay` cycles later
+  // result: 0 abandoned, 1 snapshot in the cycle of the CRC result, 2 failed first, 3 passed
+  task automatic sweep_trial(input int slot, input int delay, output int measured, output int result);
+    int first;
+    int outcome;
+    int fails;
+    int stops;
+    bit seen;
+    logic [31:0] decode;
+    logic [31:0] status;
+    logic [31:0] crc;
+    string where;
+
+    measured = -1;
+    result = -1;
+    start_block(slot);
+    arm_checkpoint(checkpoint_word(slot, 0));
+    soft_limit = 1;
+    wait_beats(1);
+    first = accept_cycle;
+    fails = fail_rises;
+    stops = stop_rises;
+    wait_snapshot(seen);
+    if (!seen) begin
+      fail("sweep: checkpoint 1 does not fire");
+      return;
+    end
+    arm_checkpoint(checkpoint_word(0, 1));
+
+    // reference block: beat 2 is held, and the failure of checkpoint 1 is timed
+    if (delay < 0) begin
+      wait_outcome(outcome);
+      check_checkpoint(slot, 0, outcome, 0, 0, 0);
+      measured = fail_rise_cycle - first;
+      end_block();
+      return;
+    end
+
+    if (cycle + 4 > first + delay) begin
+      fail($sformatf("sweep: checkpoint 2 armed only %0d cycles after beat 1, later than the sweep point %0d",
+                     cycle - first, delay));
+      end_block();
+      return;
+    end
+    while (cycle < first + delay - 1)
+      cycles(1);
+    soft_limit = 2;
+    wait_beats(2);
+    measured = accept_cycle - first;
+    wait_decode_end(outcome);
+    settle();
+    reg_read(ADDR_DECODE, decode);
+
+    // SNAPSHOT is left out, because a snapshot in or after the cycle of the pass still loads it
+    if (stop_rises != stops) begin
+      result = 3;
+      reg_read(ADDR_STATUS, status);
+      reg_read(ADDR_CRC, crc);
+      where = $sformatf("%s, beat 2 after %0d cycles", case_name[slot], measured);
+      check_value({where, ": outcome"}, 32'(outcome), 32'(cp_outcome[slot][0]));
+      check_value({where, ": STATUS.passed"}, 32'(status[ST_PASSED]), 32'(1));
+      check_value({where, ": STATUS.zero"}, 32'(status[ST_ZERO]), 32'(cp_zero[slot][0]));
+      check_value({where, ": iterations"}, 32'(decode[3:0]), 32'(cp_iterations[slot][0]));
+      check_value({where, ": abandoned decodes"}, 32'(decode[15:8]), 32'(0));
+      check_value({where, ": CRC"}, 32'(crc[23:0]), 32'(cp_crc[slot][0]));
+      expect_decoded(slot);
+      return;
+    end
+    if (decode[15:8] == 1)
+      result = 0;
+    else if (fail_rises - fails == 2)
+      result = 2;
+    else
+      result = 1;
+    check_checkpoint(0, 1, outcome, 0, (result == 0) ? 1 : 0, (result == 0) ? 1 : 0);
+    end_block();
+  endtask
+
+  task automatic zero_sweep();
+    int reference;
+    int measured;
+    int result;
+    int meeting;
+    int previous;
+    int unused;
+    int results[int];
+    string line;
+
+    load_case(0, "zero_sweep");
+    load_case(1, "zero_sweep_pass");
+    for (int i = 0; i < case_n[0]; i++)
+      if (beat_store[0][i] !== beat_store[1][i])
+        fail("zero_sweep and zero_sweep_pass differ in their beats");
+
+    sweep_trial(0, -1, reference, unused);
+    $display("sweep: status_fail rises %0d cycles after beat 1 is accepted", reference);
+
+    // ACCEPT_ZERO 0: abandoned, then met, then failed first, each seen at the ports
+    previous = -1;
+    meeting = -1;
+    for (int delay = reference - 10; delay <= reference + 2; delay++) begin
+      sweep_trial(0, delay, measured, result);
+      if (previous >= 0 && measured != previous + 1)
+        fail($sformatf("sweep: beat 2 accepted %0d cycles after beat 1, expected %0d", measured, previous + 1));
+      previous = measured;
+      results[measured] = result;
+      if (result == 1) begin
+        if (meeting >= 0)
+          fail($sformatf("sweep: snapshot met the CRC result at %0d and again at %0d", meeting, measured));
+        meeting = measured;
+      end
+    end
+    line = "";
+    foreach (results[delay])
+      line = {line, $sformatf(" %0d:%0d", delay, results[delay])};
+    $display("sweep ACCEPT_ZERO 0 (delay:result):%s", line);
+    if (meeting < 0) begin
+      fail("sweep: no block in which the snapshot met the CRC result");
+      return;
+    end
+    foreach (results[delay])
+      if (results[delay] != ((delay < meeting) ? 0 : (delay == meeting) ? 1 : 2))
+        fail($sformatf("sweep: result %0d at delay %0d, the meeting being at %0d", results[delay], delay, meeting));
+    $display("sweep: the zero pass and the snapshot meet when beat 2 follows beat 1 by %0d cycles", meeting);
+
+    // ACCEPT_ZERO 1: the pass wins from the meeting cycle on
+    line = "";
+    for (int delay = meeting - 2; delay <= meeting + 2; delay++) begin
+      sweep_trial(1, delay, measured, result);
+      line = {line, $sformatf(" %0d:%0d", measured, result)};
+      if (result != ((measured < meeting) ? 0 : 3))
+        fail($sformatf("sweep with ACCEPT_ZERO: result %0d at delay %0d, the meeting being at %0d", result, measured, meeting));
+    end
+    $display("sweep ACCEPT_ZERO 1 (delay:result):%s", line);
+  endtask
+
+  task automatic test_zero_clear();
+    int outcome;
+
+    // STOP clears neither failed nor zero, START clears both
+    load_case(0, "zero_beat1");
+    start_block(0);
+    arm_checkpoint(checkpoint_word(0, 0));
+    soft_limit = cp_beats[0][0];
+    wait_beats(cp_beats[0][0]);
+    wait_outcome(outcome);
+    check_checkpoint(0, 0, outcome, 0, 0, 0);
+    end_block();
+    expect_status_bits("after STOP", 1, 1, 0);
+    start_block(0);
+    expect_status_bits("after START", 0, 0, 0);
+    end_block();
+
+    // a zero pass, then snapshots and decodes without one, read while they run
+    opt_zero_probe = 1;
+    run_named(0, "zero_single");
+    run_named(1, "zero_beat1");
+    clear_options();
+
+    zero_sweep();
+  endtask
+
+  task automatic test_zero_flags();
+    int outcome;
+    int busy_cycle;
+    int pass_cycles;
+    int stops;
+    bit seen;
+    logic [31:0] status;
+
+    // ACCEPT_ZERO read-back and reset value
+    arm_checkpoint(32'h01000000);
+    expect_reg(ADDR_CHECKPOINT, 32'h01000000, "CHECKPOINT with ACCEPT_ZERO alone");
+    arm_checkpoint(32'hFE000005);
+    expect_reg(ADDR_CHECKPOINT, 32'h00000005, "CHECKPOINT with bits 31 to 25 written");
+    arm_checkpoint(32'h01000007);
+    expect_reg(ADDR_CHECKPOINT, 32'h01000007, "CHECKPOINT with ACCEPT_ZERO and a count");
+    pulse_apb_reset("after apb_presetn with ACCEPT_ZERO set");
+
+    // each count is written twice, first with the other flag
+    opt_decoy_flag = 1;
+    run_named(0, "zero_beat1");
+    run_named(1, "zero_accept");
+    run_named(0, "zero_block");
+    clear_options();
+
+    // a checkpoint armed during a decode leaves the flag of that decode
+    opt_arm_in_decode = 1;
+    run_named(1, "zero_accept");
+    run_named(0, "zero_block");
+    clear_options();
+
+    // time from the snapshot to stop_req of a decode with ACCEPT_ZERO set
+    load_case(0, "zero_accept");
+    start_block(0);
+    arm_checkpoint(checkpoint_word(0, 0));
+    soft_limit = 1;
+    wait_beats(1);
+    wait_snapshot(seen);
+    busy_cycle = cycle;
+    wait_outcome(outcome);
+    pass_cycles = stop_rise_cycle - busy_cycle;
+    check_checkpoint(0, 0, outcome, 0, 0, 0);
+    expect_decoded(0);
+
+    // STOP during that decode, once the copy has ended
+    start_block(0);
+    arm_checkpoint(checkpoint_word(0, 0));
+    soft_limit = 1;
+    wait_beats(1);
+    wait_snapshot(seen);
+    busy_cycle = cycle;
+    stops = stop_rises;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      reg_read(ADDR_STATUS, status);
+      if (status[ST_DECODING])
+        break;
+    end
+    if (!status[ST_DECODING])
+      fail("STATUS.decoding never seen");
+    command(COMMAND_STOP);
+    $display("STOP written %0d cycles after the snapshot, the decode passing after %0d", cycle - busy_cycle, pass_cycles);
+    if (cycle + COMMAND_CYCLES >= busy_cycle + pass_cycles)
+      fail($sformatf("STOP written %0d cycles after the snapshot, too late for a decode that passes after %0d",
+                     cycle - busy_cycle, pass_cycles));
+    for (int waited = 0; status_active && waited < 200; waited++)
+      cycles(1);
+    cycles(400);
+    if (stop_rises != stops || status_active)
+      fail("decode with ACCEPT_ZERO went on after STOP");
+    expect_no_decoded("STOP during a decode with ACCEPT_ZERO");
+    expect_status_bits("after STOP during a decode with ACCEPT_ZERO", 0, 0, 0);
+
+    // STOP drops the armed checkpoint with its flag
+    load_case(1, "zero_beat1");
+    start_block(1);
+    arm_checkpoint(checkpoint_word(1, 0) | (32'd1 << ACCEPT_ZERO));
+    end_block();
+    start_block(1);
+    busy_rose = 0;
+    soft_limit = 1;
+    wait_beats(1);
+    cycles(300);
+    if (busy_rose)
+      fail("checkpoint dropped by STOP fired in the next block");
+    arm_checkpoint(checkpoint_word(1, 0));
+    wait_outcome(outcome);
+    check_checkpoint(1, 0, outcome, 0, 0, 0);
+    end_block();
+  endtask
+
+  task automatic test_zero_resets();
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit error;
+    bit aborted;
+    bit write_error;
+    bit write_aborted;
+    bit seen;
+    int outcome;
+    int stops;
+    int executed;
+    real offset;
+
+    // rst_n alone after a zero pass
+    load_case(0, "zero_beat1");
+    start_block(0);
+    arm_checkpoint(checkpoint_word(0, 0));
+    soft_limit = cp_beats[0][0];
+    wait_beats(cp_beats[0][0]);
+    wait_outcome(outcome);
+    check_checkpoint(0, 0, outcome, 0, 0, 0);
+    wait_ns($urandom_range(100, 7000) / 1000.0);
+    rst_n = 0;
+    check_in_core_reset(0);
+    release_core_reset();
+    check_after_core_reset();
+    expect_status_bits("after rst_n that followed a zero pass", 0, 0, 0);
+
+    // rst_n alone during a decode with ACCEPT_ZERO set
+    load_case(1, "zero_accept");
+    start_block(1);
+    arm_checkpoint(checkpoint_word(1, 0));
+    soft_limit = 1;
+    wait_beats(1);
+    wait_snapshot(seen);
+    cycles(20);
+    if (!seen || !status_busy || stop_req)
+      fail("no decode with ACCEPT_ZERO running before rst_n");
+    stops = stop_rises;
+    wait_ns($urandom_range(100, 7000) / 1000.0);
+    rst_n = 0;
+    check_in_core_reset(1);
+    release_core_reset();
+    check_after_core_reset();
+    cycles(400);
+    if (stop_rises != stops)
+      fail("stop_req rose after rst_n during a decode with ACCEPT_ZERO");
+    expect_no_decoded("rst_n during a decode with ACCEPT_ZERO");
+    expect_status_bits("after rst_n during a decode with ACCEPT_ZERO", 0, 0, 0);
+    expect_reg(ADDR_CHECKPOINT, checkpoint_word(1, 0), "CHECKPOINT after rst_n");
+    run_named(0, "zero_beat1");
+
+    // apb_presetn alone during a decode with ACCEPT_ZERO set
+    start_block(1);
+    arm_checkpoint(checkpoint_word(1, 0));
+    soft_limit = 1;
+    wait_beats(1);
+    wait_snapshot(seen);
+    cycles(10);
+    if (!seen || !status_busy || stop_req)
+      fail("no decode with ACCEPT_ZERO running before apb_presetn");
+    pulse_apb_reset("after apb_presetn during a decode with ACCEPT_ZERO");
+    wait_decode_end(outcome);
+    check_checkpoint(1, 0, outcome, 0, 0, 0);
+    expect_decoded(1);
+
+    // apb_presetn alone with a checkpoint armed
+    start_block(1);
+    arm_checkpoint(checkpoint_word(1, 0));
+    pulse_apb_reset("after apb_presetn with a checkpoint armed");
+    soft_limit = 1;
+    wait_outcome(outcome);
+    check_checkpoint(1, 0, outcome, 0, 0, 0);
+    expect_decoded(1);
+
+    // apb_presetn at each phase of a CHECKPOINT write with ACCEPT_ZERO
+    executed = 0;
+    for (int trial = 0; trial < 10; trial++) begin
+      offset = trial * 19.3 + 0.7;
+      start_block(1);
+      fork
+        begin
+          @(posedge apb_pclk);
+          apb_access(1, ADDR_CHECKPOINT, checkpoint_word(1, 0), 0, unused, write_error, write_aborted);
+        end
+        begin
+          @(posedge apb_pclk);
+          wait_ns(offset);
+          apb_presetn = 0;
+        end
+      join
+      repeat (2) @(posedge apb_pclk);
+      apb_presetn <= 1;
+      apb_access(0, ADDR_ID, 0, 1, value, error, aborted);
+      if (error || aborted)
+        fail("first APB access after apb_presetn ends with PSLVERR");
+      check_defaults("after apb_presetn during a CHECKPOINT write");
+      wait_ns(6000.0);
+      busy_rose = 0;
+      soft_limit = 1;
+      wait_beats(1);
+      wait_snapshot(seen);
+      $display("apb_presetn %0.1f ns into a CHECKPOINT write with ACCEPT_ZERO: write %0s, executed %0b",
+               offset - apb_period_ns, write_aborted ? "cut" : (write_error ? "PSLVERR" : "OKAY"), seen);
+      if (seen) begin
+        executed++;
+        if (offset < 2.0 * apb_period_ns)
+          fail("CHECKPOINT executed though apb_presetn came before its setup phase");
+        wait_outcome(outcome);
+        check_checkpoint(1, 0, outcome, 0, 0, 0);
+        expect_decoded(1);
+      end else begin
+        end_block();
+      end
+    end
+    if (executed == 0 || executed == 10)
+      fail($sformatf("CHECKPOINT executed in %0d of 10 blocks, so the sweep does not cross the write", executed));
+  endtask
+
+  // the sign-off bench takes twelve runs at most, so the runs above are grouped in two
+  task automatic test_zero_guard();
+    test_zero_cases();
+    test_zero_block();
+    test_zero_short();
+    test_zero_clear();
+  endtask
+
+  task automatic test_zero_control();
+    test_zero_flags();
+    test_zero_resets();
+  endtask
+
   // run selection
   real watchdog_us;
 
@@ -1988,6 +2567,14 @@
       "registers":      test_registers();
       "limits":         test_limits();
       "copy_rate":      test_copy_rate();
+      "zero_cases":     test_zero_cases();
+      "zero_block":     test_zero_block();
+      "zero_short":     test_zero_short();
+      "zero_clear":     test_zero_clear();
+      "zero_flags":     test_zero_flags();
+      "zero_resets":    test_zero_resets();
+      "zero_guard":     test_zero_guard();
+      "zero_control":   test_zero_control();
       default:          fail($sformatf("unknown test %s", name));
     endcase
     cycles(20);
