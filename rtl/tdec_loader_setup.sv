module tdec_loader_setup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic [8:0]       cfg_b,
  input  logic [4:0]       cfg_nd,
  input  logic [11:0]      cfg_f1,
  input  logic [11:0]      cfg_f2,

  output logic [4:0][11:0] block_g,
  output logic [11:0]      block_delta,
  output logic [11:0]      block_d2,
  output logic [11:0]      block_2d2,
  output logic [11:0]      block_3d2,
  output logic [11:0]      block_6d2,
  output logic [11:0]      block_4d2,
  output logic [11:0]      block_8d2,
  output logic [11:0]      block_12d2,
  output logic [11:0]      block_16d2,
  output logic [11:0]      block_32d2,
  output logic [11:0]      block_48d2,
  output logic [11:0]      block_64d2,
  output logic [11:0]      block_96d2,
  output logic [11:0]      block_256d2,
  output logic [11:0]      block_x16,
  output logic [5:0][11:0] block_step,
  output logic [4:0][11:0] block_x,
  output logic [32*12-1:0] table_q
);

  typedef enum logic [2:0] {
    IDLE,
    CONVERT,
    PROGRAM,
    TABLE_DOWN,
    TABLE_UP
  } phase_t;

  typedef enum logic [2:0] {
    NOP,
    LOAD,
    ADD,
    SUB,
    DOUBLE,
    NEGATE
  } op_t;

  typedef enum logic [4:0] {
    S_ONE, S_F1, S_F2, S_G, S_G2, S_G4, S_G8, S_G16,
    S_D2, S_2D2, S_16D2, S_32D2, S_X1, S_X2, S_ACC
  } source_t;

  typedef enum logic [4:0] {
    D_NONE, D_G, D_G2, D_G4, D_G8, D_G16, D_D2, D_2D2, D_3D2, D_6D2,
    D_12D2, D_4D2, D_8D2, D_16D2, D_H8, D_H20, D_H26, D_H29, D_H31,
    D_DELTA, D_X1, D_X2, D_X3, D_X4, D_STEP0, D_STEP2,
    D_32D2, D_48D2, D_96D2, D_64D2, D_256D2, D_X16
  } dest_t;

  localparam logic [11:0] ONE = 12'd1;

  phase_t      phase;
  phase_t      phase_copy;
  logic [5:0]        pc;
  logic [4:0]        bit_index;
  logic [4:1][11:0]  block_x_r;
  logic              bit_half;
  logic [8:0]        depth;
  logic [11:0]       acc;
  logic [11:0]       f1_mixed;
  logic [11:0]       f2_mixed;
  logic [11:0]       q;
  logic [11:0]       q_copy;
  logic [4:0]        table_index;
  logic [11:0]       g;
  logic [11:0]       f2_double;
  logic [31:0][11:0] table_r;
  logic              convert_second;

  // one program step: operation, operand, destination
  typedef struct packed {
    op_t     op;
    source_t src;
    dest_t   dst;
  } step_t;

  step_t   step;
  op_t     op;
  source_t src;
  dest_t   dst;

  assign op  = step.op;
  assign src = step.src;
  assign dst = step.dst;

  // the program forms G = 64 f2 with its doublings, D2 = 2048 f2 with its multiples, the column
  // steps 64 f2 d, delta_a = 32 f1 + G (17 - N_D), the row offsets 32 t and at last f1 + f2 and 2 f2
  always_comb begin
    case (pc)
      6'd0:  step = '{LOAD, S_F2, D_NONE};
      6'd1:  step = '{DOUBLE, S_ACC, D_NONE};
      6'd2:  step = '{DOUBLE, S_ACC, D_NONE};
      6'd3:  step = '{DOUBLE, S_ACC, D_NONE};
      6'd4:  step = '{DOUBLE, S_ACC, D_NONE};
      6'd5:  step = '{DOUBLE, S_ACC, D_NONE};
      6'd6:  step = '{DOUBLE, S_ACC, D_G};
      6'd7:  step = '{DOUBLE, S_ACC, D_G2};
      6'd8:  step = '{DOUBLE, S_ACC, D_G4};
      6'd9:  step = '{DOUBLE, S_ACC, D_G8};
      6'd10: step = '{DOUBLE, S_ACC, D_G16};
      6'd11: step = '{DOUBLE, S_ACC, D_D2};
      6'd12: step = '{ADD, S_D2, D_2D2};
      6'd13: step = '{ADD, S_D2, D_3D2};
      6'd14: step = '{DOUBLE, S_ACC, D_6D2};
      6'd15: step = '{DOUBLE, S_ACC, D_12D2};
      6'd16: step = '{LOAD, S_2D2, D_NONE};
      6'd17: step = '{DOUBLE, S_ACC, D_4D2};
      6'd18: step = '{DOUBLE, S_ACC, D_8D2};
      6'd19: step = '{DOUBLE, S_ACC, D_16D2};
      6'd20: step = '{DOUBLE, S_ACC, D_32D2};
      6'd21: step = '{ADD, S_16D2, D_48D2};
      6'd22: step = '{DOUBLE, S_ACC, D_96D2};
      6'd23: step = '{LOAD, S_32D2, D_NONE};
      6'd24: step = '{DOUBLE, S_ACC, D_64D2};
      6'd25: step = '{DOUBLE, S_ACC, D_NONE};
      6'd26: step = '{DOUBLE, S_ACC, D_256D2};
      6'd27: step = '{NEGATE, S_G8, D_H8};
      6'd28: step = '{NEGATE, S_G16, D_NONE};
      6'd29: step = '{SUB, S_G4, D_H20};
      6'd30: step = '{NEGATE, S_G16, D_NONE};
      6'd31: step = '{SUB, S_G8, D_NONE};
      6'd32: step = '{SUB, S_G2, D_H26};
      6'd33: step = '{SUB, S_G2, D_NONE};
      6'd34: step = '{SUB, S_G, D_H29};
      6'd35: step = '{LOAD, S_G, D_NONE};
      6'd36: step = '{SUB, S_D2, D_H31};
      6'd37: step = '{LOAD, S_F1, D_NONE};
      6'd38: step = '{DOUBLE, S_ACC, D_NONE};
      6'd39: step = '{DOUBLE, S_ACC, D_NONE};
      6'd40: step = '{DOUBLE, S_ACC, D_NONE};
      6'd41: step = '{DOUBLE, S_ACC, D_NONE};
      6'd42: step = '{DOUBLE, S_ACC, D_NONE};
      6'd43: step = '{ADD, S_G16, D_NONE};
      6'd44: step = '{ADD, S_G, D_NONE};
      6'd45: step = '{SUB, S_G4, D_NONE};
      6'd46: step = '{cfg_nd[3] ? SUB : NOP, S_G8, D_NONE};
      6'd47: step = '{cfg_nd[4] ? SUB : NOP, S_G16, D_DELTA};
      6'd48: step = '{LOAD, S_ONE, D_NONE};
      6'd49: step = '{DOUBLE, S_ACC, D_NONE};
      6'd50: step = '{DOUBLE, S_ACC, D_NONE};
      6'd51: step = '{DOUBLE, S_ACC, D_NONE};
      6'd52: step = '{DOUBLE, S_ACC, D_NONE};
      6'd53: step = '{DOUBLE, S_ACC, D_X1};
      6'd54: step = '{ADD, S_X1, D_X2};
      6'd55: step = '{ADD, S_X1, D_X3};
      6'd56: step = '{LOAD, S_X2, D_NONE};
      6'd57: step = '{DOUBLE, S_ACC, D_X4};
      6'd58: step = '{DOUBLE, S_ACC, D_NONE};
      6'd59: step = '{DOUBLE, S_ACC, D_X16};
      6'd60: step = '{LOAD, S_F1, D_NONE};
      6'd61: step = '{ADD, S_F2, D_STEP0};
      6'd62: step = '{LOAD, S_F2, D_NONE};
      6'd63: step = '{DOUBLE, S_ACC, D_STEP2};
      default: step = '{NOP, S_ACC, D_NONE};
    endcase
  end

  localparam logic [5:0] LAST_STEP = 6'd63;

  logic [11:0] operand;

  always_comb begin
    case (src)
      S_ONE:   operand = ONE;
      S_F1:    operand = f1_mixed;
      S_F2:    operand = f2_mixed;
      S_G:     operand = block_g[0];
      S_G2:    operand = block_g[1];
      S_G4:    operand = block_g[2];
      S_G8:    operand = block_g[3];
      S_G16:   operand = block_g[4];
      S_D2:    operand = block_d2;
      S_2D2:   operand = block_2d2;
      S_16D2:  operand = block_16d2;
      S_32D2:  operand = block_32d2;
      S_X1:    operand = block_x_r[1];
      S_X2:    operand = block_x_r[2];
      default: operand = acc;
    endcase
  end

  // one adder and one subtractor shared by every phase
  logic [11:0] add_a;
  logic [11:0] add_b;
  logic [11:0] add_y;
  logic [11:0] sub_a;
  logic [11:0] sub_b;
  logic [11:0] sub_y;

  always_comb begin
    add_a = acc;
    add_b = operand;
    sub_a = acc;
    sub_b = operand;
    case (phase_copy)
      CONVERT: begin
        add_a = acc;
        add_b = bit_half ? ONE : acc;
      end
      PROGRAM: begin
        if (op == DOUBLE) begin
          add_b = acc;
        end
        if (op == NEGATE) begin
          sub_a = '0;
        end
      end
      TABLE_DOWN: begin
        sub_a = bit_half ? q : g;
        sub_b = bit_half ? g : f2_double;
      end
      TABLE_UP: begin
        add_a = bit_half ? g : q;
        add_b = bit_half ? f2_double : g;
      end
      default: ;
    endcase
  end

  tdec_loader_modadd #(.SUBTRACT(1'b0)) u_add (
    .depth (depth),
    .a     (add_a),
    .b     (add_b),
    .y     (add_y)
  );

  tdec_loader_modadd #(.SUBTRACT(1'b1)) u_sub (
    .depth (depth),
    .a     (sub_a),
    .b     (sub_b),
    .y     (sub_y)
  );

  logic [11:0] result;

  always_comb begin
    case (op)
      LOAD:           result = operand;
      ADD, DOUBLE:    result = add_y;
      SUB, NEGATE:    result = sub_y;
      default:        result = acc;
    endcase
  end

  // bit_index counts 11 down to 0 here; the upper four positions read as zero so that no
  // index falls outside the vector
  logic [15:0] convert_value;
  assign convert_value = {4'd0, convert_second ? cfg_f2 : cfg_f1};

  // phase of the setup sequence
  logic in_convert;
  logic in_program;
  logic in_down;
  logic in_up;
  logic convert_bit;
  logic convert_last;
  logic program_last;

  assign in_convert   = ~start & (phase == CONVERT);
  assign in_program   = ~start & (phase == PROGRAM);
  assign in_down      = ~start & (phase == TABLE_DOWN);
  assign in_up        = ~start & (phase == TABLE_UP);
  assign convert_bit  = ~bit_half & convert_value[bit_index[3:0]];
  assign convert_last = in_convert & ~convert_bit & (bit_index == 5'd0);
  assign program_last = in_program & (pc == LAST_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= IDLE;
      phase_copy     <= IDLE;
      bit_half       <= 1'b0;
      convert_second <= 1'b0;
    end else if (start) begin
      phase          <= CONVERT;
      phase_copy     <= CONVERT;
      bit_half       <= 1'b0;
      convert_second <= 1'b0;
    end else begin
      case (phase)
        CONVERT: begin
          bit_half <= convert_bit;
          if (convert_last) begin
            if (!convert_second) begin
              convert_second <= 1'b1;
            end else begin
              phase      <= PROGRAM;
              phase_copy <= PROGRAM;
            end
          end
        end

        PROGRAM: begin
          if (pc == LAST_STEP) begin
            phase      <= (cfg_nd > 5'd1) ? TABLE_DOWN : TABLE_UP;
            phase_copy <= (cfg_nd > 5'd1) ? TABLE_DOWN : TABLE_UP;
            bit_half   <= 1'b0;
          end
        end

        TABLE_DOWN: begin
          bit_half <= ~bit_half;
          if (bit_half && bit_index == 5'd1) begin
            phase      <= TABLE_UP;
            phase_copy <= TABLE_UP;
          end
        end

        TABLE_UP: begin
          bit_half <= ~bit_half;
          if (bit_half && pc == 6'd31) begin
            phase      <= IDLE;
            phase_copy <= IDLE;
          end
        end

        default: ;
      endcase
    end
  end

  // sequence registers
  tdec_gated_register #(.WIDTH(9)) reg_depth (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (start),
    .d       (cfg_b),
    .q       (depth)
  );

  tdec_gated_register #(.WIDTH(12)) reg_acc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (start | in_convert | in_program),
    .d       (in_program ? result : (start | convert_last) ? 12'd0 : add_y),
    .q       (acc)
  );

  tdec_gated_register #(.WIDTH(5)) reg_bit_index (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (start | (in_convert & ~convert_bit) | program_last | (in_down & bit_half)),
    .d       ((start | convert_last) ? 5'd11 : program_last ? cfg_nd - 5'd1 : bit_index - 5'd1),
    .q       (bit_index)
  );

  tdec_gated_register #(.WIDTH(6)) reg_pc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    ((convert_last & convert_second) | in_program | (in_up & bit_half)),
    .d       (in_convert ? 6'd0 : pc + 6'd1),
    .q       (pc)
  );

  tdec_gated_register #(.WIDTH(12)) reg_f1_mixed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (convert_last & ~convert_second),
    .d       (add_y),
    .q       (f1_mixed)
  );

  tdec_gated_register #(.WIDTH(12)) reg_f2_mixed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (convert_last & convert_second),
    .d       (add_y),
    .q       (f2_mixed)
  );

  // table walk registers
  logic        q_load;
  logic [11:0] q_next;
  logic        g_load;
  logic [11:0] g_next;

  assign q_load = program_last | (in_down & bit_half) | (in_up & ~bit_half);
  assign q_next = in_down ? sub_y : in_up ? add_y : 12'd0;
  assign g_load = (in_program & (dst == D_STEP0)) | (in_down & ~bit_half) | (in_up & bit_half);
  assign g_next = in_program ? result : in_down ? sub_y : add_y;

  tdec_gated_register #(.WIDTH(12)) reg_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (q_load),
    .d       (q_next),
    .q       (q)
  );

  tdec_gated_register #(.WIDTH(12)) reg_q_copy (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (q_load),
    .d       (q_next),
    .q       (q_copy)
  );

  tdec_gated_register #(.WIDTH(12)) reg_g (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (g_load),
    .d       (g_next),
    .q       (g)
  );

  tdec_gated_register #(.WIDTH(5)) reg_table_index (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (program_last | (in_up & ~bit_half)),
    .d       (in_up ? table_index + 5'd1 : 5'd0),
    .q       (table_index)
  );

  for (genvar i = 0; i < 32; i++) begin : entry
    tdec_gated_register #(.WIDTH(12)) reg_table_r (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (in_up & ~bit_half & (table_index == 5'(i))),
      .d       ((i >= 16) ? q_copy : q),
      .q       (table_r[i])
    );
  end

  // program results, each written by one step
  localparam dest_t G_DEST    [5] = '{D_G, D_G2, D_G4, D_G8, D_G16};
  localparam dest_t STEP_DEST [6] = '{D_G16, D_H8, D_H20, D_H26, D_H29, D_H31};
  localparam dest_t X_DEST    [5] = '{D_NONE, D_X1, D_X2, D_X3, D_X4};

  tdec_gated_register #(.WIDTH(12)) reg_block_delta (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_DELTA)),
    .d       (result),
    .q       (block_delta)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_D2)),
    .d       (result),
    .q       (block_d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_2d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_2D2)),
    .d       (result),
    .q       (block_2d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_3d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_3D2)),
    .d       (result),
    .q       (block_3d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_6d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_6D2)),
    .d       (result),
    .q       (block_6d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_4d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_4D2)),
    .d       (result),
    .q       (block_4d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_8d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_8D2)),
    .d       (result),
    .q       (block_8d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_12d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_12D2)),
    .d       (result),
    .q       (block_12d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_16d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_16D2)),
    .d       (result),
    .q       (block_16d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_32d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_32D2)),
    .d       (result),
    .q       (block_32d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_48d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_48D2)),
    .d       (result),
    .q       (block_48d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_64d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_64D2)),
    .d       (result),
    .q       (block_64d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_96d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_96D2)),
    .d       (result),
    .q       (block_96d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_256d2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_256D2)),
    .d       (result),
    .q       (block_256d2)
  );

  tdec_gated_register #(.WIDTH(12)) reg_block_x16 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_X16)),
    .d       (result),
    .q       (block_x16)
  );

  tdec_gated_register #(.WIDTH(12)) reg_f2_double (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_program & (dst == D_STEP2)),
    .d       (result),
    .q       (f2_double)
  );

  for (genvar i = 0; i < 5; i++) begin : power
    tdec_gated_register #(.WIDTH(12)) reg_block_g (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (in_program & (dst == G_DEST[i])),
      .d       (result),
      .q       (block_g[i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : column_step
    tdec_gated_register #(.WIDTH(12)) reg_block_step (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (in_program & (dst == STEP_DEST[i])),
      .d       (result),
      .q       (block_step[i])
    );
  end

  for (genvar i = 1; i < 5; i++) begin : row_offset
    tdec_gated_register #(.WIDTH(12)) reg_block_x (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (in_program & (dst == X_DEST[i])),
      .d       (result),
      .q       (block_x_r[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      table_q[12*i +: 12] = table_r[i];
    end
  end

  // x(0) is zero by definition; entries 1 to 4 come from the program. One writer for each
  // variable: the output array is driven only here.
  always_comb begin
    block_x[0] = '0;
    for (int i = 1; i < 5; i++) begin
      block_x[i] = block_x_r[i];
    end
  end

endmodule
