module tdec_loader (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          blk_stop,
  input  logic [11:0]   cfg_k,
  input  logic [8:0]    cfg_b,
  input  logic [6:0]    cfg_r,
  input  logic [4:0]    cfg_nd,
  input  logic [11:0]   cfg_kpi,
  input  logic [12:0]   cfg_ncb,
  input  logic [11:0]   cfg_f1,
  input  logic [11:0]   cfg_f2,

  input  logic          bank_grant,
  output logic          copy_busy,
  output logic          copy_done,
  output logic          copy_nonzero,

  output logic [7:0]    ld_en,
  output logic [8*9-1:0] ld_addr,
  output logic [8*32-1:0] ld_data,
  output logic [8*4-1:0] ld_mask,

  output logic [95:0]   beta_tail1,
  output logic [95:0]   beta_tail2,

  input  logic          blk_start,
  input  logic          snapshot,
  input  logic          snapshot_written,
  input  logic [1:0]    check_valid,
  input  logic [17:0]   check_group,
  output logic [1:0]    check_copied,
  output logic          all_copied,
  output logic [1:0]    buffer_en,
  output logic [17:0]   buffer_addr,
  input  logic [1:0]    buffer_grant,
  input  logic [127:0]  buffer_rdata
);

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_TAIL  = 2'd2;
  localparam int GROUPS = 4;
  localparam int HALVES = 2 * GROUPS;

  // per-block sizes
  logic [8:0] group_count;
  logic [8:0] parity_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count    <= '0;
      parity_address <= '0;
    end else begin
      group_count    <= {cfg_r, 2'b00};
      parity_address <= {1'b0, cfg_r, 1'b0};
    end
  end

  // per-block constants, prepared while the buffer clears
  logic [4:0][11:0] block_g;
  logic [11:0]      block_delta;
  logic [11:0]      block_d2, block_2d2, block_3d2, block_6d2;
  logic [11:0]      block_4d2, block_8d2, block_12d2, block_16d2;
  logic [11:0]      block_32d2, block_48d2, block_64d2, block_96d2, block_256d2, block_x16;
  logic [5:0][11:0] block_step;
  logic [4:0][11:0] block_x;
  logic [32*12-1:0] table_q;

  tdec_loader_setup u_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (blk_start),
    .cfg_b       (cfg_b),
    .cfg_nd      (cfg_nd),
    .cfg_f1      (cfg_f1),
    .cfg_f2      (cfg_f2),
    .block_g     (block_g),
    .block_delta (block_delta),
    .block_d2    (block_d2),
    .block_2d2   (block_2d2),
    .block_3d2   (block_3d2),
    .block_6d2   (block_6d2),
    .block_4d2   (block_4d2),
    .block_8d2   (block_8d2),
    .block_12d2  (block_12d2),
    .block_16d2  (block_16d2),
    .block_32d2  (block_32d2),
    .block_48d2  (block_48d2),
    .block_64d2  (block_64d2),
    .block_96d2  (block_96d2),
    .block_256d2 (block_256d2),
    .block_x16   (block_x16),
    .block_step  (block_step),
    .block_x     (block_x),
    .table_q     (table_q)
  );

  // copy control
  logic copying;
  logic committed;
  logic started;
  logic finishing;
  logic tail_start;
  logic tail_done;

  assign copy_busy = copying;

  // copied groups: region A from the first demand on, region B from a later demand elsewhere
  logic [8:0] a_start;
  logic [9:0] a_count;
  logic       b_active;
  logic [8:0] b_start;
  logic [9:0] b_count;
  logic       use_b;

  function automatic logic [8:0] group_sub(input logic [8:0] x, input logic [8:0] y,
                                           input logic [8:0] total);
    logic signed [9:0] d;
    d = $signed({1'b0, x}) - $signed({1'b0, y});
    if (d < 0) begin
      d = d + $signed({1'b0, total});
    end
    return d[8:0];
  endfunction

  function automatic logic [8:0] group_add(input logic [8:0] x, input logic [9:0] n,
                                           input logic [8:0] total);
    logic [10:0] s;
    s = {2'b00, x} + {1'b0, n};
    if (s >= {2'b00, total}) begin
      s = s - {2'b00, total};
    end
    return s[8:0];
  endfunction

  logic [8:0] a_next;
  logic [8:0] b_next;
  logic [8:0] read_after;
  assign a_next = group_add(a_start, a_count, group_count);
  assign b_next = group_add(b_start, b_count, group_count);

  // the combiner asks whether its next two words have been read into the queue
  logic [1:0]      check_in;
  logic [1:0]      demand_valid;
  logic [1:0][8:0] demand_group;
  logic            finished_valid;
  logic [8:0]      finished_group;

  function automatic logic in_regions(input logic [8:0] g, input logic [8:0] sa, input logic [9:0] na,
                                      input logic bact, input logic [8:0] sb, input logic [9:0] nb,
                                      input logic [8:0] total);
    return ({1'b0, group_sub(g, sa, total)} < na) | (bact & ({1'b0, group_sub(g, sb, total)} < nb));
  endfunction

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      check_in[c] = in_regions(check_group[9*c +: 9], a_start, a_count, b_active, b_start, b_count, group_count);
    end
  end

  // group slots of the queue
  logic [GROUPS-1:0]      slot_alloc;
  logic [GROUPS-1:0][8:0] slot_group;
  logic [GROUPS-1:0]      slot_sys;
  logic [1:0]             alloc_ptr;
  logic [HALVES-1:0]      half_parity;
  logic [HALVES-1:0]      half_placed;
  logic [HALVES-1:0][7:0] half_pending;

  logic [HALVES-1:0][3:0][7:0]  pair_sys;
  logic [HALVES-1:0][3:0][7:0]  pair_parity1;
  logic [HALVES-1:0][3:0][1:0]  pair_kind;
  logic [HALVES-1:0][3:0][11:0] pair_dest;
  logic [HALVES-1:0][3:0][7:0]  parity2_value;
  logic [HALVES-1:0][3:0][1:0]  parity2_kind;
  logic [HALVES-1:0][3:0][11:0] parity2_dest;

  // group g is read as systematic word g and parity words 4R + 2g and 4R + 2g + 1
  logic       read_active;
  logic [8:0] read_group;
  logic [1:0] read_slot;
  logic       read_region_b;
  logic [2:0] read_need;
  logic [2:0] read_need_next;
  logic       read_finish;
  logic       pick;
  logic       pick_b;
  logic [8:0] pick_group;
  logic [1:0] issue_sys;

  assign read_after = group_add(read_group, 10'd1, group_count);

  function automatic logic near(input logic [8:0] x, input logic [8:0] y, input logic [8:0] total);
    return group_sub(x, y, total) < 9'd4;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_copied    <= '0;
      demand_valid    <= '0;
      demand_group[0] <= '0;
      demand_group[1] <= '0;
      finished_valid  <= 1'b0;
      finished_group  <= '0;
      all_copied      <= 1'b0;
    end else begin
      finished_valid <= read_finish;
      finished_group <= read_group;
      for (int c = 0; c < 2; c++) begin
        check_copied[c] <= check_valid[c] & check_in[c] & started;
        demand_valid[c] <= check_valid[c] & ~(check_in[c] & started) & copying & committed;
        demand_group[c] <= check_group[9*c +: 9];
      end
      all_copied   <= copying & started & (a_count == {1'b0, group_count});
    end
  end

  // the oldest open demand picks the region, and without one the last region goes on
  logic [1:0] demand_open;
  logic       target_valid;
  logic [8:0] target;

  // a demand can only have gone stale through the read that finished in the cycle it was taken
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      demand_open[c] = demand_valid[c] & ~(finished_valid & (demand_group[c] == finished_group));
    end
    target_valid = |demand_open;
    target = demand_open[0] ? demand_group[0] : demand_group[1];
    pick_b = use_b;
    if (target_valid) begin
      if (near(target, a_next, group_count)) begin
        pick_b = 1'b0;
      end else if (b_active && near(target, b_next, group_count)) begin
        pick_b = 1'b1;
      end else if (!b_active) begin
        pick_b = 1'b1;
      end
    end
    if (pick_b && !b_active) begin
      pick_group = target;
    end else begin
      pick_group = pick_b ? b_next : a_next;
    end
    pick = copying & committed & started & ~read_active & ~slot_alloc[alloc_ptr]
           & ~all_copied & (a_count != {1'b0, group_count});
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic par_need;
      logic sys_need;
      par_need = read_need[1 + k];
      sys_need = read_need[0] & (read_group[0] == 1'(k));
      buffer_en[k] = read_active & (par_need | sys_need);
      issue_sys[k] = ~par_need & sys_need;
      buffer_addr[9*k +: 9] = par_need ? parity_address + read_group : {1'b0, read_group[8:1]};
    end
    read_need_next = read_need;
    for (int k = 0; k < 2; k++) begin
      if (buffer_grant[k]) begin
        if (issue_sys[k]) begin
          read_need_next[0] = 1'b0;
        end else begin
          read_need_next[1 + k] = 1'b0;
        end
      end
    end
    read_finish = read_active & (read_need_next == 3'd0);
  end

  // read returns
  logic [1:0][2:0]      arrive_valid;
  logic [1:0][2:0][1:0] arrive_slot;
  logic [1:0][2:0]      arrive_sys;

  // walker fill
  logic [2:0]  fill_half_slot;
  logic        fill_valid;
  logic [3:0]  emit_lanes;
  logic        emit_done;
  logic [1:0]  emit_pair_kind    [4];
  logic [11:0] emit_pair_dest    [4];
  logic [1:0]  emit_parity2_kind [4];
  logic [11:0] emit_parity2_dest [4];

  assign fill_valid = copying & slot_alloc[fill_half_slot[2:1]] & ~half_placed[fill_half_slot];

  // column unit and walker
  logic               column_start;
  logic [11:0]        column_start_step;
  logic               row_valid;
  logic [6:0]         row_first;
  logic               column_valid;
  logic [4:0]         column_j;
  logic [1:0]         column_tb;
  logic signed [12:0] column_index;
  logic [11:0]        column_base;
  logic [11:0]        column_q;
  logic [3:0][11:0]   column_m;
  logic               column_take;
  logic               walk_stop;

  assign walk_stop = blk_stop | ~copying;

  tdec_loader_columns u_columns (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (column_start),
    .stop         (walk_stop),
    .start_step   (column_start_step),
    .cfg_r        (cfg_r),
    .cfg_nd       (cfg_nd),
    .cfg_b        (cfg_b),
    .block_g      (block_g),
    .block_delta  (block_delta),
    .block_d2     (block_d2),
    .block_2d2    (block_2d2),
    .block_3d2    (block_3d2),
    .block_6d2    (block_6d2),
    .block_step   (block_step),
    .block_x      (block_x),
    .table_q      (table_q),
    .row_valid    (row_valid),
    .row_first    (row_first),
    .column_valid (column_valid),
    .column_j     (column_j),
    .column_tb    (column_tb),
    .column_index (column_index),
    .column_base  (column_base),
    .column_q     (column_q),
    .column_m     (column_m),
    .column_take  (column_take)
  );

  tdec_loader_walker u_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .stop              (walk_stop),
    .cfg_r             (cfg_r),
    .cfg_k             (cfg_k),
    .cfg_b             (cfg_b),
    .block_x           (block_x),
    .block_x16         (block_x16),
    .block_4d2         (block_4d2),
    .block_8d2         (block_8d2),
    .block_12d2        (block_12d2),
    .block_16d2        (block_16d2),
    .block_32d2        (block_32d2),
    .block_48d2        (block_48d2),
    .block_64d2        (block_64d2),
    .block_96d2        (block_96d2),
    .block_256d2       (block_256d2),
    .fill_valid        (fill_valid),
    .fill_group        (slot_group[fill_half_slot[2:1]]),
    .fill_half         (fill_half_slot[0]),
    .emit_lanes        (emit_lanes),
    .emit_done         (emit_done),
    .emit_pair_kind    (emit_pair_kind),
    .emit_pair_dest    (emit_pair_dest),
    .emit_parity2_kind (emit_parity2_kind),
    .emit_parity2_dest (emit_parity2_dest),
    .column_start      (column_start),
    .column_start_step (column_start_step),
    .row_valid         (row_valid),
    .row_first         (row_first),
    .column_valid      (column_valid),
    .column_j          (column_j),
    .column_tb         (column_tb),
    .column_index      (column_index),
    .column_base       (column_base),
    .column_q          (column_q),
    .column_m          (column_m),
    .column_take       (column_take)
  );

  // Lanes 0 to 3 carry systematic and parity 1 of one step, lanes 4 to 7 parity 2. The pointers
  // are one-hot and a second copy selects the values, to keep the load of each flop small.
  logic [7:0][HALVES-1:0] lane_ptr;
  logic [7:0][HALVES-1:0] lane_ptr_copy;
  logic                   lane_ready    [8];
  logic [1:0]             lane_kind     [8];
  logic [11:0]            lane_dest     [8];
  logic [15:0]            lane_value    [8];
  logic                   lane_pop      [8];
  logic [7:0]             lane_grant;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [1:0] t;
      t = 2'(l);
      lane_ready[l] = 1'b0;
      lane_kind[l]  = '0;
      lane_dest[l]  = '0;
      lane_value[l] = '0;
      for (int h = 0; h < HALVES; h++) begin
        logic ready;
        if (l < 4) begin
          ready = slot_alloc[h/2] & half_pending[h][l] & half_placed[h] & slot_sys[h/2] & half_parity[h];
          lane_kind[l]  = lane_kind[l]  | ({2{lane_ptr[l][h]}} & pair_kind[h][t]);
          lane_dest[l]  = lane_dest[l]  | ({12{lane_ptr[l][h]}} & pair_dest[h][t]);
          lane_value[l] = lane_value[l] | ({16{lane_ptr_copy[l][h]}} & {pair_parity1[h][t], pair_sys[h][t]});
        end else begin
          ready = slot_alloc[h/2] & half_pending[h][l] & half_placed[h] & half_parity[h];
          lane_kind[l]  = lane_kind[l]  | ({2{lane_ptr[l][h]}} & parity2_kind[h][t]);
          lane_dest[l]  = lane_dest[l]  | ({12{lane_ptr[l][h]}} & parity2_dest[h][t]);
          lane_value[l] = lane_value[l] | ({16{lane_ptr_copy[l][h]}} & {8'd0, parity2_value[h][t]});
        end
        lane_ready[l] = lane_ready[l] | (lane_ptr[l][h] & ready);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_pop[l] = lane_ready[l] & ((lane_kind[l] != KIND_WRITE) | lane_grant[l]);
    end
  end

  // one write per bank and cycle, rotating over the lanes
  logic [7:0][2:0] bank_prio;
  logic [2:0]      bank_pick [8];
  logic [7:0]      bank_hit;

  always_comb begin
    lane_grant = '0;
    for (int b = 0; b < 8; b++) begin
      logic [7:0] request;
      for (int l = 0; l < 8; l++) begin
        request[l] = lane_ready[l] & (lane_kind[l] == KIND_WRITE) & bank_grant
                     & (lane_dest[l][11:9] == 3'(b));
      end
      bank_hit[b]  = |request;
      bank_pick[b] = '0;
      for (int i = 7; i >= 0; i--) begin
        logic [2:0] l;
        l = bank_prio[b] + 3'(i);
        if (request[l]) begin
          bank_pick[b] = l;
        end
      end
      if (bank_hit[b]) begin
        lane_grant[bank_pick[b]] = 1'b1;
      end
    end
  end

  logic any_alloc;
  always_comb begin
    any_alloc = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      any_alloc = any_alloc | slot_alloc[g];
    end
  end

  // a parity-2 write carries its value in the low byte, which is also driven onto byte 2
  logic [7:0][15:0] ld_value;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      ld_data[32*b +: 32] = {8'd0, ld_value[b][7:0], ld_value[b][15:8], ld_value[b][7:0]};
    end
  end

  logic [3:0][7:0] tail_d0;
  logic [3:0][7:0] tail_d1;
  logic [3:0][7:0] tail_d2;
  logic            nonzero;

  // a stop, or a snapshot while no copy runs, resets the copy state
  logic flush;
  assign flush = blk_stop | (snapshot & ~copying);

  // read return pipeline
  logic [1:0][2:0][1:0] arrive_slot_next;
  logic [1:0][2:0]      arrive_sys_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      arrive_slot_next[k] = {arrive_slot[k][1:0], read_slot};
      arrive_sys_next[k]  = {arrive_sys[k][1:0], issue_sys[k]};
    end
  end

  tdec_gated_register #(.WIDTH(12)) reg_arrive_slot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (~flush),
    .d       (arrive_slot_next),
    .q       (arrive_slot)
  );

  tdec_gated_register #(.WIDTH(6)) reg_arrive_sys (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (~flush),
    .d       (arrive_sys_next),
    .q       (arrive_sys)
  );

  // queue words from the buffer: a systematic word fills both halves of its slot, a parity word
  // the half of its macro
  logic [GROUPS-1:0]      sys_load;
  logic [GROUPS-1:0]      sys_odd;
  logic [1:0]             parity_arrive;
  logic [1:0][3:0][7:0]   parity1_word;
  logic [1:0][3:0][7:0]   parity2_word;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [1:0] hit;
      for (int k = 0; k < 2; k++) begin
        hit[k] = arrive_valid[k][2] & arrive_sys[k][2] & (arrive_slot[k][2] == 2'(g));
      end
      sys_load[g] = ~flush & (|hit);
      sys_odd[g]  = hit[1];
    end
    for (int k = 0; k < 2; k++) begin
      parity_arrive[k] = ~flush & arrive_valid[k][2] & ~arrive_sys[k][2];
      for (int t = 0; t < 4; t++) begin
        parity1_word[k][t] = buffer_rdata[64*k + 16*t +: 8];
        parity2_word[k][t] = buffer_rdata[64*k + 16*t + 8 +: 8];
      end
    end
  end

  for (genvar h = 0; h < HALVES; h++) begin : half
    localparam int SLOT = h / 2;
    localparam int MACRO = h % 2;

    logic parity_load;
    assign parity_load = parity_arrive[MACRO] & (arrive_slot[MACRO][2] == 2'(SLOT));

    tdec_gated_register #(.WIDTH(32)) reg_pair_sys (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (sys_load[SLOT]),
      .d       (sys_odd[SLOT] ? buffer_rdata[64 + 32*MACRO +: 32] : buffer_rdata[32*MACRO +: 32]),
      .q       (pair_sys[h])
    );

    tdec_gated_register #(.WIDTH(32)) reg_pair_parity1 (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (parity_load),
      .d       (parity1_word[MACRO]),
      .q       (pair_parity1[h])
    );

    tdec_gated_register #(.WIDTH(32)) reg_parity2_value (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (parity_load),
      .d       (parity2_word[MACRO]),
      .q       (parity2_value[h])
    );

    // kind and destination of each lane, from the walker
    for (genvar t = 0; t < 4; t++) begin : lane
      logic        dest_load;
      logic [13:0] pair_q;
      logic [13:0] parity2_q;

      assign dest_load = ~flush & emit_lanes[t] & (fill_half_slot == 3'(h));

      tdec_gated_register #(.WIDTH(14)) reg_pair_dest (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (dest_load),
        .d       ({emit_pair_kind[t], emit_pair_dest[t]}),
        .q       (pair_q)
      );

      tdec_gated_register #(.WIDTH(14)) reg_parity2_dest (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (dest_load),
        .d       ({emit_parity2_kind[t], emit_parity2_dest[t]}),
        .q       (parity2_q)
      );

      assign {pair_kind[h][t], pair_dest[h][t]}       = pair_q;
      assign {parity2_kind[h][t], parity2_dest[h][t]} = parity2_q;
    end
  end

  // bank writes
  for (genvar b = 0; b < 8; b++) begin : bank
    logic write_load;
    assign write_load = ~flush & bank_hit[b];

    tdec_gated_register #(.WIDTH(16)) reg_ld_value (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write_load),
      .d       (lane_value[bank_pick[b]]),
      .q       (ld_value[b])
    );

    tdec_gated_register #(.WIDTH(9)) reg_ld_addr (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write_load),
      .d       (lane_dest[bank_pick[b]][8:0]),
      .q       (ld_addr[9*b +: 9])
    );

    tdec_gated_register #(.WIDTH(4)) reg_ld_mask (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write_load),
      .d       ((bank_pick[b] < 3'd4) ? 4'b1011 : 4'b0100),
      .q       (ld_mask[4*b +: 4])
    );
  end

  // tail values: a tail lane pops without a bank grant, and the highest lane wins
  logic [3:0]      tail_load;
  logic [3:0]      tail_load2;
  logic [3:0][7:0] tail_next0;
  logic [3:0][7:0] tail_next1;
  logic [3:0][7:0] tail_next2;

  always_comb begin
    tail_load  = '0;
    tail_load2 = '0;
    tail_next0 = '0;
    tail_next1 = '0;
    tail_next2 = '0;
    for (int l = 0; l < 8; l++) begin
      if (lane_ready[l] && lane_kind[l] == KIND_TAIL) begin
        if (l < 4) begin
          tail_load[lane_dest[l][1:0]]  = 1'b1;
          tail_next0[lane_dest[l][1:0]] = lane_value[l][7:0];
          tail_next1[lane_dest[l][1:0]] = lane_value[l][15:8];
        end else begin
          tail_load2[lane_dest[l][1:0]] = 1'b1;
          tail_next2[lane_dest[l][1:0]] = lane_value[l][7:0];
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : tail
    tdec_gated_register #(.WIDTH(8)) reg_tail_d0 (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (~flush & tail_load[i]),
      .d       (tail_next0[i]),
      .q       (tail_d0[i])
    );

    tdec_gated_register #(.WIDTH(8)) reg_tail_d1 (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (~flush & tail_load[i]),
      .d       (tail_next1[i]),
      .q       (tail_d1[i])
    );

    tdec_gated_register #(.WIDTH(8)) reg_tail_d2 (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (~flush & tail_load2[i]),
      .d       (tail_next2[i]),
      .q       (tail_d2[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copying        <= 1'b0;
      committed      <= 1'b0;
      started        <= 1'b0;
      finishing      <= 1'b0;
      tail_start     <= 1'b0;
      copy_done      <= 1'b0;
      copy_nonzero   <= 1'b0;
      nonzero        <= 1'b0;
      a_start        <= '0;
      a_count        <= '0;
      b_active       <= 1'b0;
      b_start        <= '0;
      b_count        <= '0;
      use_b          <= 1'b0;
      read_active    <= 1'b0;
      read_group     <= '0;
      read_slot      <= '0;
      read_region_b  <= 1'b0;
      read_need      <= '0;
      alloc_ptr      <= '0;
      fill_half_slot <= '0;
      ld_en          <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        slot_alloc[g] <= 1'b0;
        slot_group[g] <= '0;
        slot_sys[g]   <= 1'b0;
      end
      for (int h = 0; h < HALVES; h++) begin
        half_parity[h]  <= 1'b0;
        half_placed[h]  <= 1'b0;
        half_pending[h] <= '0;
      end
      for (int k = 0; k < 2; k++) begin
        arrive_valid[k] <= '0;
      end
      for (int l = 0; l < 8; l++) begin
        lane_ptr[l]      <= HALVES'(1);
        lane_ptr_copy[l] <= HALVES'(1);
      end
      for (int b = 0; b < 8; b++) begin
        bank_prio[b] <= '0;
      end
    end else if (flush) begin
      copying        <= snapshot & ~blk_stop;
      committed      <= 1'b0;
      started        <= 1'b0;
      finishing      <= 1'b0;
      tail_start     <= 1'b0;
      copy_done      <= 1'b0;
      nonzero        <= 1'b0;
      a_count        <= '0;
      b_active       <= 1'b0;
      b_count        <= '0;
      use_b          <= 1'b0;
      read_active    <= 1'b0;
      read_need      <= '0;
      alloc_ptr      <= '0;
      fill_half_slot <= '0;
      ld_en          <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        slot_alloc[g] <= 1'b0;
      end
      for (int h = 0; h < HALVES; h++) begin
        half_placed[h]  <= 1'b0;
        half_pending[h] <= '0;
      end
      for (int k = 0; k < 2; k++) begin
        arrive_valid[k] <= '0;
      end
      for (int l = 0; l < 8; l++) begin
        lane_ptr[l]      <= HALVES'(1);
        lane_ptr_copy[l] <= HALVES'(1);
      end
    end else begin
      copy_done  <= 1'b0;
      tail_start <= 1'b0;

      if (snapshot_written && copying) begin
        committed <= 1'b1;
      end

      // the first demand after the commit fixes where region A starts
      if (copying && committed && !started && demand_valid[0]) begin
        started <= 1'b1;
        a_start <= demand_group[0];
        a_count <= '0;
      end

      // start reading the next group
      if (pick) begin
        read_active   <= 1'b1;
        read_group    <= pick_group;
        read_slot     <= alloc_ptr;
        read_region_b <= pick_b;
        read_need     <= 3'b111;
        use_b         <= pick_b;
        if (pick_b && !b_active) begin
          b_active <= 1'b1;
          b_start  <= pick_group;
          b_count  <= '0;
        end
        slot_alloc[alloc_ptr] <= 1'b1;
        slot_group[alloc_ptr] <= pick_group;
        slot_sys[alloc_ptr]   <= 1'b0;
        for (int i = 0; i < 2; i++) begin
          half_parity[{alloc_ptr, 1'(i)}]  <= 1'b0;
          half_placed[{alloc_ptr, 1'(i)}] <= 1'b0;
          half_pending[{alloc_ptr, 1'(i)}] <= 8'hFF;
        end
        alloc_ptr <= (alloc_ptr == 2'(GROUPS - 1)) ? 2'd0 : alloc_ptr + 2'd1;
      end

      if (read_active) begin
        read_need <= read_need_next;
      end

      // a group is copied once its three reads are issued
      if (read_finish) begin
        read_active <= 1'b0;
        if (read_region_b) begin
          if (read_after == a_start) begin
            // region B has reached region A
            a_start  <= b_start;
            a_count  <= a_count + b_count + 10'd1;
            b_active <= 1'b0;
            use_b    <= 1'b0;
          end else begin
            b_count <= b_count + 10'd1;
          end
        end else begin
          if (b_active && read_after == b_start) begin
            a_count  <= a_count + b_count + 10'd1;
            b_active <= 1'b0;
            use_b    <= 1'b0;
          end else begin
            a_count <= a_count + 10'd1;
          end
        end
      end

      for (int k = 0; k < 2; k++) begin
        arrive_valid[k] <= {arrive_valid[k][1:0], buffer_grant[k]};
        if (arrive_valid[k][2]) begin
          if (arrive_sys[k][2]) begin
            slot_sys[arrive_slot[k][2]] <= 1'b1;
          end else begin
            half_parity[{arrive_slot[k][2], 1'(k)}] <= 1'b1;
          end
        end
      end

      if (emit_done) begin
        half_placed[fill_half_slot] <= 1'b1;
        fill_half_slot              <= (fill_half_slot == 3'(HALVES - 1)) ? 3'd0 : fill_half_slot + 3'd1;
      end

      // lanes drain into the banks and the tail registers
      for (int l = 0; l < 8; l++) begin
        if (lane_pop[l]) begin
          for (int h = 0; h < HALVES; h++) begin
            if (lane_ptr[l][h]) begin
              half_pending[h][l] <= 1'b0;
            end
          end
          lane_ptr[l]      <= {lane_ptr[l][HALVES-2:0], lane_ptr[l][HALVES-1]};
          lane_ptr_copy[l] <= {lane_ptr[l][HALVES-2:0], lane_ptr[l][HALVES-1]};
          if (lane_kind[l] != 2'd0 && lane_value[l] != 16'd0) begin
            nonzero <= 1'b1;
          end
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (slot_alloc[g] && half_pending[{2'(g), 1'b0}] == 8'd0 && half_pending[{2'(g), 1'b1}] == 8'd0) begin
          slot_alloc[g] <= 1'b0;
        end
      end

      for (int b = 0; b < 8; b++) begin
        ld_en[b] <= bank_hit[b];
        if (bank_hit[b]) begin
          bank_prio[b] <= bank_pick[b] + 3'd1;
        end
      end

      // the tail metrics follow once every group is read and written
      if (copying && all_copied && !read_active && !finishing && !any_alloc) begin
        finishing  <= 1'b1;
        tail_start <= 1'b1;
      end
      if (tail_done) begin
        copying      <= 1'b0;
        finishing    <= 1'b0;
        copy_done    <= 1'b1;
        copy_nonzero <= nonzero;
      end
    end
  end

  tdec_loader_tail u_tail (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (tail_start),
    .stop       (blk_stop),
    .tail_d0    (tail_d0),
    .tail_d1    (tail_d1),
    .tail_d2    (tail_d2),
    .done       (tail_done),
    .beta_tail1 (beta_tail1),
    .beta_tail2 (beta_tail2)
  );

endmodule
