module tdec_loader_walker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               stop,
  input  logic [6:0]         cfg_r,
  input  logic [11:0]        cfg_k,
  input  logic [8:0]         cfg_b,
  input  logic [4:0][11:0]   block_x,
  input  logic [11:0]        block_x16,
  input  logic [11:0]        block_4d2,
  input  logic [11:0]        block_8d2,
  input  logic [11:0]        block_12d2,
  input  logic [11:0]        block_16d2,
  input  logic [11:0]        block_32d2,
  input  logic [11:0]        block_48d2,
  input  logic [11:0]        block_64d2,
  input  logic [11:0]        block_96d2,
  input  logic [11:0]        block_256d2,

  input  logic               fill_valid,
  input  logic [8:0]         fill_group,
  input  logic               fill_half,

  output logic [3:0]         emit_lanes,
  output logic               emit_done,
  output logic [1:0]         emit_pair_kind [4],
  output logic [11:0]        emit_pair_dest [4],
  output logic [1:0]         emit_parity2_kind [4],
  output logic [11:0]        emit_parity2_dest [4],

  output logic               column_start,
  output logic [11:0]        column_start_step,
  input  logic               row_valid,
  input  logic [6:0]         row_first,
  input  logic               column_valid,
  input  logic [4:0]         column_j,
  input  logic [1:0]         column_tb,
  input  logic signed [12:0] column_index,
  input  logic [11:0]        column_base,
  input  logic [11:0]        column_q,
  input  logic [3:0][11:0]   column_m,
  output logic               column_take
);

  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_TAIL  = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SPAN,
    FORWARD,
    RUN
  } mode_t;

  // the size registers feed every adder and compare, so groups of them have copies of their own
  logic [2:0][8:0] depth;
  logic [6:0]      rows;
  logic [6:0]      rows_copy;
  logic [11:0]     size;
  logic [11:0]     size_copy;
  logic [8:0]      last_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        depth[c] <= '0;
      end
      rows       <= '0;
      rows_copy  <= '0;
      size       <= '0;
      size_copy  <= '0;
      last_group <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        depth[c] <= cfg_b;
      end
      rows       <= cfg_r;
      rows_copy  <= cfg_r;
      size       <= cfg_k;
      size_copy  <= cfg_k;
      last_group <= {cfg_r, 2'b00} - 9'd1;
    end
  end

  mode_t       mode;
  logic [8:0]  position_group;
  logic        position_half;
  logic [6:0]  first_row;
  logic        first_known;
  logic [4:0]  forward;
  logic [1:0]  span_step;
  logic [11:0] span;
  logic        wide;
  logic [5:0]  wide_copy;

  // lane t of a step sits at row row_base + t of the current column
  logic [4:0]         column;
  logic signed [7:0]  row_base;
  logic signed [12:0] index_base;
  logic [11:0]        base;
  logic [11:0]        q;
  logic [3:0][11:0]   m;
  logic [3:0]         pend;

  logic column_ready;
  assign column_ready = column_valid & (column_j == column + 5'd1);

  // lanes of the step in the current and in the next column, registered with the state
  logic [3:0]      class_current;
  logic [3:0]      class_next;
  logic [2:0][3:0] class_next_copy;
  logic            crosses;
  logic [3:0]      in_current;
  logic [3:0]      in_next;

  assign in_current = pend & class_current;
  assign in_next    = pend & class_next & {4{column_ready}};
  assign crosses    = |(pend & class_next);

  function automatic logic [7:0] lane_classes(input logic signed [7:0] row0, input logic [6:0] r);
    logic [3:0] current;
    logic [3:0] next;
    for (int t = 0; t < 4; t++) begin
      logic signed [8:0] row;
      row = 9'(row0) + 9'(t);
      current[t] = (row >= 0) & (row < $signed({2'b00, r}));
      next[t]    = (row >= $signed({2'b00, r})) & (row - $signed({2'b00, r}) < $signed({2'b00, r}));
    end
    return {next, current};
  endfunction

  logic run_step;
  logic use_next;
  logic step_done;
  logic load_now;

  assign run_step   = (mode == RUN) & fill_valid & (fill_group == position_group) & (fill_half == position_half);
  assign emit_lanes = run_step ? (in_current | in_next) : 4'd0;
  assign use_next   = run_step & (|in_next);
  assign step_done  = run_step & ((pend & ~(in_current | in_next)) == 4'd0);
  assign emit_done  = step_done;

  // the column unit restarts on column_start, so its output in that cycle is stale
  assign load_now = (mode == LOAD) & ~column_start & column_valid & (first_known | row_valid);
  assign column_take = use_next | load_now;

  // lane values
  logic signed [12:0] lane_index [4];
  logic [11:0]        lane_base  [4];
  logic [11:0]        lane_q     [4];
  logic [11:0]        lane_qa    [4];
  logic [11:0]        lane_qb    [4];
  logic [11:0]        lane_ba    [4];

  for (genvar t = 0; t < 4; t++) begin : g_lane
    assign lane_ba[t] = class_next_copy[0][t] ? column_base : base;
    assign lane_qa[t] = class_next_copy[1][t] ? column_q : q;
    if (t == 0) begin : g_first
      assign lane_base[t] = lane_ba[t];
      assign lane_q[t]    = lane_qa[t];
      assign lane_qb[t]   = '0;
    end else begin : g_rest
      assign lane_qb[t] = class_next_copy[2][t] ? column_m[t-1] : m[t-1];
      tdec_loader_modadd #(.SUBTRACT(1'b0)) u_base (
        .depth (depth[0]), .a (lane_ba[t]), .b (block_x[t]), .y (lane_base[t])
      );
      tdec_loader_modadd #(.SUBTRACT(1'b0)) u_q (
        .depth (depth[1]), .a (lane_qa[t]), .b (lane_qb[t]), .y (lane_q[t])
      );
    end
    assign lane_index[t] = (class_next[t] ? column_index : index_base) + 13'(32 * t);

    // a write to a bank, a tail value (index K to K+3) or nothing (null)
    always_comb begin
      logic signed [12:0] n;
      n = lane_index[t] + 13'sd1;
      emit_pair_dest[t] = lane_base[t];
      emit_parity2_dest[t] = lane_q[t];
      if (lane_index[t] < 0) begin
        emit_pair_kind[t] = KIND_NONE;
      end else if (lane_index[t] >= $signed({1'b0, size})) begin
        emit_pair_kind[t] = (lane_index[t] < $signed({1'b0, size}) + 13'sd4) ? KIND_TAIL : KIND_NONE;
        emit_pair_dest[t] = {10'd0, lane_index[t][1:0]};
      end else begin
        emit_pair_kind[t] = KIND_WRITE;
      end
      if (n < 0) begin
        emit_parity2_kind[t] = KIND_NONE;
      end else if (n >= $signed({1'b0, size_copy})) begin
        emit_parity2_kind[t] = (n < $signed({1'b0, size_copy}) + 13'sd4) ? KIND_TAIL : KIND_NONE;
        emit_parity2_dest[t] = {10'd0, n[1:0]};
      end else begin
        emit_parity2_kind[t] = KIND_WRITE;
      end
    end
  end

  // A step advances four rows, from the current or the next column. While moving to the first
  // step of a run, wide steps advance sixteen rows by adding span = Q(row + 16) - Q(row).
  logic              from_next;
  logic [11:0]       src_base;
  logic [11:0]       src_q;
  logic [11:0]       src_m        [4];
  logic [11:0]       adv_base;
  logic [11:0]       adv_q;
  logic [11:0]       adv_m        [4];
  logic [11:0]       step_const   [4];
  logic [11:0]       span_a;
  logic [11:0]       span_b;
  logic [11:0]       span_y;
  logic signed [7:0] row_switched;
  logic signed [7:0] row_advanced;

  logic signed [7:0] row_new;
  logic [7:0]        classes_new;

  assign row_switched = row_base - $signed({1'b0, rows});
  assign row_new = ((mode == FORWARD) || step_done) ? row_advanced
                   : use_next ? row_switched : -$signed({6'd0, column_tb});
  assign classes_new = lane_classes(row_new, rows_copy);
  assign row_advanced = (from_next ? row_switched : row_base) + (wide ? 8'sd16 : 8'sd4);

  assign from_next = crosses & (mode == RUN);
  assign src_base  = from_next ? column_base : base;
  assign src_q     = from_next ? column_q : q;
  assign step_const[0] = wide_copy[0] ? block_16d2 : block_4d2;
  assign step_const[1] = wide_copy[1] ? block_32d2 : block_8d2;
  assign step_const[2] = wide_copy[2] ? block_48d2 : block_12d2;
  assign step_const[3] = wide_copy[3] ? block_64d2 : block_16d2;

  for (genvar t = 0; t < 4; t++) begin : g_advance
    assign src_m[t] = from_next ? column_m[t] : m[t];
    tdec_loader_modadd #(.SUBTRACT(1'b0)) u_m (
      .depth (depth[2]), .a (src_m[t]), .b (step_const[t]), .y (adv_m[t])
    );
  end

  tdec_loader_modadd #(.SUBTRACT(1'b0)) u_adv_base (
    .depth (depth[0]), .a (src_base), .b (wide_copy[4] ? block_x16 : block_x[4]), .y (adv_base)
  );
  tdec_loader_modadd #(.SUBTRACT(1'b0)) u_adv_q (
    .depth (depth[1]), .a (src_q), .b (wide_copy[5] ? span : src_m[3]), .y (adv_q)
  );

  // span = 4 M4 + 96 D2 in three steps, then 256 D2 more with every wide step
  always_comb begin
    case (span_step)
      2'd0: begin
        span_a = m[3];
        span_b = m[3];
      end
      2'd1: begin
        span_a = span;
        span_b = span;
      end
      2'd2: begin
        span_a = span;
        span_b = block_96d2;
      end
      default: begin
        span_a = span;
        span_b = block_256d2;
      end
    endcase
  end

  tdec_loader_modadd #(.SUBTRACT(1'b0)) u_span (
    .depth (depth[2]), .a (span_a), .b (span_b), .y (span_y)
  );

  // steps to move forward from the column's first row
  logic [6:0] rows_ahead;
  logic [4:0] steps;

  assign rows_ahead = (first_known ? first_row : row_first) + {5'd0, column_tb};
  assign steps      = rows_ahead[6:2];

  tdec_gated_register #(.WIDTH(7)) reg_first_row (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (~stop & row_valid),
    .d       (row_first),
    .q       (first_row)
  );

  tdec_gated_register #(.WIDTH(5)) reg_forward (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (~stop & (load_now | (mode == FORWARD))),
    .d       (load_now ? steps : forward - (wide ? 5'd4 : 5'd1)),
    .q       (forward)
  );

  tdec_gated_register #(.WIDTH(12)) reg_span (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (~stop & ((mode == SPAN) | ((mode == FORWARD) & wide))),
    .d       (span_y),
    .q       (span)
  );

  tdec_gated_register #(.WIDTH(6)) reg_wide_copy (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (stop | ((mode == SPAN) & (span_step == 2'd2)) | ((mode == FORWARD) & wide & (forward < 5'd8))),
    .d       ((~stop & (mode == SPAN)) ? 6'b111111 : 6'b000000),
    .q       (wide_copy)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= IDLE;
      position_group <= '0;
      position_half  <= 1'b0;
      first_known    <= 1'b0;
      span_step      <= '0;
      wide           <= 1'b0;
      column         <= '0;
      row_base       <= '0;
      index_base     <= '0;
      base           <= '0;
      q              <= '0;
      pend           <= '0;
      class_current  <= '0;
      class_next     <= '0;
      for (int c = 0; c < 3; c++) begin
        class_next_copy[c] <= '0;
      end
      column_start      <= 1'b0;
      column_start_step <= '0;
      for (int t = 0; t < 4; t++) begin
        m[t] <= '0;
      end
    end else if (stop) begin
      mode         <= IDLE;
      column_start <= 1'b0;
      wide         <= 1'b0;
    end else begin
      column_start <= 1'b0;
      if (row_valid) begin
        first_known <= 1'b1;
      end
      case (mode)
        IDLE, RUN: begin
          if (fill_valid && !(mode == RUN && fill_group == position_group && fill_half == position_half)) begin
            // a new run of groups: the column unit finds column and row of step 8g + 4h
            mode              <= LOAD;
            position_group    <= fill_group;
            position_half     <= fill_half;
            column_start      <= 1'b1;
            column_start_step <= {fill_group, 3'b000} + {9'd0, fill_half, 2'b00};
            first_known       <= 1'b0;
          end else if (step_done) begin
            pend          <= 4'b1111;
            position_half <= ~position_half;
            if (position_half) begin
              position_group <= (position_group == last_group) ? 9'd0 : position_group + 9'd1;
            end
          end else if (run_step) begin
            pend <= pend & ~emit_lanes;
          end
        end

        LOAD: begin
          if (load_now) begin
            column     <= column_j;
            row_base   <= -$signed({6'd0, column_tb});
            index_base <= column_index;
            base       <= column_base;
            q          <= column_q;
            for (int t = 0; t < 4; t++) begin
              m[t] <= column_m[t];
            end
            pend      <= 4'b1111;
            span_step <= 2'd0;
            if (steps == 5'd0) begin
              mode <= RUN;
            end else if (steps >= 5'd6) begin
              mode <= SPAN;
            end else begin
              mode <= FORWARD;
            end
          end
        end

        SPAN: begin
          span_step <= span_step + 2'd1;
          if (span_step == 2'd2) begin
            mode <= FORWARD;
            wide <= 1'b1;
          end
        end

        FORWARD: begin
          if (wide) begin
            if (forward < 5'd8) begin
              wide <= 1'b0;
            end
            if (forward == 5'd4) begin
              mode <= RUN;
            end
          end else begin
            if (forward == 5'd1) begin
              mode <= RUN;
            end
          end
        end

        default: mode <= IDLE;
      endcase

      // state advance; lane classes follow the new row base
      if ((mode == FORWARD) || step_done) begin
        column     <= from_next ? column + 5'd1 : column;
        row_base   <= row_advanced;
        index_base <= (from_next ? column_index : index_base) + (wide ? 13'sd512 : 13'sd128);
        base       <= adv_base;
        q          <= adv_q;
        for (int t = 0; t < 4; t++) begin
          m[t] <= adv_m[t];
        end
      end else if (use_next) begin
        column     <= column + 5'd1;
        row_base   <= row_switched;
        index_base <= column_index;
        base       <= column_base;
        q          <= column_q;
        for (int t = 0; t < 4; t++) begin
          m[t] <= column_m[t];
        end
      end
      if ((mode == FORWARD) || step_done || use_next || load_now) begin
        {class_next, class_current} <= classes_new;
        for (int c = 0; c < 3; c++) begin
          class_next_copy[c] <= classes_new[7:4];
        end
      end
    end
  end

endmodule
