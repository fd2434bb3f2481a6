module tdec_engine #(
  parameter int INDEX = 0,
  parameter int LAST = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hi_start,
  input  logic        hi_abort,
  input  logic        hi_end,
  input  logic        code2,
  input  logic        new_copy,
  input  logic [5:0]  num_windows,

  input  logic        in_active,
  input  logic        in_valid,
  input  logic [7:0]  in_sys,
  input  logic [7:0]  in_par,
  input  logic [7:0]  in_apriori,

  output logic        out_valid,
  output logic [7:0]  out_ext,
  output logic        out_hard,

  input  logic [95:0] alpha_prev,
  input  logic [95:0] beta_next,
  input  logic [95:0] beta_tail1,
  input  logic [95:0] beta_tail2,
  output logic [95:0] alpha_end,
  output logic [95:0] beta_start,
  output logic        busy
);

  logic [47:0] buffer_write;
  logic [47:0] buffer_read;
  logic [2:0]  forward_column;
  logic [2:0]  backward_column;
  logic        train_active;
  logic        backward_active;
  logic        forward_active;
  logic [95:0] store_write;
  logic [47:0] store_read;
  logic [7:0]  slot_start;
  logic [8:0]  backward_load;
  logic [8:0]  backward_end;
  logic [8:0]  alpha_load;
  logic [7:0]  beta_capture;
  logic        clear_request;
  logic        flush;

  logic        step_valid;
  logic [8:0]  step_a;
  logic [7:0]  step_b;
  logic        backward_read_valid;
  logic [8:0]  backward_read_a;
  logic [7:0]  backward_read_b;
  logic        forward_read_valid;
  logic [8:0]  forward_read_a;
  logic [7:0]  forward_read_b;

  logic [7:0]  train_valid;
  logic [11:0] train_a;
  logic [11:0] train_b;
  logic [11:0] train_sum;
  logic [8:0]  backward_valid;
  logic [11:0] backward_a;
  logic [11:0] backward_b;
  logic [11:0] backward_sum;
  logic [8:0]  forward_valid;
  logic [11:0] forward_a;
  logic [11:0] forward_b;
  logic [11:0] forward_sum;

  logic [95:0] train_metrics;
  logic [95:0] train_step;
  logic [95:0] backward_metrics;
  logic [95:0] backward_step;
  logic [95:0] alpha_metrics;
  logic [95:0] alpha_step;
  logic [95:0] beta_first;
  logic [11:0] backward_reference;
  logic [11:0] alpha_reference;
  logic [11:0] train_zero;
  logic [11:0] reference_start;
  logic [95:0] start_metrics;
  logic [95:0] end_metrics;
  logic [83:0] beta_relative;

  tdec_engine_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .hi_start        (hi_start),
    .hi_abort        (hi_abort),
    .hi_end          (hi_end),
    .new_copy        (new_copy),
    .num_windows     (num_windows),
    .in_active       (in_active),
    .buffer_write    (buffer_write),
    .buffer_read     (buffer_read),
    .forward_column  (forward_column),
    .backward_column (backward_column),
    .train_active    (train_active),
    .backward_active (backward_active),
    .forward_active  (forward_active),
    .store_write     (store_write),
    .store_read      (store_read),
    .slot_start      (slot_start),
    .backward_load   (backward_load),
    .backward_end    (backward_end),
    .alpha_load      (alpha_load),
    .beta_capture    (beta_capture),
    .clear_request   (clear_request),
    .flush           (flush),
    .busy            (busy)
  );

  tdec_engine_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_active       (in_active),
    .in_valid        (in_valid),
    .in_sys          (in_sys),
    .in_par          (in_par),
    .in_apriori      (in_apriori),
    .write_select    (buffer_write),
    .read_select     (buffer_read),
    .forward_column  (forward_column),
    .backward_column (backward_column),
    .step_valid      (step_valid),
    .step_a          (step_a),
    .step_b          (step_b),
    .backward_valid  (backward_read_valid),
    .backward_a      (backward_read_a),
    .backward_b      (backward_read_b),
    .forward_valid   (forward_read_valid),
    .forward_a       (forward_read_a),
    .forward_b       (forward_read_b)
  );

  // branch values of the three recursions
  tdec_engine_branch #(
    .COPIES (8)
  ) u_train_branch (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .step_valid    (step_valid & train_active),
    .step_a        (step_a),
    .step_b        (step_b),
    .valid         (train_valid),
    .a_value       (train_a),
    .b_value       (train_b),
    .ab_sum        (train_sum)
  );

  tdec_engine_branch #(
    .COPIES (9)
  ) u_backward_branch (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .step_valid    (backward_read_valid & backward_active),
    .step_a        (backward_read_a),
    .step_b        (backward_read_b),
    .valid         (backward_valid),
    .a_value       (backward_a),
    .b_value       (backward_b),
    .ab_sum        (backward_sum)
  );

  tdec_engine_branch #(
    .COPIES (9)
  ) u_forward_branch (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .step_valid    (forward_read_valid & forward_active),
    .step_a        (forward_read_a),
    .step_b        (forward_read_b),
    .valid         (forward_valid),
    .a_value       (forward_a),
    .b_value       (forward_b),
    .ab_sum        (forward_sum)
  );

  tdec_engine_trellis #(
    .BACKWARD (1'b1)
  ) u_train_trellis (
    .metrics       (train_metrics),
    .a_value       (train_a),
    .b_value       (train_b),
    .ab_sum        (train_sum),
    .next_metrics  (train_step)
  );

  tdec_engine_trellis #(
    .BACKWARD (1'b1)
  ) u_backward_trellis (
    .metrics       (backward_metrics),
    .a_value       (backward_a),
    .b_value       (backward_b),
    .ab_sum        (backward_sum),
    .next_metrics  (backward_step)
  );

  tdec_engine_trellis #(
    .BACKWARD (1'b0)
  ) u_forward_trellis (
    .metrics       (alpha_metrics),
    .a_value       (forward_a),
    .b_value       (forward_b),
    .ab_sum        (forward_sum),
    .next_metrics  (alpha_step)
  );

  // recursion registers, one select copy per state
  for (genvar s = 0; s < 8; s++) begin : state
    logic [11:0] train;
    logic [11:0] backward;
    logic [11:0] alpha;
    logic [11:0] beta;
    logic [11:0] train_value;
    logic [11:0] backward_start;

    assign train_value = train_valid[s] ? train_step[12*s +: 12] : train;
    assign backward_start = backward_end[s] ? end_metrics[12*s +: 12] : train_value;

    // training restarts from zero in every slot
    tdec_gated_register #(
      .WIDTH       (12),
      .RESET       (1'b1),
      .RESET_VALUE ('0)
    ) reg_train (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (slot_start[s] | train_valid[s]),
      .d       (slot_start[s] ? 12'd0 : train_step[12*s +: 12]),
      .q       (train)
    );

    // the backward recursion starts from the training result or the end boundary
    tdec_gated_register #(
      .WIDTH       (12),
      .RESET       (1'b1),
      .RESET_VALUE ('0)
    ) reg_backward (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (backward_load[s] | backward_valid[s]),
      .d       (backward_load[s] ? backward_start : backward_step[12*s +: 12]),
      .q       (backward)
    );

    tdec_gated_register #(
      .WIDTH       (12),
      .RESET       (1'b1),
      .RESET_VALUE ('0)
    ) reg_alpha (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (alpha_load[s] | forward_valid[s]),
      .d       (alpha_load[s] ? start_metrics[12*s +: 12] : alpha_step[12*s +: 12]),
      .q       (alpha)
    );

    // step 0 of a segment is always a real step, so the capture needs no hold;
    // engine 0 has no engine below it to read the capture, so it has no register
    if (INDEX != 0) begin : capture
      tdec_gated_register #(
        .WIDTH       (12),
        .RESET       (1'b1),
        .RESET_VALUE ('0)
      ) reg_beta (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (beta_capture[s]),
        .d       (backward_step[12*s +: 12]),
        .q       (beta)
      );
    end else begin : no_capture
      assign beta = '0;
    end

    assign train_metrics[12*s +: 12] = train;
    assign backward_metrics[12*s +: 12] = backward;
    assign alpha_metrics[12*s +: 12] = alpha;
    assign beta_first[12*s +: 12] = beta;
  end

  // state 0 copies for the normalisation subtractors, which would otherwise
  // put 14 more pins on every state 0 bit
  assign train_zero = train_valid[0] ? train_step[11:0] : train_metrics[11:0];
  assign reference_start = backward_end[8] ? end_metrics[11:0] : train_zero;

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE ('0)
  ) reg_backward_reference (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (backward_load[8] | backward_valid[8]),
    .d       (backward_load[8] ? reference_start : backward_step[11:0]),
    .q       (backward_reference)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE ('0)
  ) reg_alpha_reference (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (alpha_load[8] | forward_valid[8]),
    .d       (alpha_load[8] ? start_metrics[11:0] : alpha_step[11:0]),
    .q       (alpha_reference)
  );

  tdec_engine_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beta           (backward_metrics[95:12]),
    .beta_reference (backward_reference),
    .write_select   (store_write),
    .read_select    (store_read),
    .normalized     (beta_relative)
  );

  tdec_engine_llr u_llr (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .kill            (hi_abort),
    .valid           (forward_valid[8]),
    .a_value         (forward_a),
    .b_value         (forward_b),
    .alpha           (alpha_metrics),
    .alpha_reference (alpha_reference),
    .beta            (beta_relative),
    .out_valid       (out_valid),
    .out_ext         (out_ext),
    .out_hard        (out_hard)
  );

  tdec_engine_boundary #(
    .HAS_START (INDEX != 0),
    .HAS_END   (INDEX != LAST)
  ) u_boundary (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hi_start      (hi_start),
    .hi_end        (hi_end),
    .code2         (code2),
    .clear_request (clear_request),
    .alpha_prev    (alpha_prev),
    .beta_next     (beta_next),
    .beta_tail1    (beta_tail1),
    .beta_tail2    (beta_tail2),
    .start_metrics (start_metrics),
    .end_metrics   (end_metrics)
  );

  assign alpha_end = alpha_metrics;
  assign beta_start = beta_first;

endmodule
