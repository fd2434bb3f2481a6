module tdec_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        a_en,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_q,

  input  logic        load_mode,
  input  logic        xb_en,
  input  logic [8:0]  xb_addr,
  input  logic [7:0]  xb_ext,
  input  logic        ld_en,
  input  logic [8:0]  ld_addr,
  input  logic [31:0] ld_data,
  input  logic [3:0]  ld_mask
);

  logic [31:0] sram_q;
  logic        loader;
  logic        b_en;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_mask;
  logic [3:0]  byte_mask;

  // port B: the loader while the scheduler grants the banks, otherwise the
  // crossbar, which writes only the extrinsic byte. Bytes 0 to 2 need no
  // multiplexer because the crossbar never enables them.
  assign loader    = load_mode & ld_en;
  assign b_en      = loader | (~load_mode & xb_en);
  assign b_addr    = loader ? ld_addr : xb_addr;
  assign byte_mask = loader ? ld_mask : 4'b1000;
  assign b_din     = {loader ? ld_data[31:24] : xb_ext, ld_data[23:0]};
  assign b_mask    = {{8{byte_mask[3]}}, {8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}};

  tdec_sram_tp512x32 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (a_en),
    .a_addr    (a_addr),
    .a_q       (sram_q),
    .b_en      (b_en),
    .b_addr    (b_addr),
    .b_din     (b_din),
    .b_mask    (b_mask)
  );

  // capture register beside the macro, no logic in front of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= 32'd0;
    end else begin
      a_q <= sram_q;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(a_en && b_en && a_addr == b_addr))
        else $error("read and write on address %0d in one cycle", a_addr);
      assert (!(load_mode && xb_en))
        else $error("crossbar write while the loader owns port B");
      assert (!(!load_mode && ld_en))
        else $error("loader write without the bank grant");
    end
  end
`endif

endmodule
