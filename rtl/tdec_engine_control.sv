module tdec_engine_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hi_start,
  input  logic        hi_abort,
  input  logic        hi_end,
  input  logic        new_copy,
  input  logic [5:0]  num_windows,
  input  logic        in_active,

  output logic [47:0] buffer_write,
  output logic [47:0] buffer_read,
  output logic [2:0]  forward_column,
  output logic [2:0]  backward_column,
  output logic        train_active,
  output logic        backward_active,
  output logic        forward_active,
  output logic [95:0] store_write,
  output logic [47:0] store_read,
  output logic [7:0]  slot_start,
  output logic [8:0]  backward_load,
  output logic [8:0]  backward_end,
  output logic [8:0]  alpha_load,
  output logic [7:0]  beta_capture,
  output logic        clear_request,
  output logic        flush,
  output logic        busy
);

  // cycles from the last buffer read to the last output
  localparam int DRAIN = 5;

  logic       armed;
  logic       running;
  logic [3:0] offset;
  logic [6:0] slot;
  logic [1:0] column;
  logic [5:0] windows;
  logic [2:0] drain;

  logic       armed_next;
  logic       running_next;
  logic [3:0] offset_next;
  logic [6:0] slot_next;
  logic [1:0] column_next;
  logic [2:0] drain_next;

  logic [6:0] windows_wide;
  logic [3:0] row_next;
  logic [3:0] row;
  logic       slot_first_next;
  logic       train_next;
  logic       backward_next;
  logic       forward_next;

  assign windows_wide = {1'b0, windows};

  // slot sequence, started by the first active input after hi_start
  always_comb begin
    armed_next = armed;
    running_next = running;
    offset_next = offset;
    slot_next = slot;
    column_next = column;
    if (hi_abort) begin
      armed_next = 1'b0;
      running_next = 1'b0;
    end else if (hi_start) begin
      armed_next = 1'b1;
    end else if (armed && in_active) begin
      armed_next = 1'b0;
      running_next = 1'b1;
      offset_next = '0;
      slot_next = '0;
      column_next = '0;
    end else if (running) begin
      offset_next = offset + 4'd1;
      if (offset == 4'd15) begin
        slot_next = slot + 7'd1;
        column_next = (column == 2'd2) ? 2'd0 : column + 2'd1;
        if (slot == windows_wide + 7'd2) begin
          running_next = 1'b0;
        end
      end
    end
  end

  always_comb begin
    drain_next = drain;
    if (hi_abort) begin
      drain_next = '0;
    end else if (running && !running_next) begin
      drain_next = 3'(DRAIN);
    end else if (drain != '0) begin
      drain_next = drain - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      offset <= '0;
      slot <= '0;
      column <= '0;
      drain <= '0;
      windows <= '0;
      clear_request <= 1'b0;
      flush <= 1'b0;
      busy <= 1'b0;
    end else begin
      armed <= armed_next;
      running <= running_next;
      offset <= offset_next;
      slot <= slot_next;
      column <= column_next;
      drain <= drain_next;
      // num_windows is held from START to START, so a plain copy serves
      windows <= num_windows;
      clear_request <= new_copy;
      flush <= hi_abort;
      busy <= hi_start | hi_abort | hi_end | new_copy | clear_request | armed_next | running_next | (drain_next != '0);
    end
  end

  // rows run up in even slots and down in odd slots
  assign row_next = offset_next ^ {4{slot_next[0]}};
  assign row = offset ^ {4{slot[0]}};

  assign slot_first_next = running_next & (offset_next == 4'd0);
  assign train_next = running_next & (slot_next < windows_wide);
  assign backward_next = running_next & (slot_next >= 7'd2) & (slot_next <= windows_wide + 7'd1);
  assign forward_next = running_next & (slot_next >= 7'd3);

  // decoded selects, registered from the next state and copied so that
  // no copy drives more than 28 pins: 18 per buffer row and column select,
  // 14 bits of store write enable or 28 bits of store read per store copy,
  // and 12 or 24 per metric copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      forward_column <= '0;
      backward_column <= '0;
      train_active <= 1'b0;
      backward_active <= 1'b0;
      forward_active <= 1'b0;
      store_write <= '0;
      store_read <= '0;
      slot_start <= '0;
      backward_load <= '0;
      backward_end <= '0;
      alpha_load <= '0;
      beta_capture <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        for (int r = 0; r < 16; r++) begin
          buffer_write[16*c+r] <= train_next & (column_next == 2'(c)) & (row_next == 4'(r));
          buffer_read[16*c+r] <= running_next & (row_next == 4'(r));
        end
        forward_column[c] <= running_next & (column_next == 2'(c));
        backward_column[c] <= running_next & (column_next == 2'((c + 2) % 3));
      end
      train_active <= train_next;
      backward_active <= backward_next;
      forward_active <= forward_next;

      // the store is accessed one cycle after the buffer, at the same row
      for (int r = 0; r < 16; r++) begin
        for (int j = 0; j < 6; j++) begin
          store_write[16*j+r] <= backward_active & (row == 4'(r));
        end
        for (int j = 0; j < 3; j++) begin
          store_read[16*j+r] <= forward_active & (row == 4'(r));
        end
      end

      // copies 0 to 7 serve the states, copy 8 the state 0 reference
      slot_start <= {8{slot_first_next}};
      backward_load <= {9{slot_first_next & backward_next}};
      backward_end <= {9{slot_next == windows_wide + 7'd1}};
      alpha_load <= {9{slot_first_next & (slot_next == 7'd3)}};
      beta_capture <= {8{slot_first_next & (slot_next == 7'd3)}};
    end
  end

endmodule
