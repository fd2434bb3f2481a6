module tdec_combiner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s_soft_tvalid,
  output logic         s_soft_tready,
  input  logic [31:0]  s_soft_tdata,

  input  logic         blk_start,
  input  logic         blk_stop,
  input  logic [6:0]   cfg_r,
  input  logic [4:0]   cfg_nd,
  input  logic [11:0]  cfg_kpi,
  input  logic [12:0]  cfg_ncb,
  input  logic [7:0]   cfg_k0,
  input  logic [15:0]  cfg_e,
  input  logic         ckpt_arm,
  input  logic [23:0]  ckpt_beats,

  output logic         active,
  output logic         clearing,
  output logic         busy,
  output logic [23:0]  beat_count,
  output logic [23:0]  discard_count,
  output logic         snapshot,
  output logic [23:0]  snapshot_beats,
  output logic         snapshot_late,

  output logic         clear_start,
  input  logic         clear_done,
  output logic [1:0]   buffer_en,
  output logic [1:0]   buffer_we,
  output logic [17:0]  buffer_addr,
  output logic [127:0] buffer_din,
  input  logic [127:0] buffer_rdata,

  input  logic         copy_busy,
  input  logic         all_copied,
  output logic         snapshot_written,
  output logic [1:0]   check_valid,
  output logic [17:0]  check_group,
  input  logic [1:0]   check_copied
);

  localparam int DEPTH = 4;
  localparam int SLOTS = 4;

  assign clear_start = blk_start;
  assign busy = clearing | active;

  // input stage
  logic [DEPTH-1:0][23:0] fifo_data;
  logic [1:0]             fifo_rd;
  logic [1:0]             fifo_wr;
  logic [2:0]             fifo_count;
  logic                   accept;
  logic                   push;
  logic                   pop;
  logic [2:0]             count_kept;

  assign accept = s_soft_tvalid & s_soft_tready;
  assign push   = accept & active;
  assign count_kept = fifo_count - {2'b00, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_soft_tready <= 1'b0;
    end else if (blk_start) begin
      s_soft_tready <= 1'b0;
    end else if (blk_stop) begin
      s_soft_tready <= 1'b1;
    end else if (clearing) begin
      s_soft_tready <= clear_done;
    end else if (active) begin
      // a beat arriving now still needs its place next cycle
      s_soft_tready <= push ? (count_kept < 3'(DEPTH - 1)) : (count_kept < 3'(DEPTH));
    end else begin
      s_soft_tready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_rd    <= '0;
      fifo_wr    <= '0;
      fifo_count <= '0;
    end else if (blk_stop || blk_start) begin
      fifo_rd    <= '0;
      fifo_wr    <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_wr <= fifo_wr + 2'd1;
      end
      if (pop) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, push} - {2'b00, pop};
    end
  end

  // six-bit values of one beat
  logic [23:0] beat_values;
  assign beat_values = {s_soft_tdata[29:24], s_soft_tdata[21:16], s_soft_tdata[13:8], s_soft_tdata[5:0]};

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    tdec_gated_register #(.WIDTH(24)) reg_fifo_data (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (~blk_stop & ~blk_start & push & (fifo_wr == 2'(i))),
      .d       (beat_values),
      .q       (fifo_data[i])
    );
  end

  // block state and beat counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      active   <= 1'b0;
    end else begin
      if (blk_start) begin
        clearing <= 1'b1;
        active   <= 1'b0;
      end else if (blk_stop) begin
        clearing <= 1'b0;
        active   <= 1'b0;
      end else if (clearing && clear_done) begin
        clearing <= 1'b0;
        active   <= 1'b1;
      end
    end
  end

  // a beat accepted in the cycle of START still counts
  tdec_gated_register #(.WIDTH(24)) reg_beat_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (blk_start | push),
    .d       (push ? beat_count + 24'd1 : 24'd0),
    .q       (beat_count)
  );

  tdec_gated_register #(.WIDTH(24)) reg_discard_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (accept & ~active & (discard_count != '1)),
    .d       (discard_count + 24'd1),
    .q       (discard_count)
  );

  // word sequence
  logic       record_valid;
  logic [9:0] record_word;
  logic [7:0] record_mask;
  logic       record_take;

  tdec_combiner_sequence u_sequence (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (clearing & clear_done),
    .halt         (~active),
    .cfg_r        (cfg_r),
    .cfg_nd       (cfg_nd),
    .cfg_k0       (cfg_k0),
    .cfg_e        (cfg_e),
    .record_valid (record_valid),
    .record_word  (record_word),
    .record_mask  (record_mask),
    .record_take  (record_take)
  );

  // line slots: the current word, the next word and two prefetched words
  logic [SLOTS-1:0][9:0]  slot_word;
  logic [SLOTS-1:0][8:0]  slot_group;
  logic [SLOTS-1:0][7:0]  slot_mask;
  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOTS-1:0]       slot_fetch;
  logic [SLOTS-1:0]       slot_fetched;
  logic [SLOTS-1:0]       slot_dirty;
  logic [SLOTS-1:0]       slot_ok;
  logic [1:0]             head;
  logic [2:0]             count;

  // read returns, three cycles after the request
  logic [1:0][2:0]      arrive_valid;
  logic [1:0][2:0][1:0] arrive_slot;

  // placement to add
  logic             add_valid;
  logic [1:0][1:0]  add_slot;
  logic [1:0]       add_par;
  logic [1:0]       add_retire;
  logic [15:0]      add_sel;
  logic [15:0][1:0] add_index;
  logic [3:0][7:0]  add_value;

  // checkpoint and snapshot
  logic        armed;
  logic [23:0] checkpoint_value;
  logic        snapshot_pending;
  logic [2:0]  budget;
  logic        in_copy;
  logic        fire;
  logic [17:0] check_group_d;
  logic [1:0]  check_valid_d;
  logic [9:0]  parity_word;

  // placement
  logic [1:0]  h0;
  logic [1:0]  h1;
  logic [15:0] window;
  logic [15:0] sel;
  logic [1:0]  sel_index       [16];
  logic [7:0]  mask0_next;
  logic [7:0]  mask1_next;
  logic        retire0;
  logic        retire1;
  logic        window_ready;
  logic        beat_ready;
  logic        go;
  logic        flushing;

  logic h1_valid;
  logic need_h1;

  assign h0 = head;
  assign h1 = head + 2'd1;
  assign h1_valid = (count >= 3'd2);
  assign window = {h1_valid ? slot_mask[h1] : 8'd0, slot_mask[h0]};

  // prefix counts of the window in nibbles, so that the four values find their lanes in parallel
  logic [2:0] nibble_count  [4];
  logic [2:0] nibble_before [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      nibble_count[n] = 3'(window[4*n]) + 3'(window[4*n+1]) + 3'(window[4*n+2]) + 3'(window[4*n+3]);
    end
    nibble_before[0] = 3'd0;
    for (int n = 1; n < 4; n++) begin
      logic [3:0] sum;
      sum = {1'b0, nibble_before[n-1]} + {1'b0, nibble_count[n-1]};
      nibble_before[n] = (sum > 4'd4) ? 3'd4 : sum[2:0];
    end
    for (int i = 0; i < 16; i++) begin
      logic [3:0] ahead;
      ahead = {1'b0, nibble_before[i/4]};
      for (int k = 4 * (i / 4); k < i; k++) begin
        ahead = ahead + 4'(window[k]);
      end
      sel[i] = window[i] & (ahead < 4'd4);
      sel_index[i] = ahead[1:0];
    end
  end

  assign mask0_next = slot_mask[h0] & ~sel[7:0];
  assign mask1_next = slot_mask[h1] & ~sel[15:8];
  assign retire0 = (mask0_next == 8'd0);
  assign retire1 = retire0 & h1_valid & (mask1_next == 8'd0);

  // The next word is waited for only when the current one has fewer than four lanes left. A
  // repetition that ends in the word where the next one starts would otherwise wait for itself.
  assign need_h1 = (nibble_before[2] < 3'd4);
  assign window_ready = (count != 3'd0) & slot_fetched[h0] & (slot_ok[h0] | ~in_copy)
                        & (~need_h1 | (h1_valid & slot_fetched[h1] & (slot_ok[h1] | ~in_copy)));
  assign beat_ready = (fifo_count != 3'd0) & (~snapshot_pending | (budget != 3'd0));
  assign go = active & beat_ready & window_ready;
  assign pop = go;

  assign flushing = snapshot_pending & (budget == 3'd0) & ~add_valid;

  // allocation of the next word
  logic       hazard;
  logic [1:0] tail;

  assign tail = head + count[1:0];

  always_comb begin
    hazard = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (3'(i) < count && slot_word[2'(head + 2'(i))] == record_word) begin
        hazard = 1'b1;
      end
    end
    for (int w = 0; w < 2; w++) begin
      if (add_valid && add_retire[w] && slot_word[add_slot[w]] == record_word) begin
        hazard = 1'b1;
      end
    end
  end

  assign record_take = record_valid & active & (count < 3'(SLOTS)) & ~hazard;

  // add stage results
  logic [63:0] add_new     [2];
  logic [1:0]  add_touched;

  function automatic logic [7:0] add_saturate(input logic [7:0] a, input logic [7:0] b);
    logic signed [8:0] sum;
    sum = $signed({a[7], a}) + $signed({b[7], b});
    if (sum > 9'sd127) begin
      return 8'd127;
    end else if (sum < -9'sd127) begin
      return 8'h81;
    end else begin
      return sum[7:0];
    end
  endfunction

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      add_new[w] = slot_data[add_slot[w]];
      add_touched[w] = |add_sel[8*w +: 8];
      for (int l = 0; l < 8; l++) begin
        if (add_sel[8*w + l]) begin
          add_new[w][8*l +: 8] = add_saturate(slot_data[add_slot[w]][8*l +: 8],
                                              add_value[add_index[8*w + l]]);
        end
      end
    end
  end

  // a copy group is systematic word g with parity words 4R + 2g and 4R + 2g + 1
  function automatic logic [8:0] word_group(input logic [9:0] word, input logic [9:0] first_parity);
    logic [9:0] over;
    over = word - first_parity;
    return (word < first_parity) ? word[8:0] : over[9:1];
  endfunction

  // the two oldest groups still to be checked against the copy
  logic [1:0]  check_found;
  logic [17:0] check_next;

  always_comb begin
    check_found = '0;
    check_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      logic [1:0] s;
      s = head + 2'(i);
      if (3'(i) < count && !slot_ok[s]) begin
        if (!check_found[0]) begin
          check_found[0] = 1'b1;
          check_next[8:0] = slot_group[s];
        end else if (!check_found[1] && slot_group[s] != check_next[8:0]) begin
          check_found[1] = 1'b1;
          check_next[17:9] = slot_group[s];
        end
      end
    end
  end

  // flush of the modified words at a snapshot
  logic       flush_pick [2];
  logic [1:0] flush_slot [2];
  logic       any_dirty;

  always_comb begin
    any_dirty = 1'b0;
    for (int m = 0; m < 2; m++) begin
      flush_pick[m] = 1'b0;
      flush_slot[m] = '0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        logic [1:0] s;
        s = head + 2'(i);
        if (3'(i) < count && slot_dirty[s] && slot_word[s][0] == 1'(m)) begin
          flush_pick[m] = flushing;
          flush_slot[m] = s;
        end
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (3'(i) < count && slot_dirty[2'(head + 2'(i))]) begin
        any_dirty = 1'b1;
      end
    end
  end

  // macro requests: a finished word is written in the add stage, a flush writes a modified
  // word at a snapshot, and otherwise the oldest missing word is fetched
  logic       fetch_pick  [2];
  logic [1:0] fetch_slot  [2];
  logic       retire_pick [2];
  logic       retire_from [2];
  logic       flush_write [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      retire_pick[m] = 1'b0;
      retire_from[m] = 1'b0;
      for (int w = 0; w < 2; w++) begin
        if (add_valid && add_retire[w] && add_par[w] == 1'(m)) begin
          retire_pick[m] = 1'b1;
          retire_from[m] = 1'(w);
        end
      end
      flush_write[m] = flush_pick[m] & ~retire_pick[m];
      fetch_pick[m] = 1'b0;
      fetch_slot[m] = '0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        logic [1:0] s;
        s = head + 2'(i);
        if (3'(i) < count && slot_fetch[s] && slot_word[s][0] == 1'(m)) begin
          fetch_pick[m] = 1'b1;
          fetch_slot[m] = s;
        end
      end
      fetch_pick[m] = fetch_pick[m] & active & ~retire_pick[m] & ~flush_write[m];
      buffer_en[m] = fetch_pick[m] | retire_pick[m] | flush_write[m];
      buffer_we[m] = retire_pick[m] | flush_write[m];
      if (retire_pick[m]) begin
        buffer_addr[9*m +: 9]  = slot_word[add_slot[retire_from[m]]][9:1];
        buffer_din[64*m +: 64] = add_new[retire_from[m]];
      end else if (flush_write[m]) begin
        buffer_addr[9*m +: 9]  = slot_word[flush_slot[m]][9:1];
        buffer_din[64*m +: 64] = slot_data[flush_slot[m]];
      end else begin
        buffer_addr[9*m +: 9]  = slot_word[fetch_slot[m]][9:1];
        buffer_din[64*m +: 64] = slot_data[flush_slot[m]];
      end
    end
  end

  // registers that load in every cycle of an active block
  logic running;
  assign running = active & ~blk_start & ~blk_stop;

  logic [1:0][2:0][1:0] arrive_slot_next;
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      arrive_slot_next[m] = {arrive_slot[m][1:0], fetch_slot[m]};
    end
  end

  tdec_gated_register #(.WIDTH(12)) reg_arrive_slot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (running),
    .d       (arrive_slot_next),
    .q       (arrive_slot)
  );

  tdec_gated_register #(.WIDTH(10)) reg_parity_word (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (running),
    .d       ({1'b0, cfg_r, 2'b00}),
    .q       (parity_word)
  );

  tdec_gated_register #(.WIDTH(18)) reg_check_group (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (running),
    .d       (check_next),
    .q       (check_group)
  );

  tdec_gated_register #(.WIDTH(18)) reg_check_group_d (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (running),
    .d       (check_group),
    .q       (check_group_d)
  );

  // a checkpoint is taken while the block clears or runs
  tdec_gated_register #(.WIDTH(24)) reg_checkpoint_value (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (ckpt_arm & ~blk_start & ~blk_stop & (active | clearing)),
    .d       (ckpt_beats),
    .q       (checkpoint_value)
  );

  // line data: the read return first, then the add stage, the later write winning
  for (genvar i = 0; i < SLOTS; i++) begin : line
    logic [1:0]  arrive_hit;
    logic [1:0]  add_hit;
    logic [63:0] line_next;

    always_comb begin
      for (int m = 0; m < 2; m++) begin
        arrive_hit[m] = arrive_valid[m][2] & (arrive_slot[m][2] == 2'(i));
        add_hit[m]    = add_valid & ~add_retire[m] & add_touched[m] & (add_slot[m] == 2'(i));
      end
      if (add_hit[1]) begin
        line_next = add_new[1];
      end else if (add_hit[0]) begin
        line_next = add_new[0];
      end else if (arrive_hit[1]) begin
        line_next = buffer_rdata[127:64];
      end else begin
        line_next = buffer_rdata[63:0];
      end
    end

    tdec_gated_register #(.WIDTH(64)) reg_slot_data (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (running & (|{arrive_hit, add_hit})),
      .d       (line_next),
      .q       (slot_data[i])
    );
  end

  assign fire = armed & active & ~copy_busy & ~snapshot_pending & ~in_copy & (beat_count >= checkpoint_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      count <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_word[i]    <= '0;
        slot_group[i]   <= '0;
        slot_mask[i]    <= '0;
        slot_fetch[i]   <= 1'b0;
        slot_fetched[i] <= 1'b0;
        slot_dirty[i]   <= 1'b0;
        slot_ok[i]      <= 1'b0;
      end
      for (int m = 0; m < 2; m++) begin
        arrive_valid[m] <= '0;
      end
      add_valid   <= 1'b0;
      add_slot[0] <= '0;
      add_slot[1] <= '0;
      add_par     <= '0;
      add_retire  <= '0;
      add_sel     <= '0;
      for (int i = 0; i < 16; i++) begin
        add_index[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        add_value[i] <= '0;
      end
      armed            <= 1'b0;
      snapshot_pending <= 1'b0;
      budget           <= '0;
      in_copy          <= 1'b0;
      snapshot         <= 1'b0;
      snapshot_beats   <= '0;
      snapshot_late    <= 1'b0;
      snapshot_written <= 1'b0;
      check_valid      <= '0;
      check_valid_d    <= '0;
    end else if (blk_start || blk_stop || !active) begin
      head  <= '0;
      count <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_fetch[i]   <= 1'b0;
        slot_fetched[i] <= 1'b0;
        slot_dirty[i]   <= 1'b0;
      end
      for (int m = 0; m < 2; m++) begin
        arrive_valid[m] <= '0;
      end
      add_valid        <= 1'b0;
      snapshot_pending <= 1'b0;
      in_copy          <= 1'b0;
      snapshot         <= 1'b0;
      snapshot_written <= 1'b0;
      check_valid      <= '0;
      check_valid_d    <= '0;
      if (blk_start || blk_stop) begin
        armed <= 1'b0;
      end else if (ckpt_arm && clearing) begin
        armed <= 1'b1;
      end
    end else begin
      snapshot         <= 1'b0;
      snapshot_written <= 1'b0;

      // read returns
      for (int m = 0; m < 2; m++) begin
        arrive_valid[m] <= {arrive_valid[m][1:0], fetch_pick[m]};
        if (fetch_pick[m]) begin
          slot_fetch[fetch_slot[m]] <= 1'b0;
        end
        if (arrive_valid[m][2]) begin
          slot_fetched[arrive_slot[m][2]] <= 1'b1;
        end
      end

      // add stage
      add_valid <= go;
      if (add_valid) begin
        for (int w = 0; w < 2; w++) begin
          if (!add_retire[w] && add_touched[w]) begin
            slot_dirty[add_slot[w]] <= 1'b1;
          end
        end
      end

      // allocation
      if (record_take) begin
        slot_word[tail]    <= record_word;
        slot_group[tail]   <= word_group(record_word, parity_word);
        slot_mask[tail]    <= record_mask;
        slot_fetch[tail]   <= 1'b1;
        slot_fetched[tail] <= 1'b0;
        slot_dirty[tail]   <= 1'b0;
        slot_ok[tail]      <= 1'b0;
      end

      // placement
      if (go) begin
        slot_mask[h0] <= mask0_next;
        if (h1_valid) begin
          slot_mask[h1] <= mask1_next;
        end
        add_slot[0] <= h0;
        add_slot[1] <= h1;
        add_par     <= {slot_word[h1][0], slot_word[h0][0]};
        add_retire  <= {retire1, retire0};
        add_sel     <= sel;
        for (int i = 0; i < 16; i++) begin
          add_index[i] <= sel_index[i];
        end
        for (int i = 0; i < 4; i++) begin
          add_value[i] <= {{2{fifo_data[fifo_rd][6*i+5]}}, fifo_data[fifo_rd][6*i +: 6]};
        end
        if (snapshot_pending) begin
          budget <= budget - 3'd1;
        end
      end
      head  <= head + (go ? {retire1, retire0 & ~retire1} : 2'd0);
      count <= count + {2'b00, record_take} - (go ? {1'b0, retire1, retire0 & ~retire1} : 3'd0);

      // snapshot flush
      for (int m = 0; m < 2; m++) begin
        if (flush_write[m]) begin
          slot_dirty[flush_slot[m]] <= 1'b0;
        end
      end

      // checkpoint
      if (ckpt_arm) begin
        armed <= 1'b1;
      end else if (fire) begin
        armed <= 1'b0;
      end
      if (fire) begin
        snapshot_pending <= 1'b1;
        budget           <= count_kept;
        snapshot         <= 1'b1;
        snapshot_beats   <= beat_count;
        snapshot_late    <= (beat_count != checkpoint_value);
      end
      if (flushing && !any_dirty) begin
        snapshot_pending <= 1'b0;
        snapshot_written <= 1'b1;
        in_copy          <= 1'b1;
        for (int i = 0; i < SLOTS; i++) begin
          slot_ok[i] <= 1'b0;
        end
      end else if (in_copy && (all_copied || !copy_busy)) begin
        in_copy <= 1'b0;
      end

      // copy check of the two oldest unchecked words
      check_valid   <= {2{in_copy & ~all_copied}} & check_found;
      check_valid_d <= check_valid;
      for (int c = 0; c < 2; c++) begin
        if (check_valid_d[c] && check_copied[c]) begin
          for (int i = 0; i < SLOTS; i++) begin
            // an answer for the old group of a slot taken this cycle must not mark the new word
            if (slot_group[i] == check_group_d[9*c +: 9] && !(record_take && 2'(i) == tail)) begin
              slot_ok[i] <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
