module tdec_loader_tail (
  input  logic            clk,
  input  logic            rst_n,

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= '0;
      done        <= 1'b0;
      from_known  <= '0;
      from_first  <= '0;
      into_first  <= '0;
      into_second <= '0;
      beta_tail1  <= '0;
      beta_tail2  <= '0;
    end else begin
      done <= 1'b0;
      if (stop) begin
        step        <= '0;
        into_first  <= '0;
        into_second <= '0;
      end else if (start) begin
        step        <= 6'b000001;
        from_known  <= '1;
        into_first  <= '1;
        into_second <= '0;
      end else if (step != 6'd0) begin
        for (int q = 0; q < 4; q++) begin
          if (into_first[q]) begin
            beta_tail1[24*q +: 24] <= beta_out[24*q +: 24];
          end
          if (into_second[q]) begin
            beta_tail2[24*q +: 24] <= beta_out[24*q +: 24];
          end
        end
        step        <= {step[4:0], 1'b0};
        from_known  <= {4{step[2]}};
        from_first  <= {4{step[0] | step[1]}};
        into_first  <= {4{step[0] | step[1]}};
        into_second <= {4{step[2] | step[3] | step[4]}};
        done        <= step[5];
      end
    end
  end

endmodule
