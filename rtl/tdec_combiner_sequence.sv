module tdec_combiner_sequence (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init,
  input  logic        halt,
  input  logic [6:0]  cfg_r,
  input  logic [4:0]  cfg_nd,
  input  logic [7:0]  cfg_k0,
  input  logic [15:0] cfg_e,

  output logic        record_valid,
  output logic [9:0]  record_word,
  output logic [7:0]  record_mask,
  input  logic        record_take
);

  // per-block sizes
  logic [9:0]      last_word;
  logic [9:0]      parity_word;
  logic [9:0]      start_word;
  logic [2:0]      start_lane;
  logic [7:0]      start_offset;
  logic [5:0]      start_column;
  logic [4:0][9:0] step_sys;
  logic [4:0][9:0] step_par;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word    <= '0;
      parity_word  <= '0;
      start_word   <= '0;
      start_lane   <= '0;
      start_offset <= '0;
      start_column <= '0;
      for (int i = 0; i < 5; i++) begin
        step_sys[i] <= '0;
        step_par[i] <= '0;
      end
    end else begin
      last_word   <= {cfg_r, 3'b000} + {1'b0, cfg_r, 2'b00} - 10'd1;
      parity_word <= {1'b0, cfg_r, 2'b00};
      start_word  <= {5'd0, cfg_k0[7:3]};
      start_lane  <= cfg_k0[2:0];
      step_sys[0] <= '0;
      step_sys[1] <= {3'b000, cfg_r};
      step_sys[2] <= {2'b00, cfg_r, 1'b0};
      step_sys[3] <= {2'b00, cfg_r, 1'b0} + {3'b000, cfg_r};
      step_sys[4] <= {1'b0, cfg_r, 2'b00};
      step_par[0] <= '0;
      step_par[1] <= {2'b00, cfg_r, 1'b0};
      step_par[2] <= {1'b0, cfg_r, 2'b00};
      step_par[3] <= {1'b0, cfg_r, 2'b00} + {2'b00, cfg_r, 1'b0};
      step_par[4] <= {cfg_r, 3'b000};
      // first column start at or after word k0/8
      if (cfg_k0[7:3] == 5'd0) begin
        start_offset <= 8'd0;
        start_column <= 6'd0;
      end else if ({cfg_k0[7:3], 3'b000} <= {1'b0, cfg_r}) begin
        start_offset <= {1'b0, cfg_r} - {cfg_k0[7:3], 3'b000};
        start_column <= 6'd1;
      end else begin
        start_offset <= {cfg_r, 1'b0} - {cfg_k0[7:3], 3'b000};
        start_column <= 6'd2;
      end
    end
  end

  function automatic logic [4:0] column_permutation(input logic [4:0] j);
    return {j[0], j[1], j[2], j[3], j[4]};
  endfunction

  // word walk: null lanes from the column starts inside each word
  logic       walk_valid;
  logic [9:0] walk_word;
  logic [7:0] walk_offset;
  logic [5:0] walk_column;
  logic       walk_parity;

  logic       mask_valid;
  logic [9:0] mask_word;
  logic [7:0] mask_null;

  logic [9:0] start_pos    [5];
  logic [3:0] starts;
  logic [7:0] null_lanes;
  logic [9:0] next_word;
  logic [7:0] next_offset;
  logic [5:0] next_column;
  logic       next_parity;
  logic       walk_advance;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      start_pos[i] = {2'b00, walk_offset} + (walk_parity ? step_par[i] : step_sys[i]);
    end
    null_lanes = '0;
    starts = 4'd0;
    for (int i = 0; i < 4; i++) begin
      logic [5:0] column;
      logic [4:0] perm;
      column = walk_column + 6'(i);
      perm = column_permutation(column[4:0]);
      if (start_pos[i] < 10'd8) begin
        starts = 4'(i + 1);
        if (perm < cfg_nd) begin
          null_lanes[start_pos[i][2:0]] = 1'b1;
        end
        if (walk_parity && ({1'b0, perm} + 6'd1 < {1'b0, cfg_nd})) begin
          null_lanes[start_pos[i][2:0] + 3'd1] = 1'b1;
        end
      end
    end
    if (walk_word == last_word) begin
      null_lanes[7] = 1'b1;
    end

    next_offset = start_pos[starts[2:0]][7:0] - 8'd8;
    next_column = walk_column + 6'(starts);
    next_parity = walk_parity;
    next_word   = walk_word + 10'd1;
    if (walk_word == last_word) begin
      next_word   = '0;
      next_offset = '0;
      next_column = '0;
      next_parity = 1'b0;
    end else if (walk_word + 10'd1 == parity_word) begin
      next_offset = '0;
      next_column = '0;
      next_parity = 1'b1;
    end
  end

  // records: the lanes of one word that one repetition fills
  logic [2:0]  lane;
  logic [15:0] remaining;
  logic [7:0]  free_lanes;
  logic [3:0]  free_count;
  logic        ends_here;
  logic        restart;

  always_comb begin
    free_lanes = ~mask_null & (8'hFF << lane);
    free_count = 4'd0;
    record_mask = '0;
    for (int i = 0; i < 8; i++) begin
      if (free_lanes[i] && ({12'd0, free_count} < remaining)) begin
        record_mask[i] = 1'b1;
      end
      free_count = free_count + 4'(free_lanes[i]);
    end
    ends_here = (remaining <= {12'd0, free_count});
  end

  assign record_valid = mask_valid & ~halt;
  assign record_word  = mask_word;
  assign restart   = record_take & ends_here;

  assign walk_advance = walk_valid & (~mask_valid | record_take) & ~restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid  <= 1'b0;
      walk_word   <= '0;
      walk_offset <= '0;
      walk_column <= '0;
      walk_parity <= 1'b0;
      mask_valid  <= 1'b0;
      mask_word   <= '0;
      mask_null   <= '0;
      lane        <= '0;
      remaining   <= '0;
    end else if (init || restart) begin
      walk_valid  <= 1'b1;
      walk_word   <= start_word;
      walk_offset <= start_offset;
      walk_column <= start_column;
      walk_parity <= 1'b0;
      mask_valid  <= 1'b0;
      lane        <= start_lane;
      remaining   <= cfg_e;
    end else begin
      if (record_take) begin
        mask_valid <= 1'b0;
        lane       <= '0;
        remaining  <= remaining - {12'd0, free_count};
      end
      if (walk_advance) begin
        mask_valid  <= 1'b1;
        mask_word   <= walk_word;
        mask_null   <= null_lanes;
        walk_word   <= next_word;
        walk_offset <= next_offset;
        walk_column <= next_column;
        walk_parity <= next_parity;
      end
    end
  end

endmodule
