module tdec_crossbar_setup #(
  parameter int COPIES = 7
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_load,
  input  logic [8:0]  cfg_b,
  input  logic [11:0] cfg_f1,
  input  logic [11:0] cfg_f2,
  output logic        ready,
  output logic        busy,

  input  logic [COPIES-1:0] select,
  input  logic [COPIES-1:0] code2,

  output logic [11:0] read_start,
  output logic [11:0] read_step,
  output logic [11:0] read_jump,
  output logic [11:0] write_step,
  output logic [11:0] step_delta,
  output logic [11:0] jump_delta,
  output logic [11:0] window_delta
);

  // Every value is kept as {bank, offset} modulo K. For each code the walk
  // below steps the interleaver from step 0 to step 31 and takes:
  //   read_start   pi(15)
  //   read_step    pi(14) - pi(15)
  //   read_jump    pi(31) - pi(0)
  //   write_step   pi(1) - pi(0)
  //   step_delta   2 f2
  //   jump_delta   -62 f2
  //   window_delta 992 f2
  // The first code is the same walk with f1 = 1 and f2 = 0.

  localparam logic [11:0] ZERO = 12'd0;
  localparam logic [11:0] ONE  = 12'd1;

  function automatic logic [11:0] negate(input logic [11:0] value, input logic [8:0] depth);
    logic [2:0] bank;
    logic [8:0] offset;
    if (value[8:0] == 9'd0) begin
      bank   = 3'd0 - value[11:9];
      offset = 9'd0;
    end else begin
      bank   = 3'd7 - value[11:9];
      offset = depth - value[8:0];
    end
    return {bank, offset};
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    CONVERT,
    WALK
  } state_t;

  state_t      state;
  logic        phase;
  logic [5:0]  step;
  logic [8:0]  depth;
  logic [2:0]  f1_bank;
  logic [2:0]  f2_bank;
  logic [11:0] f1_rest;
  logic [11:0] f2_rest;
  logic [11:0] divisor;

  logic [11:0] walk_pi;
  logic [11:0] walk_gap;
  logic [11:0] walk_double;
  logic [11:0] walk_delta;
  logic [11:0] walk_pi14;
  logic [11:0] walk_double32;

  logic [11:0] first_start;
  logic [11:0] first_step;
  logic [11:0] first_jump;
  logic [11:0] first_write;
  logic [11:0] second_start;
  logic [11:0] second_step;
  logic [11:0] second_jump;
  logic [11:0] second_write;
  logic [11:0] second_step_delta;
  logic [11:0] second_jump_delta;
  logic [11:0] second_window_delta;

  localparam int WIDTH = 7 * 12;
  localparam int GROUP = (WIDTH + COPIES - 1) / COPIES;

  logic [WIDTH-1:0] first_all;
  logic [WIDTH-1:0] second_all;
  logic [WIDTH-1:0] current;

  // walk datapath
  logic [11:0] f1_walk;
  logic [11:0] f2_walk;
  logic [11:0] gap_x;
  logic [11:0] gap_y;
  logic [11:0] double_x;
  logic [11:0] diff_x;
  logic [11:0] negate_y;
  logic [11:0] walk_negated;
  logic [11:0] pi_sum;
  logic [11:0] gap_sum;
  logic [11:0] double_sum;
  logic [11:0] diff;

  assign f1_walk  = phase ? {f1_bank, f1_rest[8:0]} : ONE;
  assign f2_walk  = phase ? {f2_bank, f2_rest[8:0]} : ZERO;
  assign gap_x    = (step == 6'd0) ? f1_walk : walk_gap;
  assign gap_y    = (step == 6'd0) ? f2_walk : walk_delta;
  assign double_x = (step == 6'd0) ? f2_walk : walk_double;

  // differences take two steps, a negation into walk_negated and then an addition
  always_comb begin
    negate_y = walk_pi;
    diff_x   = walk_pi14;
    if (step == 6'd6) begin
      negate_y = walk_double;
    end else if (step == 6'd9) begin
      negate_y = walk_double32;
    end
    if (step == 6'd7) begin
      diff_x = walk_delta;
    end else if (step == 6'd10) begin
      diff_x = walk_double;
    end
  end

  tdec_crossbar_mod_add u_pi_add (
    .depth (depth),
    .x     (walk_pi),
    .y     (walk_gap),
    .sum   (pi_sum)
  );

  tdec_crossbar_mod_add u_gap_add (
    .depth (depth),
    .x     (gap_x),
    .y     (gap_y),
    .sum   (gap_sum)
  );

  tdec_crossbar_mod_add u_double_add (
    .depth (depth),
    .x     (double_x),
    .y     (double_x),
    .sum   (double_sum)
  );

  tdec_crossbar_mod_add u_diff_add (
    .depth (depth),
    .x     (diff_x),
    .y     (walk_negated),
    .sum   (diff)
  );

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      phase    <= 1'b0;
      step     <= 6'd0;
      ready    <= 1'b0;
      depth    <= 9'd0;
      f1_bank  <= 3'd0;
      f2_bank  <= 3'd0;
      f1_rest  <= 12'd0;
      f2_rest  <= 12'd0;
      divisor  <= 12'd0;
    end else if (cfg_load) begin
      state    <= CONVERT;
      ready    <= 1'b0;
      step     <= 6'd0;
      depth    <= cfg_b;
      divisor  <= {1'b0, cfg_b, 2'b00};
      f1_rest  <= cfg_f1;
      f2_rest  <= cfg_f2;
      f1_bank  <= 3'd0;
      f2_bank  <= 3'd0;
    end else begin
      case (state)
        // restoring division by depth, one bank bit a cycle from bit 2 down
        CONVERT: begin
          f1_bank <= {f1_bank[1:0], f1_rest >= divisor};
          f2_bank <= {f2_bank[1:0], f2_rest >= divisor};
          if (f1_rest >= divisor) begin
            f1_rest <= f1_rest - divisor;
          end
          if (f2_rest >= divisor) begin
            f2_rest <= f2_rest - divisor;
          end
          divisor <= divisor >> 1;
          step    <= step + 6'd1;
          if (step == 6'd2) begin
            phase <= 1'b0;
            step  <= 6'd0;
            state <= WALK;
          end
        end
        WALK: begin
          step <= step + 6'd1;
          if (step == 6'd32) begin
            step  <= 6'd0;
            phase <= 1'b1;
            if (phase) begin
              state <= IDLE;
              ready <= 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // walk registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_pi       <= 12'd0;
      walk_gap      <= 12'd0;
      walk_double   <= 12'd0;
      walk_delta    <= 12'd0;
      walk_pi14     <= 12'd0;
      walk_double32 <= 12'd0;
      walk_negated  <= 12'd0;
    end else if (state == WALK) begin
      walk_pi     <= (step == 6'd0) ? ZERO : pi_sum;
      walk_gap    <= gap_sum;
      walk_double <= double_sum;
      if (step == 6'd0) begin
        walk_delta <= double_sum;
      end
      if (step == 6'd5) begin
        walk_double32 <= walk_double;
      end
      if (step == 6'd15) begin
        walk_pi14 <= walk_pi;
      end
      if (step == 6'd6 || step == 6'd9 || step == 6'd16) begin
        walk_negated <= negate(negate_y, depth);
      end
    end
  end

  // captured constants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_start         <= 12'd0;
      first_step          <= 12'd0;
      first_jump          <= 12'd0;
      first_write         <= 12'd0;
      second_start        <= 12'd0;
      second_step         <= 12'd0;
      second_jump         <= 12'd0;
      second_write        <= 12'd0;
      second_step_delta   <= 12'd0;
      second_jump_delta   <= 12'd0;
      second_window_delta <= 12'd0;
    end else if (state == WALK) begin
      if (!phase) begin
        if (step == 6'd0) begin
          first_write <= gap_sum;
        end
        if (step == 6'd16) begin
          first_start <= walk_pi;
        end
        if (step == 6'd17) begin
          first_step <= diff;
        end
        if (step == 6'd32) begin
          first_jump <= walk_pi;
        end
      end else begin
        if (step == 6'd0) begin
          second_write      <= gap_sum;
          second_step_delta <= double_sum;
        end
        if (step == 6'd7) begin
          second_jump_delta <= diff;
        end
        if (step == 6'd10) begin
          second_window_delta <= diff;
        end
        if (step == 6'd16) begin
          second_start <= walk_pi;
        end
        if (step == 6'd17) begin
          second_step <= diff;
        end
        if (step == 6'd32) begin
          second_jump <= walk_pi;
        end
      end
    end
  end

  // Constants of the code in use, loaded in the cycle after hi_start. They are
  // registered so that no select reaches the walks in the address generators,
  // and each select copy loads one group of bits to bound its fanout.
  assign first_all  = {first_start, first_step, first_jump, first_write, 36'd0};
  assign second_all = {second_start, second_step, second_jump, second_write,
                       second_step_delta, second_jump_delta, second_window_delta};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (select[i / GROUP]) begin
          current[i] <= code2[i / GROUP] ? second_all[i] : first_all[i];
        end
      end
    end
  end

  assign {read_start, read_step, read_jump, write_step, step_delta, jump_delta, window_delta} = current;

endmodule
