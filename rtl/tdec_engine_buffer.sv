module tdec_engine_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_active,
  input  logic        in_valid,
  input  logic [7:0]  in_sys,
  input  logic [7:0]  in_par,
  input  logic [7:0]  in_apriori,

  input  logic [47:0] write_select,
  input  logic [47:0] read_select,
  input  logic [2:0]  forward_column,
  input  logic [2:0]  backward_column,

  output logic        step_valid,
  output logic [8:0]  step_a,
  output logic [7:0]  step_b,
  output logic        backward_valid,
  output logic [8:0]  backward_a,
  output logic [7:0]  backward_b,
  output logic        forward_valid,
  output logic [8:0]  forward_a,
  output logic [7:0]  forward_b
);

  logic [2:0][17:0]  stage;
  logic [47:0][17:0] entry;
  logic [17:0]       column_word [3];
  logic [17:0]       backward_word;
  logic [17:0]       forward_word;
  logic [8:0]        sum;

  assign sum = {in_sys[7], in_sys} + {in_apriori[7], in_apriori};

  // input stage, one copy per buffer column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        stage[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        stage[c] <= {in_active & in_valid, sum, in_par};
      end
    end
  end

  assign step_valid = stage[0][17];
  assign step_a = stage[0][16:8];
  assign step_b = stage[0][7:0];

  // three windows of 16 steps, column = slot mod 3; the forward recursion
  // reads a row in the cycle that overwrites it and takes the old word
  for (genvar i = 0; i < 48; i++) begin : row
    tdec_gated_register #(
      .WIDTH       (18),
      .RESET       (1'b1),
      .RESET_VALUE ('0)
    ) reg_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write_select[i]),
      .d       (stage[i / 16]),
      .q       (entry[i])
    );
  end

  // one-hot row read, then column select
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      column_word[c] = '0;
      for (int r = 0; r < 16; r++) begin
        column_word[c] = column_word[c] | ({18{read_select[16*c+r]}} & entry[16*c+r]);
      end
    end
    backward_word = '0;
    forward_word = '0;
    for (int c = 0; c < 3; c++) begin
      backward_word = backward_word | ({18{backward_column[c]}} & column_word[c]);
      forward_word = forward_word | ({18{forward_column[c]}} & column_word[c]);
    end
  end

  assign backward_valid = backward_word[17];
  assign backward_a = backward_word[16:8];
  assign backward_b = backward_word[7:0];
  assign forward_valid = forward_word[17];
  assign forward_a = forward_word[16:8];
  assign forward_b = forward_word[7:0];

endmodule
