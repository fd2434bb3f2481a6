module tdec_qpp #(
  parameter int ENGINES = 4,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_load,
  input  logic [8:0]  cfg_b,
  input  logic [9:0]  cfg_s,
  input  logic [5:0]  cfg_w,
  input  logic [11:0] cfg_f1,

  input  logic [11:0] read_start,
  input  logic [11:0] read_step,
  input  logic [11:0] read_jump,
  input  logic [11:0] write_step,
  input  logic [11:0] step_delta,
  input  logic [11:0] jump_delta,
  input  logic [11:0] window_delta,

  input  logic        start,
  input  logic        abort,
  input  logic        code2,

  output logic        rd_active,
  output logic        rd_valid,
  output logic [7:0]  rd_bank,
  output logic [8:0]  rd_offset,

  input  logic        wr_step,
  output logic [7:0]  wr_bank,
  output logic [7:0]  hd_bank,
  output logic [8:0]  wr_offset
);

  localparam int BANKS_PER_ENGINE = 8 / ENGINES;

  // Engine e starts at step e S. With f2 even, as in every table entry,
  // pi(e S + t) = pi(t) + (e f1 mod ENGINES) S modulo K, and S is a whole
  // number of banks, so each engine walks pi(t) with its bank field rotated.
  localparam logic [2:0] FIRST_ROTATION = 3'(BANKS_PER_ENGINE * INDEX);

  function automatic logic [7:0] one_hot(input logic [2:0] bank);
    return 8'b1 << bank;
  endfunction

  // configuration copies
  logic [8:0]  depth;
  logic [9:0]  steps;
  logic [5:0]  windows;
  logic [2:0]  second_rotation;

  tdec_gated_register #(
    .WIDTH       (9),
    .RESET       (1'b1),
    .RESET_VALUE (9'd0)
  ) reg_depth (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (cfg_load),
    .d       (cfg_b),
    .q       (depth)
  );

  tdec_gated_register #(
    .WIDTH       (10),
    .RESET       (1'b1),
    .RESET_VALUE (10'd0)
  ) reg_steps (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (cfg_load),
    .d       (cfg_s),
    .q       (steps)
  );

  tdec_gated_register #(
    .WIDTH       (6),
    .RESET       (1'b1),
    .RESET_VALUE (6'd0)
  ) reg_windows (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (cfg_load),
    .d       (cfg_w),
    .q       (windows)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_rotation <= 3'd0;
    end else if (cfg_load) begin
      second_rotation <= 3'(BANKS_PER_ENGINE * ((INDEX * cfg_f1) % ENGINES));
    end
  end

  // start copies and mode, one copy for each group of loaded registers
  logic [5:0] load;
  logic       mode;
  logic [2:0] rotation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 6'd0;
      mode <= 1'b0;
    end else begin
      load <= {6{start}};
      if (start) begin
        mode <= code2;
      end
    end
  end

  assign rotation = mode ? second_rotation : FIRST_ROTATION;

  // read sequence: windows of 16 steps, each window last step first
  logic       active;
  logic [3:0] position;
  logic [9:0] step;
  logic [5:0] windows_left;
  logic [3:0] jump;
  logic       active_next;
  logic [9:0] step_next;
  logic       valid_next;

  always_comb begin
    active_next = active;
    step_next   = step;
    if (abort) begin
      active_next = 1'b0;
    end else if (load[5]) begin
      active_next = 1'b1;
      step_next   = 10'd15;
    end else if (active) begin
      step_next = jump[3] ? step + 10'd31 : step - 10'd1;
      if (jump[3] && windows_left == 6'd0) begin
        active_next = 1'b0;
      end
    end
  end

  assign valid_next = active_next && (step_next < steps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      position <= 4'd0;
      step     <= 10'd0;
      jump     <= 4'd0;
    end else begin
      active <= active_next;
      step   <= step_next;
      jump   <= {4{!load[5] && !abort && active && position == 4'd14}};
      if (load[5]) begin
        position <= 4'd0;
      end else begin
        position <= position + 4'd1;
      end
    end
  end

  tdec_gated_register #(
    .WIDTH       (6),
    .RESET       (1'b1),
    .RESET_VALUE (6'd0)
  ) reg_windows_left (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load[5] || jump[3]),
    .d       ((load[5] ? windows : windows_left) - 6'd1),
    .q       (windows_left)
  );

  // read address walk: pi(t - 1) = pi(t) + read_gap, pi(16 w + 31) = pi(16 w) + read_window
  logic [11:0] read_address;
  logic [11:0] read_gap;
  logic [11:0] read_window;
  logic [11:0] address_sum;
  logic [11:0] gap_sum;
  logic [11:0] window_sum;
  logic [11:0] address_next;

  tdec_crossbar_mod_add u_address_add (
    .depth (depth),
    .x     (read_address),
    .y     (jump[0] ? read_window : read_gap),
    .sum   (address_sum)
  );

  tdec_crossbar_mod_add u_gap_add (
    .depth (depth),
    .x     (read_gap),
    .y     (jump[1] ? jump_delta : step_delta),
    .sum   (gap_sum)
  );

  tdec_crossbar_mod_add u_window_add (
    .depth (depth),
    .x     (read_window),
    .y     (window_delta),
    .sum   (window_sum)
  );

  assign address_next = load[0] ? {read_start[11:9] + rotation, read_start[8:0]} : address_sum;

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_read_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load[2] || jump[2]),
    .d       (load[2] ? read_jump : window_sum),
    .q       (read_window)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 12'd0;
      read_gap     <= 12'd0;
      rd_active    <= 1'b0;
      rd_valid     <= 1'b0;
      rd_bank      <= 8'd0;
    end else begin
      read_address <= address_next;
      read_gap     <= load[1] ? read_step : gap_sum;
      rd_active <= active_next;
      rd_valid  <= valid_next;
      rd_bank   <= valid_next ? one_hot(address_next[11:9]) : 8'd0;
    end
  end

  assign rd_offset = read_address[8:0];

  // write address walk: pi(t + 1) = pi(t) + write_gap
  logic [11:0] write_address;
  logic [11:0] write_gap;
  logic [11:0] write_address_sum;
  logic [11:0] write_gap_sum;

  tdec_crossbar_mod_add u_write_address_add (
    .depth (depth),
    .x     (write_address),
    .y     (write_gap),
    .sum   (write_address_sum)
  );

  tdec_crossbar_mod_add u_write_gap_add (
    .depth (depth),
    .x     (write_gap),
    .y     (step_delta),
    .sum   (write_gap_sum)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_write_address (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load[3] || wr_step),
    .d       (load[3] ? {rotation, 9'd0} : write_address_sum),
    .q       (write_address)
  );

  tdec_gated_register #(
    .WIDTH       (12),
    .RESET       (1'b1),
    .RESET_VALUE (12'd0)
  ) reg_write_gap (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load[4] || wr_step),
    .d       (load[4] ? write_step : write_gap_sum),
    .q       (write_gap)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bank   <= 8'd0;
      hd_bank   <= 8'd0;
      wr_offset <= 9'd0;
    end else begin
      wr_bank   <= wr_step ? one_hot(write_address[11:9]) : 8'd0;
      hd_bank   <= (wr_step && mode) ? one_hot(write_address[11:9]) : 8'd0;
      wr_offset <= write_address[8:0];
    end
  end

endmodule
