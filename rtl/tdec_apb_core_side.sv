module tdec_apb_core_side (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        bus_ready,
  output logic        core_ready,

  input  logic        cmd_req,
  output logic        cmd_ack,
  input  logic [1:0]  cmd_hold_code,
  input  logic [11:0] cmd_hold_k,
  input  logic [11:0] cmd_hold_f1,
  input  logic [11:0] cmd_hold_f2,
  input  logic [15:0] cmd_hold_e,
  input  logic [3:0]  cmd_hold_iter,
  input  logic [23:0] cmd_hold_ckpt,

  output logic        cmd_valid,
  output logic [1:0]  cmd_code,
  output logic [11:0] cmd_k,
  output logic [11:0] cmd_f1,
  output logic [11:0] cmd_f2,
  output logic [15:0] cmd_e,
  output logic [3:0]  cmd_iter,
  output logic [23:0] cmd_ckpt,

  output logic        status_req,
  input  logic        status_ack,
  output logic [9:0]  status_hold_flags,
  output logic [23:0] status_hold_beats,
  output logic [23:0] status_hold_snapshot,
  output logic [23:0] status_hold_discarded,
  output logic [19:0] status_hold_decode,
  output logic [23:0] status_hold_crc,
  output logic [9:0]  status_hold_half_iter,

  input  logic        st_active,
  input  logic        st_copying,
  input  logic        st_decoding,
  input  logic        st_passed,
  input  logic        st_failed,
  input  logic        st_late,
  input  logic        st_empty,
  input  logic        st_refused,
  input  logic        st_streaming,
  input  logic [23:0] st_beats,
  input  logic [23:0] st_snapshot,
  input  logic [23:0] st_discarded,
  input  logic [3:0]  st_iterations,
  input  logic [7:0]  st_abandoned,
  input  logic [7:0]  st_empties,
  input  logic [23:0] st_crc,
  input  logic [9:0]  st_half_iter
);

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_WAIT,
    CMD_ACK
  } cmd_state_t;

  logic       cmd_req_sync;
  logic       bus_ready_sync;
  logic       status_ack_sync;
  logic [3:0] settle;
  logic       fresh;
  cmd_state_t cmd_state;
  logic [1:0] wait_count;
  logic       status_sent;
  logic       aborted;
  logic       take;
  logic       capture;
  logic       status_load;

  // synchronizers from the APB clock
  tdec_sync u_sync_cmd_req (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cmd_req),
    .q     (cmd_req_sync)
  );

  tdec_sync u_sync_bus_ready (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bus_ready),
    .q     (bus_ready_sync)
  );

  tdec_sync u_sync_status_ack (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // The core waits 16 cycles after reset before it answers or sends. This
  // fills the synchronizers and outlasts the three APB cycles in which the
  // APB side can still copy a status word whose request the reset removed.
  tdec_gated_register #(
    .WIDTH       (4),
    .RESET       (1'b1),
    .RESET_VALUE (4'd0)
  ) reg_settle (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (!core_ready),
    .d       (settle + 4'd1),
    .q       (settle)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      fresh <= 1'b1;
    end else begin
      core_ready <= core_ready | (&settle);
      if (core_ready) begin
        fresh <= 1'b0;
      end
    end
  end

  // command receiver
  assign take = (cmd_state == CMD_IDLE) & core_ready & bus_ready_sync & cmd_req_sync;
  assign status_load = core_ready & bus_ready_sync & !status_req & !status_ack_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_state <= CMD_IDLE;
      cmd_ack <= 1'b0;
      cmd_valid <= 1'b0;
      wait_count <= '0;
      status_sent <= 1'b0;
      aborted <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      case (cmd_state)
        CMD_IDLE: begin
          if (take) begin
            // a request already high when the core leaves reset is answered
            // but not executed
            cmd_valid <= !fresh;
            aborted <= fresh;
            wait_count <= '0;
            status_sent <= 1'b0;
            cmd_state <= CMD_WAIT;
          end
        end
        // The acknowledge waits for a status word loaded at least four cycles
        // after the command, so that STATUS already shows the command's effect
        // when command_busy falls.
        CMD_WAIT: begin
          if (wait_count != 2'd3) begin
            wait_count <= wait_count + 2'd1;
          end
          if (!bus_ready_sync) begin
            cmd_state <= CMD_IDLE;
          end else if (status_sent) begin
            cmd_ack <= 1'b1;
            cmd_state <= CMD_ACK;
          end else if (status_load & (wait_count == 2'd3)) begin
            status_sent <= 1'b1;
          end
        end
        CMD_ACK: begin
          if (!cmd_req_sync) begin
            cmd_ack <= 1'b0;
            cmd_state <= CMD_IDLE;
          end
        end
        default: begin
          cmd_ack <= 1'b0;
          cmd_state <= CMD_IDLE;
        end
      endcase
    end
  end

  // command capture, qualified by the synchronized request
  assign capture = take & !fresh;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_code <= '0;
    end else if (capture) begin
      cmd_code <= cmd_hold_code;
    end
  end

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_cmd_k (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (cmd_hold_k),
    .q       (cmd_k)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_cmd_f1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (cmd_hold_f1),
    .q       (cmd_f1)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_cmd_f2 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (cmd_hold_f2),
    .q       (cmd_f2)
  );

  tdec_gated_register #(
    .WIDTH       (16),
    .RESET       (1'b1),
    .RESET_VALUE (16'd0)
  ) reg_cmd_e (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (cmd_hold_e),
    .q       (cmd_e)
  );

  tdec_gated_register #(
    .WIDTH       (4),
    .RESET       (1'b1),
    .RESET_VALUE (4'd0)
  ) reg_cmd_iter (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (cmd_hold_iter),
    .q       (cmd_iter)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b1),
    .RESET_VALUE (24'd0)
  ) reg_cmd_ckpt (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (cmd_hold_ckpt),
    .q       (cmd_ckpt)
  );

  // status sender, which withdraws a word that an APB reset leaves waiting so
  // that the first copy after that reset is a new one
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= 1'b1;
    end else if (status_req & (status_ack_sync | !bus_ready_sync)) begin
      status_req <= 1'b0;
    end
  end

  // Held status words have no reset, so that a core reset never changes them
  // under a request that the APB side may still be taking.
  tdec_gated_register #(
    .WIDTH       (10),
    .RESET       (1'b0)
  ) reg_status_hold_flags (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (status_load),
    .d       ({st_streaming, st_refused, aborted, st_empty, st_late, st_failed, st_passed, st_decoding, st_copying, st_active}),
    .q       (status_hold_flags)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b0)
  ) reg_status_hold_beats (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (status_load),
    .d       (st_beats),
    .q       (status_hold_beats)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b0)
  ) reg_status_hold_snapshot (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (status_load),
    .d       (st_snapshot),
    .q       (status_hold_snapshot)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b0)
  ) reg_status_hold_discarded (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (status_load),
    .d       (st_discarded),
    .q       (status_hold_discarded)
  );

  tdec_gated_register #(
    .WIDTH       (20),
    .RESET       (1'b0)
  ) reg_status_hold_decode (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (status_load),
    .d       ({st_empties, st_abandoned, st_iterations}),
    .q       (status_hold_decode)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b0)
  ) reg_status_hold_crc (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (status_load),
    .d       (st_crc),
    .q       (status_hold_crc)
  );

  tdec_gated_register #(
    .WIDTH       (10),
    .RESET       (1'b0)
  ) reg_status_hold_half_iter (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (status_load),
    .d       (st_half_iter),
    .q       (status_hold_half_iter)
  );

endmodule
