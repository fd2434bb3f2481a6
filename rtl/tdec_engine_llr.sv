module tdec_engine_llr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        kill,

  input  logic        valid,
  input  logic [11:0] a_value,
  input  logic [11:0] b_value,
  input  logic [95:0] alpha,
  input  logic [11:0] alpha_reference,
  input  logic [83:0] beta,

  output logic        out_valid,
  output logic [7:0]  out_ext,
  output logic        out_hard
);

  function automatic int next_state(int s, int u);
    return (u ^ ((s >> 1) & 1) ^ (s & 1)) * 4 + ((s >> 2) & 1) * 2 + ((s >> 1) & 1);
  endfunction

  logic               valid_1;
  logic        [8:0]  a_1;
  logic        [7:0]  b_1;
  logic        [7:1][11:0] alpha_relative;
  logic        [7:1][11:0] beta_relative;
  logic signed [12:0] alpha_term [8];
  logic signed [12:0] beta_term [8];

  logic               valid_2;
  logic        [8:0]  a_2;
  logic signed [13:0] b_2;
  logic signed [12:0] pair_max [2][2][2];
  // elements of a packed array are unsigned, so the registered metrics are read through $signed
  logic        [1:0][1:0][1:0][12:0] pair_max_q;

  logic               valid_3;
  logic        [8:0]  a_3;
  logic signed [12:0] group_max [2][2];
  logic signed [13:0] group_parity [2];
  logic signed [14:0] group_compare [2];
  logic signed [13:0] metric_max [2];
  logic        [1:0][13:0] metric_max_q;

  logic signed [14:0] extrinsic;
  logic signed [15:0] decision;
  logic        [9:0]  extrinsic_scaled;
  logic        [7:0]  extrinsic_next;

  // stage 1: metrics relative to state 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      a_1 <= '0;
      b_1 <= '0;
      for (int s = 1; s < 8; s++) begin
        alpha_relative[s] <= '0;
        beta_relative[s] <= '0;
      end
    end else begin
      valid_1 <= valid & ~flush;
      a_1 <= a_value[8:0];
      b_1 <= b_value[7:0];
      for (int s = 1; s < 8; s++) begin
        alpha_relative[s] <= alpha[12*s +: 12] - alpha_reference;
        beta_relative[s] <= beta[12*(s-1) +: 12];
      end
    end
  end

  assign alpha_term[0] = '0;
  assign beta_term[0] = '0;

  for (genvar s = 1; s < 8; s++) begin : term
    assign alpha_term[s] = $signed({alpha_relative[s][11], alpha_relative[s]});
    assign beta_term[s] = $signed({beta_relative[s][11], beta_relative[s]});
  end

  // stage 2: transition sums and the first level of each group maximum
  // group (u, p) holds the four transitions with input u and parity p
  for (genvar u = 0; u < 2; u++) begin : input_bit
    for (genvar p = 0; p < 2; p++) begin : parity_bit
      for (genvar i = 0; i < 2; i++) begin : pair
        localparam int FIRST = ((u ^ p) != 0) ? 2 + 2 * i : 6 * i;
        localparam int SECOND = FIRST + 1;
        localparam int FIRST_NEXT = next_state(FIRST, u);
        localparam int SECOND_NEXT = next_state(SECOND, u);

        logic signed [12:0] sum_first;
        logic signed [12:0] sum_second;

        assign sum_first = alpha_term[FIRST] + beta_term[FIRST_NEXT];
        assign sum_second = alpha_term[SECOND] + beta_term[SECOND_NEXT];
        assign pair_max[u][p][i] = (sum_first >= sum_second) ? sum_first : sum_second;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      a_2 <= '0;
      b_2 <= '0;
      for (int u = 0; u < 2; u++) begin
        for (int p = 0; p < 2; p++) begin
          for (int i = 0; i < 2; i++) begin
            pair_max_q[u][p][i] <= '0;
          end
        end
      end
    end else begin
      valid_2 <= valid_1 & ~flush;
      a_2 <= a_1;
      b_2 <= 14'($signed(b_1));
      for (int u = 0; u < 2; u++) begin
        for (int p = 0; p < 2; p++) begin
          for (int i = 0; i < 2; i++) begin
            pair_max_q[u][p][i] <= pair_max[u][p][i];
          end
        end
      end
    end
  end

  // stage 3: group maxima, parity value added to the p = 0 group
  for (genvar u = 0; u < 2; u++) begin : metric
    for (genvar p = 0; p < 2; p++) begin : group
      assign group_max[u][p] = ($signed(pair_max_q[u][p][0]) >= $signed(pair_max_q[u][p][1]))
                             ? pair_max_q[u][p][0]
                             : pair_max_q[u][p][1];
    end

    assign group_parity[u] = 14'(group_max[u][0]) + b_2;
    assign group_compare[u] = 15'(group_max[u][0]) + 15'(b_2) - 15'(group_max[u][1]);
    assign metric_max[u] = group_compare[u][14] ? 14'(group_max[u][1]) : group_parity[u];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      a_3 <= '0;
      metric_max_q[0] <= '0;
      metric_max_q[1] <= '0;
    end else begin
      valid_3 <= valid_2 & ~flush;
      a_3 <= a_2;
      metric_max_q[0] <= metric_max[0];
      metric_max_q[1] <= metric_max[1];
    end
  end

  // stage 4: Le = M(0) - M(1), floor(3 Le / 4) saturated, hard decision A + Le < 0
  assign extrinsic = $signed(metric_max_q[0]) - $signed(metric_max_q[1]);
  assign decision = 16'($signed(a_3)) + 16'($signed(metric_max_q[0])) - 16'($signed(metric_max_q[1]));

  // the result leaves -127 to 127 exactly when Le >= 171 or Le <= -170,
  // and inside that range bits 9:2 of 3 Le are floor(3 Le / 4)
  assign extrinsic_scaled = extrinsic[9:0] + {extrinsic[8:0], 1'b0};

  always_comb begin
    if (extrinsic >= 15'sd171) begin
      extrinsic_next = 8'sd127;
    end else if (extrinsic <= -15'sd170) begin
      extrinsic_next = -8'sd127;
    end else begin
      extrinsic_next = extrinsic_scaled[9:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_ext <= '0;
      out_hard <= 1'b0;
    end else begin
      out_valid <= valid_3 & ~flush & ~kill;
      out_ext <= extrinsic_next;
      out_hard <= decision[15];
    end
  end

endmodule
