module tdec_loader_tail (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            start,
  input  logic            stop,
  input  logic [3:0][7:0] tail_d0,
  input  logic [3:0][7:0] tail_d1,
  input  logic [3:0][7:0] tail_d2,

  output logic            done,
  output logic [95:0]     beta_tail1,
  output logic [95:0]     beta_tail2
);

  localparam logic [11:0] KNOWN_PENALTY = 12'hE00;
  localparam logic [95:0] KNOWN_STATE   = {{7{KNOWN_PENALTY}}, 12'd0};

  // six backward steps, one-hot: tail steps K+2, K+1 and K of the first code, then of the second
  logic [5:0] step;

  // the step selects 96 bits of metrics in and out, so each quarter has its own select flops
  logic [3:0] from_known;
  logic [3:0] from_first;
  logic [3:0] into_first;
  logic [3:0] into_second;

  logic [7:0] x_value;
  logic [7:0] z_value;

  always_comb begin
    x_value = ({8{step[0]}} & tail_d1[1]) | ({8{step[1]}} & tail_d2[0]) | ({8{step[2]}} & tail_d0[0])
            | ({8{step[3]}} & tail_d1[3]) | ({8{step[4]}} & tail_d2[2]) | ({8{step[5]}} & tail_d0[2]);
    z_value = ({8{step[0]}} & tail_d2[1]) | ({8{step[1]}} & tail_d0[1]) | ({8{step[2]}} & tail_d1[0])
            | ({8{step[3]}} & tail_d2[3]) | ({8{step[4]}} & tail_d0[3]) | ({8{step[5]}} & tail_d1[2]);
  end

  logic [95:0] beta_in;
  logic [95:0] beta_out;
  logic [11:0] gamma    [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      beta_in[24*q +: 24] = from_known[q] ? KNOWN_STATE[24*q +: 24]
                          : from_first[q] ? beta_tail1[24*q +: 24] : beta_tail2[24*q +: 24];
    end
  end

  // gamma by {u, p}, with x counted for u = 0 and z for p = 0
  always_comb begin
    logic [11:0] x;
    logic [11:0] z;
    x = {{4{x_value[7]}}, x_value};
    z = {{4{z_value[7]}}, z_value};
    gamma[0] = x + z;
    gamma[1] = x;
    gamma[2] = z;
    gamma[3] = '0;
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [11:0] candidate  [2];
      logic [11:0] difference;
      for (int u = 0; u < 2; u++) begin
        logic r1, r2, r3, f, p;
        logic [2:0] next_state;
        r1 = s[2];
        r2 = s[1];
        r3 = s[0];
        f = u[0] ^ r2 ^ r3;
        p = f ^ r1 ^ r3;
        next_state = {f, r1, r2};
        candidate[u] = beta_in[12*next_state +: 12] + gamma[{u[0], p}];
      end
      difference = candidate[0] - candidate[1];
      beta_out[12*s +: 12] = difference[11] ? candidate[1] : candidate[0];
    end
  end

  logic running;
  logic advance;
  logic sequence_load;

  assign running       = |step;
  assign advance       = ~stop & ~start & running;
  assign sequence_load = stop | start | running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= advance & step[5];
    end
  end

  // step sequence and metric selects
  tdec_gated_register #(.WIDTH(6)) reg_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (sequence_load),
    .d       (stop ? 6'd0 : start ? 6'b000001 : {step[4:0], 1'b0}),
    .q       (step)
  );

  tdec_gated_register #(.WIDTH(4)) reg_from_known (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (~stop & (start | running)),
    .d       (start ? 4'b1111 : {4{step[2]}}),
    .q       (from_known)
  );

  tdec_gated_register #(.WIDTH(4)) reg_from_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (advance),
    .d       ({4{step[0] | step[1]}}),
    .q       (from_first)
  );

  tdec_gated_register #(.WIDTH(4)) reg_into_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (sequence_load),
    .d       (stop ? 4'b0000 : start ? 4'b1111 : {4{step[0] | step[1]}}),
    .q       (into_first)
  );

  tdec_gated_register #(.WIDTH(4)) reg_into_second (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (sequence_load),
    .d       ((stop | start) ? 4'b0000 : {4{step[2] | step[3] | step[4]}}),
    .q       (into_second)
  );

  // tail metrics by quarter
  for (genvar q = 0; q < 4; q++) begin : quarter
    tdec_gated_register #(.WIDTH(24)) reg_beta_tail1 (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (advance & into_first[q]),
      .d       (beta_out[24*q +: 24]),
      .q       (beta_tail1[24*q +: 24])
    );

    tdec_gated_register #(.WIDTH(24)) reg_beta_tail2 (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (advance & into_second[q]),
      .d       (beta_out[24*q +: 24]),
      .q       (beta_tail2[24*q +: 24])
    );
  end

endmodule
