module tdec_crossbar_setup #(
  parameter int COPIES = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  logic        convert;
  logic        walking;
  logic        f1_fits;
  logic        f2_fits;

  assign convert = state == CONVERT;
  assign walking = state == WALK;
  assign f1_fits = f1_rest >= divisor;
  assign f2_fits = f2_rest >= divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 1'b0;
      ready <= 1'b0;
    end else if (cfg_load) begin
      state <= CONVERT;
      ready <= 1'b0;
    end else begin
      case (state)
        CONVERT: begin
          if (step == 6'd2) begin
            phase <= 1'b0;
            state <= WALK;
          end
        end
        WALK: begin
          if (step == 6'd32) begin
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

  tdec_gated_register #(
    .WIDTH       (6),
    .RESET       (1'b1),
    .RESET_VALUE (6'd0)
  ) reg_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (cfg_load || convert || walking),
    .d       ((cfg_load || (convert && step == 6'd2) || (walking && step == 6'd32)) ? 6'd0 : step + 6'd1),
    .q       (step)
  );

  tdec_gated_register #(
    .WIDTH       (9),
    .RESET       (1'b1),
    .RESET_VALUE (9'd0)
  ) reg_depth (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (cfg_load),
    .d       (cfg_b),
    .q       (depth)
  );

  // restoring division by depth, one bank bit a cycle from bit 2 down
  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_divisor (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (cfg_load || convert),
    .d       (cfg_load ? {1'b0, cfg_b, 2'b00} : divisor >> 1),
    .q       (divisor)
  );

  tdec_gated_register #(
    .WIDTH       (6),
    .RESET       (1'b1),
    .RESET_VALUE (6'd0)
  ) reg_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (cfg_load || convert),
    .d       (cfg_load ? 6'd0 : {f1_bank[1:0], f1_fits, f2_bank[1:0], f2_fits}),
    .q       ({f1_bank, f2_bank})
  );

  // the remainders load only when the divisor fits, a comparison too deep
  // for a gate enable, so they keep their multiplexers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_rest <= 12'd0;
      f2_rest <= 12'd0;
    end else if (cfg_load) begin
      f1_rest <= cfg_f1;
      f2_rest <= cfg_f2;
    end else if (convert) begin
      if (f1_fits) begin
        f1_rest <= f1_rest - divisor;
      end
      if (f2_fits) begin
        f2_rest <= f2_rest - divisor;
      end
    end
  end

  assign busy = (state != IDLE);

  // walk registers
  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_walk_pi (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking),
    .d       ((step == 6'd0) ? ZERO : pi_sum),
    .q       (walk_pi)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_walk_gap (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking),
    .d       (gap_sum),
    .q       (walk_gap)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_walk_double (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking),
    .d       (double_sum),
    .q       (walk_double)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_walk_delta (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && step == 6'd0),
    .d       (double_sum),
    .q       (walk_delta)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_walk_double32 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && step == 6'd5),
    .d       (walk_double),
    .q       (walk_double32)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_walk_pi14 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && step == 6'd15),
    .d       (walk_pi),
    .q       (walk_pi14)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_walk_negated (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && (step == 6'd6 || step == 6'd9 || step == 6'd16)),
    .d       (negate(negate_y, depth)),
    .q       (walk_negated)
  );

  // captured constants
  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_first_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && !phase && step == 6'd0),
    .d       (gap_sum),
    .q       (first_write)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_first_start (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && !phase && step == 6'd16),
    .d       (walk_pi),
    .q       (first_start)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_first_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && !phase && step == 6'd17),
    .d       (diff),
    .q       (first_step)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_first_jump (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && !phase && step == 6'd32),
    .d       (walk_pi),
    .q       (first_jump)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_second_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && phase && step == 6'd0),
    .d       (gap_sum),
    .q       (second_write)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_second_step_delta (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && phase && step == 6'd0),
    .d       (double_sum),
    .q       (second_step_delta)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_second_jump_delta (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && phase && step == 6'd7),
    .d       (diff),
    .q       (second_jump_delta)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_second_window_delta (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && phase && step == 6'd10),
    .d       (diff),
    .q       (second_window_delta)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_second_start (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && phase && step == 6'd16),
    .d       (walk_pi),
    .q       (second_start)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_second_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && phase && step == 6'd17),
    .d       (diff),
    .q       (second_step)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_second_jump (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (walking && phase && step == 6'd32),
    .d       (walk_pi),
    .q       (second_jump)
  );

  // Constants of the code in use, loaded in the cycle after hi_start. They are
  // registered so that no select reaches the walks in the address generators,
  // and each select copy loads one group of bits to bound its fanout.
  assign first_all  = {first_start, first_step, first_jump, first_write, 36'd0};
  assign second_all = {second_start, second_step, second_jump, second_write,
                       second_step_delta, second_jump_delta, second_window_delta};

  for (genvar g = 0; g < COPIES; g++) begin : group
    localparam int LOW = g * GROUP;
    localparam int BITS = (LOW + GROUP > WIDTH) ? WIDTH - LOW : GROUP;

    tdec_gated_register #(
      .WIDTH       (BITS),
      .RESET       (1'b1),
      .RESET_VALUE ('0)
    ) reg_current (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (select[g]),
      .d       (code2[g] ? second_all[LOW +: BITS] : first_all[LOW +: BITS]),
      .q       (current[LOW +: BITS])
    );
  end

  assign {read_start, read_step, read_jump, write_step, step_delta, jump_delta, window_delta} = current;

endmodule
