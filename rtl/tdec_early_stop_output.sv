module tdec_early_stop_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_last,
  output logic [2:0]  count,

  output logic        m_dec_tvalid,
  input  logic        m_dec_tready,
  output logic [31:0] m_dec_tdata,
  output logic        m_dec_tlast
);

  // four entries ahead of the output register, so the producer can run at
  // one beat a cycle while deciding from registered state only
  logic [3:0][32:0] entry;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic             pop;

  assign pop = (count != 3'd0) && (!m_dec_tvalid || m_dec_tready);

  for (genvar i = 0; i < 4; i++) begin : queue
    tdec_gated_register #(
      .WIDTH       (33),
      .RESET       (1'b1),
      .RESET_VALUE (33'd0)
    ) reg_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (push && write_pointer == 2'(i)),
      .d       ({push_last, push_data}),
      .q       (entry[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_dec_tvalid <= 1'b0;
      m_dec_tdata  <= '0;
      m_dec_tlast  <= 1'b0;
    end else if (pop) begin
      m_dec_tvalid <= 1'b1;
      m_dec_tdata  <= entry[read_pointer][31:0];
      m_dec_tlast  <= entry[read_pointer][32];
    end else if (m_dec_tready) begin
      m_dec_tvalid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    assert (!(push && count == 3'd4 && !pop))
      else $error("decoded beat pushed into a full queue");
  end
`endif

endmodule
