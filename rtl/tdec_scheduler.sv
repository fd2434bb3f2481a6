module tdec_scheduler #(
  parameter int ENGINES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                cmd_valid,
  input  logic [1:0]          cmd_code,
  input  logic [11:0]         cmd_k,
  input  logic [11:0]         cmd_f1,
  input  logic [11:0]         cmd_f2,
  input  logic [15:0]         cmd_e,
  input  logic [3:0]          cmd_iter,
  input  logic [23:0]         cmd_ckpt,

  output logic                blk_start,
  output logic                blk_stop,
  output logic                ckpt_arm,
  output logic [23:0]         ckpt_beats,
  output logic [11:0]         cfg_k,
  output logic [11:0]         cfg_f1,
  output logic [11:0]         cfg_f2,
  output logic [15:0]         cfg_e,
  output logic [8:0]          cfg_b,
  output logic [9:0]          cfg_s,
  output logic [5:0]          cfg_w,
  output logic [6:0]          cfg_r,
  output logic [4:0]          cfg_nd,
  output logic [11:0]         cfg_kpi,
  output logic [12:0]         cfg_ncb,
  output logic [7:0]          cfg_k0,
  output logic                cfg_load,
  input  logic                cfg_ready,

  input  logic                comb_active,
  input  logic                comb_clearing,
  input  logic                comb_busy,
  input  logic [23:0]         comb_beats,
  input  logic [23:0]         comb_discarded,
  input  logic                snapshot,
  input  logic [23:0]         snapshot_beats,
  input  logic                snapshot_late,
  input  logic                s_soft_tvalid,

  input  logic                copy_busy,
  input  logic                copy_done,
  input  logic                copy_nonzero,
  output logic                bank_grant,

  output logic                hi_start,
  output logic                hi_abort,
  output logic                hi_end,
  output logic                code2,
  output logic                new_copy,
  input  logic                hi_done,
  input  logic [9:0]          hi_cycles,
  input  logic                xbar_busy,
  input  logic [ENGINES-1:0]  eng_busy,

  output logic                crc_start,
  input  logic                crc_done,
  input  logic                crc_pass,
  input  logic [23:0]         crc_remainder,
  output logic                out_start,
  input  logic                out_busy,
  input  logic                es_busy,

  output logic                en_comb,
  output logic                en_load,
  output logic                en_xbar,
  output logic [ENGINES-1:0]  en_eng,
  output logic                en_es,

  output logic                stop_req,
  output logic                status_active,
  output logic                status_busy,
  output logic                status_pass,
  output logic                status_fail,

  output logic                st_copying,
  output logic                st_decoding,
  output logic                st_late,
  output logic                st_empty,
  output logic                st_refused,
  output logic                st_streaming,
  output logic [23:0]         st_beats,
  output logic [23:0]         st_snapshot,
  output logic [23:0]         st_discarded,
  output logic [3:0]          st_iterations,
  output logic [7:0]          st_abandoned,
  output logic [7:0]          st_empties,
  output logic [23:0]         st_crc,
  output logic [9:0]          st_half_iter
);

  localparam logic [1:0] CMD_START = 2'd1;
  localparam logic [1:0] CMD_STOP = 2'd2;
  localparam logic [1:0] CMD_CHECKPOINT = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    DERIVE,
    CLEAR,
    CANCEL,
    COMBINE,
    DRAIN,
    COPY,
    NEXT_HALF,
    HALF,
    LAST_CRC
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        code2_next;
  logic        blk_start_next;
  logic        blk_stop_next;
  logic        ckpt_arm_next;
  logic        cfg_load_next;
  logic        hi_start_next;
  logic        hi_abort_next;
  logic        hi_end_next;
  logic        new_copy_next;
  logic        crc_start_next;
  logic        out_start_next;
  logic        stop_req_next;
  logic        pass_next;
  logic        fail_next;
  logic        ckpt_pending;
  logic        ckpt_pending_next;

  logic [3:0]  limit;
  logic [3:0]  iterations;
  logic        crc_pending;
  logic        crc_valid;

  logic        start_cmd;
  logic        stop_cmd;
  logic        ckpt_cmd;
  logic        units_idle;
  logic        decoding;
  logic        decoding_next;
  logic        in_flight;
  logic        crc_result;
  logic        passed;
  logic        spent;
  logic        half_ready;
  logic        accept_start;
  logic        abandon;
  logic        iteration_done;
  logic        empty_copy;
  logic        full_copy;
  logic        clear_phase;
  logic        half_running;
  logic [3:0]  wake;

  assign start_cmd = cmd_valid & (cmd_code == CMD_START);
  assign stop_cmd = cmd_valid & (cmd_code == CMD_STOP);
  assign ckpt_cmd = cmd_valid & (cmd_code == CMD_CHECKPOINT);

  assign units_idle = !xbar_busy & !(|eng_busy);
  assign decoding = (state == NEXT_HALF) | (state == HALF) | (state == LAST_CRC);
  assign decoding_next = (state_next == NEXT_HALF) | (state_next == HALF) | (state_next == LAST_CRC);
  assign in_flight = (state == HALF) & !hi_done;
  assign crc_result = crc_done & crc_valid;
  assign passed = decoding & crc_result & crc_pass;
  assign spent = (state == LAST_CRC) & crc_result & !crc_pass;

  // code 2 rewrites the hard decisions, so it waits for the CRC and the output stream
  assign half_ready = units_idle & cfg_ready & !(code2 & (out_busy | crc_pending));

  // block state machine
  always_comb begin
    state_next = state;
    code2_next = code2;
    blk_start_next = 1'b0;
    blk_stop_next = 1'b0;
    ckpt_arm_next = 1'b0;
    cfg_load_next = 1'b0;
    hi_start_next = 1'b0;
    hi_abort_next = 1'b0;
    hi_end_next = 1'b0;
    new_copy_next = 1'b0;
    crc_start_next = 1'b0;
    out_start_next = 1'b0;
    stop_req_next = stop_req & !stop_cmd;
    pass_next = status_pass;
    fail_next = status_fail;
    ckpt_pending_next = ckpt_pending;
    accept_start = 1'b0;
    abandon = 1'b0;
    iteration_done = 1'b0;
    empty_copy = 1'b0;
    full_copy = 1'b0;

    if (stop_cmd && (state != IDLE)) begin
      ckpt_pending_next = 1'b0;
      code2_next = 1'b0;
      case (state)
        SETUP, DERIVE: begin
          state_next = IDLE;
        end
        // a stop during the clear waits for the clear to end
        CLEAR, CANCEL: begin
          state_next = CANCEL;
        end
        default: begin
          blk_stop_next = 1'b1;
          hi_abort_next = in_flight;
          state_next = IDLE;
        end
      endcase
    end else if (start_cmd && (state == IDLE)) begin
      accept_start = 1'b1;
      stop_req_next = 1'b0;
      pass_next = 1'b0;
      fail_next = 1'b0;
      ckpt_pending_next = 1'b0;
      code2_next = 1'b0;
      state_next = SETUP;
    end else if (passed) begin
      blk_stop_next = 1'b1;
      out_start_next = 1'b1;
      hi_abort_next = in_flight;
      stop_req_next = 1'b1;
      pass_next = 1'b1;
      code2_next = 1'b0;
      state_next = IDLE;
    end else if (decoding && snapshot && !spent) begin
      abandon = 1'b1;
      hi_abort_next = in_flight;
      fail_next = 1'b0;
      code2_next = 1'b0;
      state_next = DRAIN;
    end else if (spent) begin
      fail_next = !snapshot;
      code2_next = 1'b0;
      state_next = snapshot ? DRAIN : COMBINE;
    end else begin
      case (state)
        SETUP: begin
          state_next = DERIVE;
        end
        // after a pass the combiner may take a few cycles to stop
        DERIVE: begin
          if (!comb_active && !comb_clearing) begin
            blk_start_next = 1'b1;
            cfg_load_next = 1'b1;
            state_next = CLEAR;
          end
        end
        CLEAR: begin
          if (comb_active) begin
            ckpt_arm_next = ckpt_pending;
            ckpt_pending_next = 1'b0;
            state_next = COMBINE;
          end
        end
        CANCEL: begin
          if (comb_active) begin
            blk_stop_next = 1'b1;
            state_next = IDLE;
          end
        end
        COMBINE: begin
          if (snapshot) begin
            fail_next = 1'b0;
            state_next = DRAIN;
          end
        end
        // the grant waits for the aborted half-iteration to drain
        DRAIN: begin
          if (units_idle) begin
            state_next = COPY;
          end
        end
        COPY: begin
          if (copy_done) begin
            if (copy_nonzero) begin
              full_copy = 1'b1;
              new_copy_next = 1'b1;
              code2_next = 1'b0;
              state_next = NEXT_HALF;
            end else begin
              empty_copy = 1'b1;
              state_next = COMBINE;
            end
          end
        end
        NEXT_HALF: begin
          if (half_ready) begin
            hi_start_next = 1'b1;
            state_next = HALF;
          end
        end
        HALF: begin
          if (hi_done) begin
            hi_end_next = 1'b1;
            if (code2) begin
              iteration_done = 1'b1;
              crc_start_next = 1'b1;
              code2_next = 1'b0;
              state_next = (iterations + 4'd1 >= limit) ? LAST_CRC : NEXT_HALF;
            end else begin
              code2_next = 1'b1;
              state_next = NEXT_HALF;
            end
          end
        end
        default: begin
        end
      endcase
    end

    // checkpoints reach the combiner once it combines
    if (ckpt_cmd) begin
      case (state_next)
        IDLE, CANCEL: begin
        end
        SETUP, DERIVE, CLEAR: begin
          ckpt_pending_next = 1'b1;
        end
        default: begin
          ckpt_arm_next = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      code2 <= 1'b0;
      blk_start <= 1'b0;
      blk_stop <= 1'b0;
      ckpt_arm <= 1'b0;
      cfg_load <= 1'b0;
      hi_start <= 1'b0;
      hi_abort <= 1'b0;
      hi_end <= 1'b0;
      new_copy <= 1'b0;
      crc_start <= 1'b0;
      out_start <= 1'b0;
      bank_grant <= 1'b0;
      stop_req <= 1'b0;
      status_active <= 1'b0;
      status_busy <= 1'b0;
      status_pass <= 1'b0;
      status_fail <= 1'b0;
      st_copying <= 1'b0;
      st_decoding <= 1'b0;
      ckpt_pending <= 1'b0;
    end else begin
      state <= state_next;
      code2 <= code2_next;
      blk_start <= blk_start_next;
      blk_stop <= blk_stop_next;
      ckpt_arm <= ckpt_arm_next;
      cfg_load <= cfg_load_next;
      hi_start <= hi_start_next;
      hi_abort <= hi_abort_next;
      hi_end <= hi_end_next;
      new_copy <= new_copy_next;
      crc_start <= crc_start_next;
      out_start <= out_start_next;
      bank_grant <= (state_next == COPY);
      stop_req <= stop_req_next;
      status_active <= (state_next != IDLE) & (state_next != SETUP) & (state_next != DERIVE) & (state_next != CLEAR) & (state_next != CANCEL);
      status_busy <= (state_next == DRAIN) | (state_next == COPY) | decoding_next;
      status_pass <= pass_next;
      status_fail <= fail_next;
      st_copying <= (state_next == DRAIN) | (state_next == COPY);
      st_decoding <= decoding_next;
      ckpt_pending <= ckpt_pending_next;
    end
  end

  // configuration captured at START and derived before blk_start
  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_cfg_k (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (accept_start),
    .d       (cmd_k),
    .q       (cfg_k)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_cfg_f1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (accept_start),
    .d       (cmd_f1),
    .q       (cfg_f1)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_cfg_f2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (accept_start),
    .d       (cmd_f2),
    .q       (cfg_f2)
  );

  tdec_gated_register #(
    .WIDTH       (16),
    .RESET       (1'b1),
    .RESET_VALUE (16'd0)
  ) reg_cfg_e (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (accept_start),
    .d       (cmd_e),
    .q       (cfg_e)
  );

  tdec_gated_register #(
    .WIDTH       (4),
    .RESET       (1'b1),
    .RESET_VALUE (4'd1)
  ) reg_limit (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (accept_start),
    .d       ((cmd_iter > 4'd8) ? 4'd8 : cmd_iter),
    .q       (limit)
  );

  tdec_gated_register #(
    .WIDTH       (9),
    .RESET       (1'b1),
    .RESET_VALUE (9'd0)
  ) reg_cfg_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (state == SETUP),
    .d       (cfg_k[11:3]),
    .q       (cfg_b)
  );

  tdec_gated_register #(
    .WIDTH       (10),
    .RESET       (1'b1),
    .RESET_VALUE (10'd0)
  ) reg_cfg_s (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (state == SETUP),
    .d       (cfg_k[11:2]),
    .q       (cfg_s)
  );

  tdec_gated_register #(
    .WIDTH       (7),
    .RESET       (1'b1),
    .RESET_VALUE (7'd0)
  ) reg_cfg_r (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (state == SETUP),
    .d       (7'((cfg_k + 12'd35) >> 5)),
    .q       (cfg_r)
  );

  tdec_gated_register #(
    .WIDTH       (6),
    .RESET       (1'b1),
    .RESET_VALUE (6'd0)
  ) reg_cfg_w (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (state == DERIVE),
    .d       (6'((cfg_s + 10'd15) >> 4)),
    .q       (cfg_w)
  );

  tdec_gated_register #(
    .WIDTH       (8),
    .RESET       (1'b1),
    .RESET_VALUE (8'd0)
  ) reg_cfg_k0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (state == DERIVE),
    .d       ({cfg_r, 1'b0}),
    .q       (cfg_k0)
  );

  tdec_gated_register #(
    .WIDTH       (5),
    .RESET       (1'b1),
    .RESET_VALUE (5'd0)
  ) reg_cfg_nd (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (state == DERIVE),
    .d       (5'({cfg_r, 5'd0} - cfg_k - 12'd4)),
    .q       (cfg_nd)
  );

  // The combiner and the loader leave these unread, so synthesis removes the
  // flops. A gate here would stay in the netlist with no load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_kpi <= '0;
      cfg_ncb <= '0;
    end else if (state == DERIVE) begin
      cfg_kpi <= {cfg_r, 5'd0};
      cfg_ncb <= {cfg_r, 6'd0} + {1'b0, cfg_r, 5'd0};
    end
  end

  // decode bookkeeping
  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b1),
    .RESET_VALUE (24'd0)
  ) reg_ckpt_beats (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (ckpt_cmd),
    .d       (cmd_ckpt),
    .q       (ckpt_beats)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b1),
    .RESET_VALUE (24'd0)
  ) reg_st_crc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (crc_result),
    .d       (crc_remainder),
    .q       (st_crc)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b1),
    .RESET_VALUE (24'd0)
  ) reg_st_snapshot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (snapshot),
    .d       (snapshot_beats),
    .q       (st_snapshot)
  );

  tdec_gated_register #(
    .WIDTH       (4),
    .RESET       (1'b1),
    .RESET_VALUE (4'd0)
  ) reg_iterations (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (accept_start || full_copy || iteration_done),
    .d       ((accept_start || full_copy) ? 4'd0 : iterations + 4'd1),
    .q       (iterations)
  );

  tdec_gated_register #(
    .WIDTH       (8),
    .RESET       (1'b1),
    .RESET_VALUE (8'd0)
  ) reg_st_empties (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (accept_start || (empty_copy && st_empties != 8'hFF)),
    .d       (accept_start ? 8'd0 : st_empties + 8'd1),
    .q       (st_empties)
  );

  tdec_gated_register #(
    .WIDTH       (8),
    .RESET       (1'b1),
    .RESET_VALUE (8'd0)
  ) reg_st_abandoned (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (accept_start || (abandon && st_abandoned != 8'hFF)),
    .d       (accept_start ? 8'd0 : st_abandoned + 8'd1),
    .q       (st_abandoned)
  );

  // the running maximum loads only when it is exceeded, a 10-bit comparison
  // too deep for a gate enable, so it keeps its multiplexers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_half_iter <= '0;
    end else if (accept_start) begin
      st_half_iter <= '0;
    end else if (hi_done && (hi_cycles > st_half_iter)) begin
      st_half_iter <= hi_cycles;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_pending <= 1'b0;
      crc_valid <= 1'b0;
      st_late <= 1'b0;
      st_empty <= 1'b0;
      st_refused <= 1'b0;
    end else begin
      if (crc_start_next) begin
        crc_pending <= 1'b1;
      end else if (crc_done) begin
        crc_pending <= 1'b0;
      end
      // a result that arrives after its decode has ended is ignored
      if (crc_start_next) begin
        crc_valid <= 1'b1;
      end else if (!decoding_next) begin
        crc_valid <= 1'b0;
      end

      if (snapshot) begin
        st_late <= snapshot_late;
      end

      if (full_copy) begin
        st_empty <= 1'b0;
      end
      if (empty_copy) begin
        st_empty <= 1'b1;
      end

      if (start_cmd) begin
        st_refused <= !accept_start;
      end
    end
  end

  assign st_iterations = iterations;
  assign st_streaming = out_busy;
  assign st_beats = comb_beats;
  assign st_discarded = comb_discarded;

  // every unit is clocked for four cycles after reset to reach its idle state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= '1;
    end else begin
      wake <= {wake[2:0], 1'b0};
    end
  end

  // clock enables
  assign clear_phase = (state == CLEAR) | (state == CANCEL);
  assign half_running = (state == HALF);

  // The grant, the running half-iteration and the pending CRC keep a unit's
  // clock on in the cycle of its result pulse, which may fall with busy. The
  // crossbar prepares its constants during the clear, which outlasts them.
  assign en_comb = comb_busy | s_soft_tvalid | blk_start | blk_stop | ckpt_arm | wake[3];
  assign en_load = copy_busy | snapshot | blk_start | comb_clearing | blk_stop | bank_grant | wake[3];
  assign en_xbar = xbar_busy | cfg_load | hi_start | hi_abort | half_running | clear_phase | wake[3];
  assign en_eng = eng_busy | {ENGINES{new_copy | hi_start | hi_abort | hi_end | wake[3]}};
  assign en_es = es_busy | out_busy | crc_start | crc_pending | out_start | (half_running & code2) | hi_abort | wake[3];

endmodule
