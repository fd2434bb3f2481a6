module tdec_engine_boundary #(
  parameter bit HAS_START = 1'b1,
  parameter bit HAS_END = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hi_start,
  input  logic        hi_end,
  input  logic        code2,
  input  logic        clear_request,

  input  logic [95:0] alpha_prev,
  input  logic [95:0] beta_next,
  input  logic [95:0] beta_tail1,
  input  logic [95:0] beta_tail2,
  output logic [95:0] start_metrics,
  output logic [95:0] end_metrics
);

  // known state 0: 0 for state 0, -512 for the others
  localparam logic [95:0] KNOWN = {{7{12'hE00}}, 12'h000};

  logic       code;
  logic       known_first;
  logic       known_second;
  logic [7:0] commit_first;
  logic [7:0] commit_second;

  // a store reads as zero until its first commit after a copy, so that
  // new_copy clears two flags instead of 384 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= 1'b0;
      known_first <= 1'b0;
      known_second <= 1'b0;
      commit_first <= '0;
      commit_second <= '0;
    end else begin
      if (hi_start) begin
        code <= code2;
      end
      if (clear_request) begin
        known_first <= 1'b0;
        known_second <= 1'b0;
      end else begin
        known_first <= known_first | commit_first[0];
        known_second <= known_second | commit_second[0];
      end
      commit_first <= {8{hi_end & ~code}};
      commit_second <= {8{hi_end & code}};
    end
  end

  if (HAS_START) begin : start_store
    logic [7:0]  pick_first;
    logic [7:0]  pick_second;
    logic [95:0] first;
    logic [95:0] second;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_first <= '0;
        pick_second <= '0;
      end else begin
        pick_first <= {8{known_first & ~code}};
        pick_second <= {8{known_second & code}};
      end
    end

    for (genvar s = 0; s < 8; s++) begin : state
      tdec_gated_register #(
        .WIDTH       (12),
        .RESET       (1'b1),
        .RESET_VALUE ('0)
      ) reg_first (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (commit_first[s]),
        .d       (alpha_prev[12*s +: 12]),
        .q       (first[12*s +: 12])
      );

      tdec_gated_register #(
        .WIDTH       (12),
        .RESET       (1'b1),
        .RESET_VALUE ('0)
      ) reg_second (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (commit_second[s]),
        .d       (alpha_prev[12*s +: 12]),
        .q       (second[12*s +: 12])
      );

      assign start_metrics[12*s +: 12] = ({12{pick_first[s]}} & first[12*s +: 12])
                                       | ({12{pick_second[s]}} & second[12*s +: 12]);
    end
  end else begin : start_known
    assign start_metrics = KNOWN;
  end

  if (HAS_END) begin : end_store
    logic [7:0]  pick_first;
    logic [7:0]  pick_second;
    logic [95:0] first;
    logic [95:0] second;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_first <= '0;
        pick_second <= '0;
      end else begin
        pick_first <= {8{known_first & ~code}};
        pick_second <= {8{known_second & code}};
      end
    end

    for (genvar s = 0; s < 8; s++) begin : state
      tdec_gated_register #(
        .WIDTH       (12),
        .RESET       (1'b1),
        .RESET_VALUE ('0)
      ) reg_first (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (commit_first[s]),
        .d       (beta_next[12*s +: 12]),
        .q       (first[12*s +: 12])
      );

      tdec_gated_register #(
        .WIDTH       (12),
        .RESET       (1'b1),
        .RESET_VALUE ('0)
      ) reg_second (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (commit_second[s]),
        .d       (beta_next[12*s +: 12]),
        .q       (second[12*s +: 12])
      );

      assign end_metrics[12*s +: 12] = ({12{pick_first[s]}} & first[12*s +: 12])
                                     | ({12{pick_second[s]}} & second[12*s +: 12]);
    end
  end else begin : end_tail
    logic [7:0] pick_second;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_second <= '0;
      end else begin
        pick_second <= {8{code}};
      end
    end

    for (genvar s = 0; s < 8; s++) begin : state
      assign end_metrics[12*s +: 12] = pick_second[s] ? beta_tail2[12*s +: 12] : beta_tail1[12*s +: 12];
    end
  end

endmodule
