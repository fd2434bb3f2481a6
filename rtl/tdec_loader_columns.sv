module tdec_loader_columns (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic               stop,
  input  logic [11:0]        start_step,
  input  logic [6:0]         cfg_r,
  input  logic [4:0]         cfg_nd,
  input  logic [8:0]         cfg_b,

  input  logic [4:0][11:0]   block_g,
  input  logic [11:0]        block_delta,
  input  logic [11:0]        block_d2,
  input  logic [11:0]        block_2d2,
  input  logic [11:0]        block_3d2,
  input  logic [11:0]        block_6d2,
  input  logic [5:0][11:0]   block_step,
  input  logic [4:0][11:0]   block_x,
  input  logic [32*12-1:0]   table_q,

  output logic               row_valid,
  output logic [6:0]         row_first,
  output logic               column_valid,
  output logic [4:0]         column_j,
  output logic [1:0]         column_tb,
  output logic signed [12:0] column_index,
  output logic [11:0]        column_base,
  output logic [11:0]        column_q,
  output logic [3:0][11:0]   column_m,
  input  logic               column_take
);

  logic [8:0]       depth;
  logic [6:0][11:0] multiple;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= '0;
      for (int n = 0; n < 7; n++) begin
        multiple[n] <= '0;
      end
    end else begin
      depth       <= cfg_b;
      multiple[0] <= '0;
      multiple[1] <= {3'b000, cfg_b};
      multiple[2] <= {2'b00, cfg_b, 1'b0};
      multiple[3] <= {2'b00, cfg_b, 1'b0} + {3'b000, cfg_b};
      multiple[4] <= {1'b0, cfg_b, 2'b00};
      multiple[5] <= {1'b0, cfg_b, 2'b00} + {3'b000, cfg_b};
      multiple[6] <= {1'b0, cfg_b, 2'b00} + {2'b00, cfg_b, 1'b0};
    end
  end

  function automatic logic [4:0] column_permutation(input logic [4:0] j);
    return {j[0], j[1], j[2], j[3], j[4]};
  endfunction

  // A start divides the step number by R, one quotient bit per cycle. Quotient bit 4-b is bit b
  // of P[J], so the same cycle adds its term of delta(u_J) = delta_a + 64 f2 P[J].
  logic        running;
  logic        seeding;
  logic [2:0]  seed_bit;
  logic [4:0]  issue_j;
  logic [4:0]  issue_j_copy;
  logic [4:0]  issue_j_pick;
  logic [11:0] delta;
  logic [11:0] rest;
  logic [11:0] rows_shifted;
  logic        quotient_bit;

  assign rows_shifted = {5'd0, cfg_r} << (3'd4 - seed_bit);
  assign quotient_bit = (rest >= rows_shifted);

  logic [4:0]        issue_m;
  logic [1:0]        issue_tb;
  logic [2:0]        trailing;
  logic signed [6:0] issue_c;
  logic [4:0]        issue_abs;
  logic [2:0]        quotient;
  logic [4:0]        remainder;

  assign issue_m = column_permutation(issue_j);

  always_comb begin
    // (J R) mod 4 from the two low bits of each
    issue_tb = (issue_j_copy[0] ? cfg_r[1:0] : 2'd0) + (issue_j_copy[1] ? {cfg_r[0], 1'b0} : 2'd0);
    trailing = 3'd0;
    for (int b = 0; b < 5; b++) begin
      if (issue_j_copy[b] && trailing == 3'(b)) begin
        trailing = 3'(b + 1);
      end
    end
    issue_c   = $signed({2'b00, issue_m}) - $signed({2'b00, cfg_nd});
    issue_abs = issue_c[6] ? 5'(-issue_c) : issue_c[4:0];
    quotient  = 3'd0;
    for (int n = 1; n < 7; n++) begin
      if ({7'd0, issue_abs} >= multiple[n]) begin
        quotient = 3'(n);
      end
    end
    remainder = issue_abs - multiple[quotient][4:0];
  end

  logic [11:0] tb_d2;
  always_comb begin
    case (issue_tb)
      2'd1:    tb_d2 = block_d2;
      2'd2:    tb_d2 = block_2d2;
      2'd3:    tb_d2 = block_3d2;
      default: tb_d2 = '0;
    endcase
  end

  logic [11:0] seed_add_b;
  logic [11:0] seed_y;
  logic [11:0] shifted_delta;

  // seed_bit counts 0 to 4; codes 5 to 7 select zero so that no index falls outside block_g
  logic [11:0] seed_g;
  always_comb begin
    seed_g = '0;
    for (int i = 0; i < 5; i++) begin
      if (seed_bit == 3'(i)) begin
        seed_g = block_g[i];
      end
    end
  end

  assign seed_add_b = seeding ? (quotient_bit ? seed_g : 12'd0) : block_step[trailing];

  tdec_loader_modadd #(.SUBTRACT(1'b0)) u_seed (
    .depth (depth), .a (delta), .b (seed_add_b), .y (seed_y)
  );

  tdec_loader_modadd #(.SUBTRACT(1'b1)) u_shift (
    .depth (depth), .a (delta), .b (tb_d2), .y (shifted_delta)
  );

  // every column leaves with its state at row -tb, tb = (J R) mod 4, which is where lane 0 of
  // the step holding the column's first row sits
  logic        s0_valid, s1_valid, s2_valid;
  logic [4:0]  s0_j, s1_j, s2_j;
  logic [1:0]  s0_tb, s1_tb, s2_tb;
  logic signed [6:0] s0_c, s1_c, s2_c;
  // the table index is kept one-hot, one flop per column selecting twelve bits
  logic [31:0] s0_pick;
  logic [11:0] s0_delta, s1_delta, s2_delta;
  logic [11:0] s0_quot;
  logic [11:0] s1_double, s1_base, s1_q0;
  logic [11:0] s2_m2, s2_triple, s2_quad, s2_base, s2_qadj;

  logic out_ready, s2_ready, s1_ready, s0_ready;
  assign out_ready = ~column_valid | column_take;
  assign s2_ready  = ~s2_valid | out_ready;
  assign s1_ready  = ~s1_valid | s2_ready;
  assign s0_ready  = ~s0_valid | s1_ready;

  logic issue;
  assign issue = running & ~seeding & s0_ready;

  // stage 1
  logic [11:0] table_entry;
  always_comb begin
    table_entry = '0;
    for (int i = 0; i < 32; i++) begin
      table_entry = table_entry | (table_q[12*i +: 12] & {12{s0_pick[i]}});
    end
  end

  logic [11:0] s1_double_y, s1_negated_y;
  tdec_loader_modadd #(.SUBTRACT(1'b0)) u_double (
    .depth (depth), .a (s0_delta), .b (s0_delta), .y (s1_double_y)
  );
  tdec_loader_modadd #(.SUBTRACT(1'b1)) u_negate (
    .depth (depth), .a (12'd0), .b (s0_quot), .y (s1_negated_y)
  );

  // stage 2
  logic [11:0] s2_quad_y, s2_triple_y, s2_m2_y, s2_base_y, s2_qadj_y;
  tdec_loader_modadd #(.SUBTRACT(1'b0)) u_quad (
    .depth (depth), .a (s1_double), .b (s1_double), .y (s2_quad_y)
  );
  tdec_loader_modadd #(.SUBTRACT(1'b0)) u_triple (
    .depth (depth), .a (s1_double), .b (s1_delta), .y (s2_triple_y)
  );
  tdec_loader_modadd #(.SUBTRACT(1'b0)) u_m2 (
    .depth (depth), .a (s1_double), .b (block_d2), .y (s2_m2_y)
  );
  tdec_loader_modadd #(.SUBTRACT(1'b1)) u_base (
    .depth (depth), .a (s1_base), .b (block_x[{1'b0, s1_tb}]), .y (s2_base_y)
  );
  tdec_loader_modadd #(.SUBTRACT(1'b1)) u_qadj (
    .depth (depth), .a (s1_q0), .b ((s1_tb == 2'd3) ? block_3d2 : 12'd0), .y (s2_qadj_y)
  );

  // stage 3
  logic [11:0] s3_m3_y, s3_m4_y, s3_q_y, s3_back;
  always_comb begin
    case (s2_tb)
      2'd1:    s3_back = s2_delta;
      2'd2:    s3_back = s2_m2;
      2'd3:    s3_back = s2_triple;
      default: s3_back = '0;
    endcase
  end
  tdec_loader_modadd #(.SUBTRACT(1'b0)) u_m3 (
    .depth (depth), .a (s2_triple), .b (block_3d2), .y (s3_m3_y)
  );
  tdec_loader_modadd #(.SUBTRACT(1'b0)) u_m4 (
    .depth (depth), .a (s2_quad), .b (block_6d2), .y (s3_m4_y)
  );
  tdec_loader_modadd #(.SUBTRACT(1'b1)) u_q (
    .depth (depth), .a (s2_qadj), .b (s3_back), .y (s3_q_y)
  );

  // first row of the start column, once the division ends
  tdec_gated_register #(.WIDTH(7)) reg_row_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (~start & ~stop & seeding & (seed_bit == 3'd4)),
    .d       (quotient_bit ? 7'(rest - rows_shifted) : rest[6:0]),
    .q       (row_first)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      seeding      <= 1'b0;
      seed_bit     <= '0;
      issue_j      <= '0;
      issue_j_copy <= '0;
      issue_j_pick <= '0;
      delta        <= '0;
      rest         <= '0;
      row_valid    <= 1'b0;
      s0_valid     <= 1'b0;
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      column_valid <= 1'b0;
      s0_j         <= '0;
      s1_j <= '0;
      s2_j <= '0;
      s0_tb        <= '0;
      s1_tb <= '0;
      s2_tb <= '0;
      s0_c         <= '0;
      s1_c <= '0;
      s2_c <= '0;
      s0_pick      <= '0;
      s0_delta     <= '0;
      s1_delta <= '0;
      s2_delta <= '0;
      s0_quot      <= '0;
      s1_double    <= '0;
      s1_base <= '0;
      s1_q0 <= '0;
      s2_m2        <= '0;
      s2_triple <= '0;
      s2_quad <= '0;
      s2_base <= '0;
      s2_qadj <= '0;
      column_j     <= '0;
      column_tb    <= '0;
      column_index <= '0;
      column_base  <= '0;
      column_q     <= '0;
      for (int t = 0; t < 4; t++) begin
        column_m[t] <= '0;
      end
    end else if (start || stop) begin
      running      <= start;
      seeding      <= start;
      seed_bit     <= '0;
      issue_j      <= '0;
      issue_j_copy <= '0;
      issue_j_pick <= '0;
      rest         <= start_step;
      delta        <= block_delta;
      row_valid    <= 1'b0;
      s0_valid     <= 1'b0;
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      row_valid <= 1'b0;
      if (seeding) begin
        delta    <= seed_y;
        seed_bit <= seed_bit + 3'd1;
        if (quotient_bit) begin
          rest         <= rest - rows_shifted;
          issue_j      <= issue_j | (5'd1 << (3'd4 - seed_bit));
          issue_j_copy <= issue_j_copy | (5'd1 << (3'd4 - seed_bit));
          issue_j_pick <= issue_j_pick | (5'd1 << (3'd4 - seed_bit));
        end
        if (seed_bit == 3'd4) begin
          seeding   <= 1'b0;
          row_valid <= 1'b1;
        end
      end else if (issue) begin
        delta        <= seed_y;
        issue_j      <= issue_j + 5'd1;
        issue_j_copy <= issue_j_copy + 5'd1;
        issue_j_pick <= issue_j_pick + 5'd1;
      end

      if (s0_ready) begin
        s0_valid <= issue;
        s0_j     <= issue_j;
        s0_tb    <= issue_tb;
        s0_c     <= issue_c;
        s0_pick  <= 32'd1 << column_permutation(issue_j_pick);
        s0_delta <= shifted_delta;
        s0_quot  <= {quotient, 4'd0, remainder};
      end

      if (s1_ready) begin
        s1_valid  <= s0_valid;
        s1_j      <= s0_j;
        s1_tb     <= s0_tb;
        s1_c      <= s0_c;
        s1_delta  <= s0_delta;
        s1_double <= s1_double_y;
        s1_base   <= s0_c[6] ? s1_negated_y : s0_quot;
        s1_q0     <= table_entry;
      end

      if (s2_ready) begin
        s2_valid  <= s1_valid;
        s2_j      <= s1_j;
        s2_tb     <= s1_tb;
        s2_c      <= s1_c;
        s2_delta  <= s1_delta;
        s2_m2     <= s2_m2_y;
        s2_triple <= s2_triple_y;
        s2_quad   <= s2_quad_y;
        s2_base   <= s2_base_y;
        s2_qadj   <= s2_qadj_y;
      end

      if (out_ready) begin
        column_valid <= s2_valid;
        column_j     <= s2_j;
        column_tb    <= s2_tb;
        column_index <= 13'(s2_c) - 13'(signed'({1'b0, s2_tb, 5'd0}));
        column_base  <= s2_base;
        column_q     <= s3_q_y;
        column_m[0]  <= s2_delta;
        column_m[1]  <= s2_m2;
        column_m[2]  <= s3_m3_y;
        column_m[3]  <= s3_m4_y;
      end
    end
  end

endmodule
