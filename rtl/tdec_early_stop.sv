module tdec_early_stop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  cfg_k,
  input  logic [8:0]   cfg_b,

  input  logic [7:0]   hd_we,
  input  logic [8*9-1:0] hd_addr,
  input  logic [7:0]   hd_bit,

  input  logic         crc_start,
  output logic         crc_done,
  output logic         crc_pass,
  output logic [23:0]  crc_remainder,

  input  logic         out_start,
  output logic         out_busy,
  output logic         busy,

  output logic         m_dec_tvalid,
  input  logic         m_dec_tready,
  output logic [31:0]  m_dec_tdata,
  output logic         m_dec_tlast
);

  localparam int SEGMENTS = 8;
  localparam int CHUNKS = 10;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    CHECK,
    FINISH,
    STREAM,
    DRAIN
  } state_t;

  state_t state;

  // block size, latched at crc_start and kept for the stream
  logic        sized;
  logic [3:0]  chunks;
  logic [5:0]  last_length;
  logic [4:0]  pad;
  logic [6:0]  beats;
  logic [3:0]  tail_bytes;
  logic [3:0]  chunks_value;

  logic        size_load;
  logic [3:0]  tail_bytes_value;

  assign chunks_value = 4'((cfg_b + 9'd31) >> 5);
  assign size_load = crc_start && state == IDLE && !out_busy;

  always_comb begin
    case (cfg_k[4:3] + 2'd1)
      2'd1:    tail_bytes_value = 4'h1;
      2'd2:    tail_bytes_value = 4'h3;
      2'd3:    tail_bytes_value = 4'h7;
      default: tail_bytes_value = 4'hf;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sized <= 1'b0;
    end else if (size_load) begin
      sized <= 1'b1;
    end
  end

  tdec_gated_register #(
    .WIDTH       (4),
    .RESET       (1'b1),
    .RESET_VALUE (4'd1)
  ) reg_chunks (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (size_load),
    .d       (chunks_value),
    .q       (chunks)
  );

  tdec_gated_register #(
    .WIDTH       (6),
    .RESET       (1'b1),
    .RESET_VALUE (6'd32)
  ) reg_last_length (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (size_load),
    .d       (6'(cfg_b - {chunks_value - 4'd1, 5'd0})),
    .q       (last_length)
  );

  tdec_gated_register #(
    .WIDTH       (5),
    .RESET       (1'b1),
    .RESET_VALUE (5'd0)
  ) reg_pad (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (size_load),
    .d       (5'd0 - cfg_k[4:0]),
    .q       (pad)
  );

  tdec_gated_register #(
    .WIDTH       (7),
    .RESET       (1'b1),
    .RESET_VALUE (7'd1)
  ) reg_beats (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (size_load),
    .d       (7'((cfg_k + 12'd7) >> 5)),
    .q       (beats)
  );

  tdec_gated_register #(
    .WIDTH       (4),
    .RESET       (1'b1),
    .RESET_VALUE (4'hf)
  ) reg_tail_bytes (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (size_load),
    .d       (tail_bytes_value),
    .q       (tail_bytes)
  );

  // chunk walk over the segments in natural order
  logic                         walk_start;
  logic                         walk_step;
  logic                         have_chunk;
  logic [2:0]                   segment;
  logic [3:0]                   chunk;
  logic [SEGMENTS*CHUNKS-1:0]   chunk_select;
  logic [5:0]                   length;
  logic [31:0]                  length_mask;
  logic                         have_next;
  logic [2:0]                   segment_next;
  logic [3:0]                   chunk_next;
  logic [5:0]                   length_next;

  always_comb begin
    have_next    = have_chunk;
    segment_next = segment;
    chunk_next   = chunk;
    if (walk_start) begin
      have_next    = 1'b1;
      segment_next = 3'd0;
      chunk_next   = 4'd0;
    end else if (walk_step) begin
      if (chunk == chunks - 4'd1) begin
        chunk_next   = 4'd0;
        segment_next = segment + 3'd1;
        if (segment == 3'(SEGMENTS - 1)) begin
          have_next = 1'b0;
        end
      end else begin
        chunk_next = chunk + 4'd1;
      end
    end
    length_next = (chunk_next == chunks - 4'd1) ? last_length : 6'd32;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_chunk   <= 1'b0;
      segment      <= 3'd0;
      chunk        <= 4'd0;
      chunk_select <= '0;
      length       <= 6'd0;
      length_mask  <= '0;
    end else begin
      have_chunk <= have_next;
      segment    <= segment_next;
      chunk      <= chunk_next;
      length     <= length_next;
      for (int s = 0; s < SEGMENTS; s++) begin
        for (int i = 0; i < CHUNKS; i++) begin
          chunk_select[CHUNKS*s + i] <= have_next && segment_next == 3'(s) && chunk_next == 4'(i);
        end
      end
      for (int b = 0; b < 32; b++) begin
        length_mask[b] <= 6'(b) < length_next;
      end
    end
  end

  // hard-decision array
  logic [SEGMENTS*32-1:0] segment_chunk;
  logic [31:0]            chunk_bits;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    tdec_early_stop_segment u_segment (
      .clk    (clk),
      .rst_n  (rst_n),
      .we     (hd_we[s]),
      .addr   (hd_addr[9*s +: 9]),
      .value  (hd_bit[s]),
      .select (chunk_select[CHUNKS*s +: CHUNKS]),
      .chunk  (segment_chunk[32*s +: 32])
    );
  end

  always_comb begin
    chunk_bits = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      chunk_bits = chunk_bits | segment_chunk[32*s +: 32];
    end
    chunk_bits = chunk_bits & length_mask;
  end

  // packer, crc and output queue
  logic        packer_init;
  logic [4:0]  packer_fill;
  logic        word_valid;
  logic [31:0] word;
  logic [23:0] remainder;
  logic [2:0]  queue_count;
  logic        push;
  logic        push_last;
  logic [31:0] push_data;
  logic [6:0]  beats_left;
  logic        room;
  logic        stream_start;

  tdec_early_stop_packer u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .init       (packer_init),
    .init_fill  (packer_fill),
    .step       (walk_step),
    .chunk      (chunk_bits),
    .length     (length),
    .word_valid (word_valid),
    .word       (word)
  );

  tdec_early_stop_crc u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (state == PREPARE),
    .enable    (word_valid && (state == CHECK || state == FINISH)),
    .word      (word),
    .remainder (remainder)
  );

  assign push      = word_valid && state == STREAM && beats_left != 7'd0;
  assign push_last = beats_left == 7'd1;
  always_comb begin
    push_data = word;
    if (push_last) begin
      for (int i = 0; i < 4; i++) begin
        push_data[8*i +: 8] = word[8*i +: 8] & {8{tail_bytes[i]}};
      end
    end
  end

  tdec_early_stop_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last),
    .count        (queue_count),
    .m_dec_tvalid (m_dec_tvalid),
    .m_dec_tready (m_dec_tready),
    .m_dec_tdata  (m_dec_tdata),
    .m_dec_tlast  (m_dec_tlast)
  );

  // a chunk step pushes at most one beat two cycles later
  assign room = ({1'b0, queue_count} + {3'b000, word_valid}) <= 4'd3;

  assign stream_start = state == IDLE && !(crc_start && !out_busy) && out_start && sized;
  assign walk_start   = (state == PREPARE) || (state == IDLE && out_start && sized);
  assign walk_step   = have_chunk && (state == CHECK || (state == STREAM && room && beats_left != 7'd0));
  assign packer_init = walk_start;
  assign packer_fill = (state == PREPARE) ? pad : 5'd0;

  // stream beat count
  tdec_gated_register #(
    .WIDTH       (7),
    .RESET       (1'b1),
    .RESET_VALUE (7'd0)
  ) reg_beats_left (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (push || stream_start),
    .d       (stream_start ? beats : beats_left - 7'd1),
    .q       (beats_left)
  );

  // check result
  tdec_gated_register #(
    .WIDTH       (24),
    .RESET       (1'b1),
    .RESET_VALUE (24'd0)
  ) reg_crc_remainder (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (state == FINISH),
    .d       (remainder),
    .q       (crc_remainder)
  );

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      crc_done <= 1'b0;
      crc_pass <= 1'b0;
      out_busy <= 1'b0;
    end else begin
      crc_done <= 1'b0;
      case (state)
        IDLE: begin
          if (crc_start && !out_busy) begin
            state <= PREPARE;
          end else if (out_start && sized) begin
            state    <= STREAM;
            out_busy <= 1'b1;
          end
        end
        PREPARE: begin
          state <= CHECK;
        end
        CHECK: begin
          if (!have_chunk) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state    <= IDLE;
          crc_done <= 1'b1;
          crc_pass <= remainder == 24'd0;
        end
        STREAM: begin
          if (push && push_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (m_dec_tvalid && m_dec_tready && m_dec_tlast) begin
            state    <= IDLE;
            out_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE) || out_busy || crc_done;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    assert (!(crc_start && state != IDLE))
      else $error("crc_start while the unit is busy");
    assert (!(out_start && (state != IDLE || !sized)))
      else $error("out_start while the unit is busy or before a check");
  end
`endif

endmodule
