module tdec_apb_slave (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        bus_ready,
  input  logic        core_ready,

  output logic        cmd_req,
  input  logic        cmd_ack,
  output logic [1:0]  cmd_hold_code,
  output logic [11:0] cmd_hold_k,
  output logic [11:0] cmd_hold_f1,
  output logic [11:0] cmd_hold_f2,
  output logic [15:0] cmd_hold_e,
  output logic [3:0]  cmd_hold_iter,
  output logic [23:0] cmd_hold_ckpt,

  input  logic        status_req,
  output logic        status_ack,
  input  logic [9:0]  status_hold_flags,
  input  logic [23:0] status_hold_beats,
  input  logic [23:0] status_hold_snapshot,
  input  logic [23:0] status_hold_discarded,
  input  logic [19:0] status_hold_decode,
  input  logic [23:0] status_hold_crc,
  input  logic [9:0]  status_hold_half_iter
);

  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_COMMAND = 10'd1;
  localparam logic [9:0] REG_BLOCK_SIZE = 10'd2;
  localparam logic [9:0] REG_INTERLEAVER = 10'd3;
  localparam logic [9:0] REG_REPETITION = 10'd4;
  localparam logic [9:0] REG_ITERATIONS = 10'd5;
  localparam logic [9:0] REG_CHECKPOINT = 10'd6;
  localparam logic [9:0] REG_STATUS = 10'd8;
  localparam logic [9:0] REG_BEATS = 10'd9;
  localparam logic [9:0] REG_SNAPSHOT = 10'd10;
  localparam logic [9:0] REG_DISCARDED = 10'd11;
  localparam logic [9:0] REG_DECODE = 10'd12;
  localparam logic [9:0] REG_CRC = 10'd13;
  localparam logic [9:0] REG_HALF_ITER = 10'd14;

  localparam logic [31:0] IDENTIFIER = 32'h7DEC_0100;

  localparam logic [1:0] CMD_START = 2'd1;
  localparam logic [1:0] CMD_STOP = 2'd2;
  localparam logic [1:0] CMD_CHECKPOINT = 2'd3;

  logic        cmd_ack_sync;
  logic        core_ready_sync;
  logic        status_req_sync;
  logic [1:0]  settle;

  logic [11:0] block_size;
  logic [11:0] f1;
  logic [11:0] f2;
  logic [15:0] repetition;
  logic [3:0]  iterations;
  logic [23:0] checkpoint;

  logic [9:0]  copy_flags;
  logic [23:0] copy_beats;
  logic [23:0] copy_snapshot;
  logic [23:0] copy_discarded;
  logic [19:0] copy_decode;
  logic [23:0] copy_crc;
  logic [9:0]  copy_half_iter;

  logic [9:0]  word;
  logic        access;
  logic        listed;
  logic        writable;
  logic        command_write;
  logic        command_free;
  logic        command_busy;
  logic        core_reset;
  logic        error;
  logic        write_enable;
  logic        raise;
  logic [31:0] read_data;
  logic [11:0] status_word;
  logic        copy_load;

  // synchronizers from the core clock
  tdec_sync u_sync_cmd_ack (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (cmd_ack),
    .q     (cmd_ack_sync)
  );

  tdec_sync u_sync_core_ready (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  tdec_sync u_sync_status_req (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  // the synchronizer outputs are valid two edges after reset
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle <= 2'd0;
    end else if (!settle[1]) begin
      settle <= settle + 2'd1;
    end
  end

  assign bus_ready = settle[1];

  // access decode
  assign word = apb_paddr[11:2];
  assign access = apb_psel & apb_penable & !apb_pready;

  assign command_write = apb_pwrite & (((word == REG_COMMAND) & ((apb_pwdata[1:0] == CMD_START) | (apb_pwdata[1:0] == CMD_STOP))) | (word == REG_CHECKPOINT));
  assign command_free = bus_ready & core_ready_sync & !cmd_req & !cmd_ack_sync;
  assign command_busy = !bus_ready | cmd_req | cmd_ack_sync;
  assign core_reset = bus_ready & !core_ready_sync;

  assign status_word = {copy_flags[9], core_reset, copy_flags[8:7], command_busy, copy_flags[6:0]};

  always_comb begin
    listed = 1'b1;
    writable = 1'b0;
    read_data = '0;
    case (word)
      REG_ID: begin
        read_data = IDENTIFIER;
      end
      REG_COMMAND: begin
        writable = 1'b1;
      end
      REG_BLOCK_SIZE: begin
        writable = 1'b1;
        read_data[11:0] = block_size;
      end
      REG_INTERLEAVER: begin
        writable = 1'b1;
        read_data[11:0] = f1;
        read_data[27:16] = f2;
      end
      REG_REPETITION: begin
        writable = 1'b1;
        read_data[15:0] = repetition;
      end
      REG_ITERATIONS: begin
        writable = 1'b1;
        read_data[3:0] = iterations;
      end
      REG_CHECKPOINT: begin
        writable = 1'b1;
        read_data[23:0] = checkpoint;
      end
      REG_STATUS: begin
        read_data[11:0] = status_word;
      end
      REG_BEATS: begin
        read_data[23:0] = copy_beats;
      end
      REG_SNAPSHOT: begin
        read_data[23:0] = copy_snapshot;
      end
      REG_DISCARDED: begin
        read_data[23:0] = copy_discarded;
      end
      REG_DECODE: begin
        read_data[3:0] = copy_decode[3:0];
        read_data[15:8] = copy_decode[11:4];
        read_data[23:16] = copy_decode[19:12];
      end
      REG_CRC: begin
        read_data[23:0] = copy_crc;
      end
      REG_HALF_ITER: begin
        read_data[9:0] = copy_half_iter;
      end
      default: begin
        listed = 1'b0;
      end
    endcase
  end

  assign error = !listed | (apb_pwrite & !writable) | (command_write & !command_free);
  assign write_enable = access & apb_pwrite & !error;
  assign raise = write_enable & command_write;

  // response one cycle after the first access cycle
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access & error;
      apb_prdata <= (access & !apb_pwrite) ? read_data : '0;
    end
  end

  // configuration registers
  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd2560)
  ) reg_block_size (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .scan_en (scan_en),
    .load    (write_enable && word == REG_BLOCK_SIZE),
    .d       (apb_pwdata[11:0]),
    .q       (block_size)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b1),
    .RESET_VALUE ({12'd80, 12'd39})
  ) reg_interleaver (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .scan_en (scan_en),
    .load    (write_enable && word == REG_INTERLEAVER),
    .d       ({apb_pwdata[27:16], apb_pwdata[11:0]}),
    .q       ({f2, f1})
  );

  tdec_gated_register #(
    .WIDTH       (16),
    .RESET       (1'b1),
    .RESET_VALUE (16'd3040)
  ) reg_repetition (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .scan_en (scan_en),
    .load    (write_enable && word == REG_REPETITION),
    .d       (apb_pwdata[15:0]),
    .q       (repetition)
  );

  tdec_gated_register #(
    .WIDTH       (4),
    .RESET       (1'b1),
    .RESET_VALUE (4'd8)
  ) reg_iterations (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .scan_en (scan_en),
    .load    (write_enable && word == REG_ITERATIONS),
    .d       (apb_pwdata[3:0]),
    .q       (iterations)
  );

  // checkpoint count
  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b1),
    .RESET_VALUE (24'd0)
  ) reg_checkpoint (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .scan_en (scan_en),
    .load    (write_enable && word == REG_CHECKPOINT),
    .d       (apb_pwdata[23:0]),
    .q       (checkpoint)
  );

  // command request, lowered once the acknowledge is seen
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cmd_req <= 1'b0;
    end else if (raise) begin
      cmd_req <= 1'b1;
    end else if (cmd_ack_sync) begin
      cmd_req <= 1'b0;
    end
  end

  // Held command data have no reset, so that an APB reset never changes
  // them under a request that the core may still be taking.
  always_ff @(posedge apb_pclk) begin
    if (raise) begin
      cmd_hold_code <= (word == REG_CHECKPOINT) ? CMD_CHECKPOINT : apb_pwdata[1:0];
    end
  end

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b0)
  ) reg_cmd_hold_k (
    .clk     (apb_pclk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (raise),
    .d       (block_size),
    .q       (cmd_hold_k)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b0)
  ) reg_cmd_hold_f1 (
    .clk     (apb_pclk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (raise),
    .d       (f1),
    .q       (cmd_hold_f1)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b0)
  ) reg_cmd_hold_f2 (
    .clk     (apb_pclk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (raise),
    .d       (f2),
    .q       (cmd_hold_f2)
  );

  tdec_gated_register #(
    .WIDTH       (16),
    .RESET       (1'b0)
  ) reg_cmd_hold_e (
    .clk     (apb_pclk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (raise),
    .d       (repetition),
    .q       (cmd_hold_e)
  );

  tdec_gated_register #(
    .WIDTH       (4),
    .RESET       (1'b0)
  ) reg_cmd_hold_iter (
    .clk     (apb_pclk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (raise),
    .d       (iterations),
    .q       (cmd_hold_iter)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b0)
  ) reg_cmd_hold_ckpt (
    .clk     (apb_pclk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .load    (raise),
    .d       ((word == REG_CHECKPOINT) ? apb_pwdata[23:0] : checkpoint),
    .q       (cmd_hold_ckpt)
  );

  // status copies from the core, cleared while the core is in reset
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_req_sync & !status_ack) begin
      status_ack <= 1'b1;
    end else if (!status_req_sync & status_ack) begin
      status_ack <= 1'b0;
    end
  end

  assign copy_load = !core_ready_sync || (status_req_sync && !status_ack);

  tdec_gated_register #(
    .WIDTH       (10),
    .RESET       (1'b1),
    .RESET_VALUE (10'd0)
  ) reg_copy_flags (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .scan_en (scan_en),
    .load    (copy_load),
    .d       (core_ready_sync ? status_hold_flags : 10'd0),
    .q       (copy_flags)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b1),
    .RESET_VALUE (24'd0)
  ) reg_copy_beats (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .scan_en (scan_en),
    .load    (copy_load),
    .d       (core_ready_sync ? status_hold_beats : 24'd0),
    .q       (copy_beats)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b1),
    .RESET_VALUE (24'd0)
  ) reg_copy_snapshot (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .scan_en (scan_en),
    .load    (copy_load),
    .d       (core_ready_sync ? status_hold_snapshot : 24'd0),
    .q       (copy_snapshot)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b1),
    .RESET_VALUE (24'd0)
  ) reg_copy_discarded (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .scan_en (scan_en),
    .load    (copy_load),
    .d       (core_ready_sync ? status_hold_discarded : 24'd0),
    .q       (copy_discarded)
  );

  tdec_gated_register #(
    .WIDTH       (20),
    .RESET       (1'b1),
    .RESET_VALUE (20'd0)
  ) reg_copy_decode (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .scan_en (scan_en),
    .load    (copy_load),
    .d       (core_ready_sync ? status_hold_decode : 20'd0),
    .q       (copy_decode)
  );

  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b1),
    .RESET_VALUE (24'd0)
  ) reg_copy_crc (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .scan_en (scan_en),
    .load    (copy_load),
    .d       (core_ready_sync ? status_hold_crc : 24'd0),
    .q       (copy_crc)
  );

  tdec_gated_register #(
    .WIDTH       (10),
    .RESET       (1'b1),
    .RESET_VALUE (10'd0)
  ) reg_copy_half_iter (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .scan_en (scan_en),
    .load    (copy_load),
    .d       (core_ready_sync ? status_hold_half_iter : 10'd0),
    .q       (copy_half_iter)
  );

endmodule
