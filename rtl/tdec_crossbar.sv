module tdec_crossbar #(
  parameter int ENGINES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 cfg_load,
  input  logic [11:0]          cfg_k,
  input  logic [8:0]           cfg_b,
  input  logic [9:0]           cfg_s,
  input  logic [5:0]           cfg_w,
  input  logic [11:0]          cfg_f1,
  input  logic [11:0]          cfg_f2,
  output logic                 cfg_ready,

  input  logic                 hi_start,
  input  logic                 hi_abort,
  input  logic                 code2,
  output logic                 hi_done,
  output logic [9:0]           hi_cycles,
  output logic                 busy,

  output logic [ENGINES-1:0]   eng_in_active,
  output logic [ENGINES-1:0]   eng_in_valid,
  output logic [ENGINES*8-1:0] eng_in_sys,
  output logic [ENGINES*8-1:0] eng_in_par,
  output logic [ENGINES*8-1:0] eng_in_apriori,
  input  logic [ENGINES-1:0]   eng_out_valid,
  input  logic [ENGINES*8-1:0] eng_out_ext,
  input  logic [ENGINES-1:0]   eng_out_hard,

  output logic [7:0]           bank_a_en,
  output logic [8*9-1:0]       bank_a_addr,
  input  logic [8*32-1:0]      bank_a_q,
  output logic [7:0]           bank_b_en,
  output logic [8*9-1:0]       bank_b_addr,
  output logic [8*8-1:0]       bank_b_ext,

  output logic [7:0]           hd_we,
  output logic [8*9-1:0]       hd_addr,
  output logic [7:0]           hd_bit
);

  localparam int BANKS = 8;
  localparam int SETUP_COPIES = 7;

  if (ENGINES != 2 && ENGINES != 4) begin : g_engines_check
    $error("tdec_crossbar supports 2 or 4 engines");
  end

  // start, abort and mode copies
  logic [ENGINES-1:0]      start_copy;
  logic [ENGINES-1:0]      abort_copy;
  logic [ENGINES-1:0]      code_copy;
  logic [SETUP_COPIES-1:0] setup_select;
  logic [SETUP_COPIES-1:0] setup_code;
  logic [1:0]              start_local;
  logic                    abort_local;
  logic                    code_local;
  logic [ENGINES-1:0]      mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_copy   <= '0;
      abort_copy   <= '0;
      code_copy    <= '0;
      setup_select <= '0;
      setup_code   <= '0;
      start_local  <= '0;
      abort_local  <= 1'b0;
      code_local   <= 1'b0;
    end else begin
      start_copy   <= {ENGINES{hi_start}};
      abort_copy   <= {ENGINES{hi_abort}};
      code_copy    <= {ENGINES{code2}};
      setup_select <= {SETUP_COPIES{hi_start}};
      setup_code   <= {SETUP_COPIES{code2}};
      start_local  <= {2{hi_start}};
      abort_local  <= hi_abort;
      code_local   <= code2;
    end
  end

  tdec_gated_register #(
    .WIDTH       (ENGINES),
    .RESET       (1'b1),
    .RESET_VALUE ('0)
  ) reg_mode (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (start_local[0]),
    .d       ({ENGINES{code_local}}),
    .q       (mode)
  );

  // interleaver constants
  logic [11:0] read_start;
  logic [11:0] read_step;
  logic [11:0] read_jump;
  logic [11:0] write_step;
  logic [11:0] step_delta;
  logic [11:0] jump_delta;
  logic [11:0] window_delta;
  logic        setup_busy;

  tdec_crossbar_setup #(
    .COPIES (SETUP_COPIES)
  ) u_setup (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_load     (cfg_load),
    .cfg_b        (cfg_b),
    .cfg_f1       (cfg_f1),
    .cfg_f2       (cfg_f2),
    .ready        (cfg_ready),
    .busy         (setup_busy),
    .select       (setup_select),
    .code2        (setup_code),
    .read_start   (read_start),
    .read_step    (read_step),
    .read_jump    (read_jump),
    .write_step   (write_step),
    .step_delta   (step_delta),
    .jump_delta   (jump_delta),
    .window_delta (window_delta)
  );

  // half-iteration state
  logic       live;
  logic [9:0] write_count;
  logic [9:0] last_write;
  logic       counting;
  logic [9:0] cycle_count;
  logic       finish;

  // engine outputs, registered before they steer the write walks
  logic [ENGINES-1:0]   out_valid;
  logic [ENGINES*8-1:0] out_ext;
  logic [ENGINES-1:0]   out_hard;
  logic [ENGINES-1:0]   write_step_en;
  logic [ENGINES*8-1:0] write_ext;
  logic [ENGINES-1:0]   write_hard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= '0;
      out_ext    <= '0;
      out_hard   <= '0;
      write_ext  <= '0;
      write_hard <= '0;
    end else begin
      out_valid  <= eng_out_valid & {ENGINES{live && !hi_abort}};
      out_ext    <= eng_out_ext;
      out_hard   <= eng_out_hard;
      write_ext  <= out_ext;
      write_hard <= out_hard;
    end
  end

  assign write_step_en = out_valid & {ENGINES{!hi_abort}};

  // address generators
  logic [ENGINES-1:0]   rd_active;
  logic [ENGINES-1:0]   rd_valid;
  logic [ENGINES*8-1:0] rd_bank;
  logic [ENGINES*9-1:0] rd_offset;
  logic [ENGINES*8-1:0] wr_bank;
  logic [ENGINES*8-1:0] hd_bank;
  logic [ENGINES*9-1:0] wr_offset;

  for (genvar e = 0; e < ENGINES; e++) begin : g_qpp
    tdec_qpp #(
      .ENGINES (ENGINES),
      .INDEX   (e)
    ) u_qpp (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .cfg_load     (cfg_load),
      .cfg_b        (cfg_b),
      .cfg_s        (cfg_s),
      .cfg_w        (cfg_w),
      .cfg_f1       (cfg_f1),
      .read_start   (read_start),
      .read_step    (read_step),
      .read_jump    (read_jump),
      .write_step   (write_step),
      .step_delta   (step_delta),
      .jump_delta   (jump_delta),
      .window_delta (window_delta),
      .start        (start_copy[e]),
      .abort        (abort_copy[e]),
      .code2        (code_copy[e]),
      .rd_active    (rd_active[e]),
      .rd_valid     (rd_valid[e]),
      .rd_bank      (rd_bank[8*e +: 8]),
      .rd_offset    (rd_offset[9*e +: 9]),
      .wr_step      (write_step_en[e]),
      .wr_bank      (wr_bank[8*e +: 8]),
      .hd_bank      (hd_bank[8*e +: 8]),
      .wr_offset    (wr_offset[9*e +: 9])
    );
  end

  // read crossbar, at most one engine selects a bank in any cycle
  always_comb begin
    bank_a_en   = '0;
    bank_a_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENGINES; e++) begin
        bank_a_en[b]          = bank_a_en[b] | rd_bank[8*e + b];
        bank_a_addr[9*b +: 9] = bank_a_addr[9*b +: 9] | ({9{rd_bank[8*e + b]}} & rd_offset[9*e +: 9]);
      end
    end
  end

  // return path: the bank select follows the address through the SRAM and the capture register
  logic [ENGINES*8-1:0] return_bank;
  logic [ENGINES*8-1:0] select_data;
  logic [ENGINES*8-1:0] select_parity1;
  logic [ENGINES*8-1:0] select_parity2;
  logic [ENGINES-1:0]   return_active;
  logic [ENGINES-1:0]   return_valid;
  logic [ENGINES-1:0]   select_active;
  logic [ENGINES-1:0]   select_valid;
  logic [ENGINES*8-1:0] sys_word;
  logic [ENGINES*8-1:0] par_word;
  logic [ENGINES*8-1:0] apriori_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_bank    <= '0;
      return_active  <= '0;
      return_valid   <= '0;
      select_data    <= '0;
      select_parity1 <= '0;
      select_parity2 <= '0;
      select_active  <= '0;
      select_valid   <= '0;
    end else begin
      return_bank   <= rd_bank;
      return_active <= rd_active;
      return_valid  <= rd_valid;
      select_data   <= return_bank;
      select_active <= return_active;
      select_valid  <= return_valid;
      for (int e = 0; e < ENGINES; e++) begin
        select_parity1[8*e +: 8] <= return_bank[8*e +: 8] & {8{!mode[e]}};
        select_parity2[8*e +: 8] <= return_bank[8*e +: 8] & {8{mode[e]}};
      end
    end
  end

  always_comb begin
    sys_word     = '0;
    par_word     = '0;
    apriori_word = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        sys_word[8*e +: 8]     = sys_word[8*e +: 8] | ({8{select_data[8*e + b]}} & bank_a_q[32*b +: 8]);
        apriori_word[8*e +: 8] = apriori_word[8*e +: 8] | ({8{select_data[8*e + b]}} & bank_a_q[32*b + 24 +: 8]);
        par_word[8*e +: 8]     = par_word[8*e +: 8]
                               | ({8{select_parity1[8*e + b]}} & bank_a_q[32*b + 8 +: 8])
                               | ({8{select_parity2[8*e + b]}} & bank_a_q[32*b + 16 +: 8]);
      end
    end
  end

  // engine input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_in_active  <= '0;
      eng_in_valid   <= '0;
      eng_in_sys     <= '0;
      eng_in_par     <= '0;
      eng_in_apriori <= '0;
    end else begin
      eng_in_active  <= select_active & {ENGINES{live && !hi_abort}};
      eng_in_valid   <= select_valid & {ENGINES{live && !hi_abort}};
      eng_in_sys     <= sys_word;
      eng_in_par     <= par_word;
      eng_in_apriori <= apriori_word;
    end
  end

  // write crossbar to port B and to the hard-decision array
  always_comb begin
    bank_b_en   = '0;
    bank_b_addr = '0;
    bank_b_ext  = '0;
    hd_we       = '0;
    hd_bit      = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENGINES; e++) begin
        bank_b_en[b]          = bank_b_en[b] | wr_bank[8*e + b];
        bank_b_addr[9*b +: 9] = bank_b_addr[9*b +: 9] | ({9{wr_bank[8*e + b]}} & wr_offset[9*e +: 9]);
        bank_b_ext[8*b +: 8]  = bank_b_ext[8*b +: 8] | ({8{wr_bank[8*e + b]}} & write_ext[8*e +: 8]);
        hd_we[b]              = hd_we[b] | hd_bank[8*e + b];
        hd_bit[b]             = hd_bit[b] | (hd_bank[8*e + b] & write_hard[e]);
      end
    end
  end

  assign hd_addr = bank_b_addr;

  // write count and half-iteration length
  assign finish = write_step_en[0] && (write_count == last_write);

  tdec_gated_register #(
    .WIDTH       (10),
    .RESET       (1'b1),
    .RESET_VALUE (10'd0)
  ) reg_last_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (cfg_load),
    .d       (cfg_s - 10'd1),
    .q       (last_write)
  );

  tdec_gated_register #(
    .WIDTH       (10),
    .RESET       (1'b1),
    .RESET_VALUE (10'd0)
  ) reg_write_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (start_local[1] || write_step_en[0]),
    .d       (start_local[1] ? 10'd0 : write_count + 10'd1),
    .q       (write_count)
  );

  tdec_gated_register #(
    .WIDTH       (10),
    .RESET       (1'b1),
    .RESET_VALUE (10'd0)
  ) reg_cycle_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (start_local[1] || (live && (counting || rd_valid[0]) && cycle_count != 10'h3ff)),
    .d       (start_local[1] ? 10'd0 : cycle_count + 10'd1),
    .q       (cycle_count)
  );

  // the last write reaches port B in the cycle after this edge
  tdec_gated_register #(
    .WIDTH       (10),
    .RESET       (1'b1),
    .RESET_VALUE (10'd0)
  ) reg_hi_cycles (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (finish),
    .d       ((cycle_count > 10'h3fd) ? 10'h3ff : cycle_count + 10'd2),
    .q       (hi_cycles)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live     <= 1'b0;
      counting <= 1'b0;
      hi_done  <= 1'b0;
    end else begin
      hi_done <= finish;
      if (hi_abort || abort_local) begin
        live <= 1'b0;
      end else if (start_local[0]) begin
        live <= 1'b1;
      end else if (finish) begin
        live <= 1'b0;
      end

      if (start_local[1]) begin
        counting <= 1'b0;
      end else if (live && (counting || rd_valid[0])) begin
        counting <= 1'b1;
      end
    end
  end

  // busy also covers the start and abort copies and the cycle of hi_done, in
  // which the last write is at the bank pins, so a gated clock never stops
  // with a port enable held high
  assign busy = live || setup_busy || start_local[0] || abort_local || hi_done || (|rd_active);

  // contention rules, checked in simulation only
`ifndef SYNTHESIS
  always @(posedge clk) begin
    // judged only out of reset: before the first reset the selects are still unknown
    if (rst_n) begin
      assert (!cfg_load || {cfg_b, 3'b000} == cfg_k)
        else $error("cfg_b %0d is not K/8 for K %0d", cfg_b, cfg_k);
      for (int b = 0; b < BANKS; b++) begin
        automatic int readers = 0;
        automatic int writers = 0;
        for (int e = 0; e < ENGINES; e++) begin
          readers += int'(rd_bank[8*e + b]);
          writers += int'(wr_bank[8*e + b]);
        end
        assert (readers <= 1)
          else $error("bank %0d port A selected by %0d engines", b, readers);
        assert (writers <= 1)
          else $error("bank %0d port B selected by %0d engines", b, writers);
        assert (!(bank_a_en[b] && bank_b_en[b] && bank_a_addr[9*b +: 9] == bank_b_addr[9*b +: 9]))
          else $error("bank %0d read and write on address %0d in one cycle", b, bank_a_addr[9*b +: 9]);
      end
    end
  end
`endif

endmodule
