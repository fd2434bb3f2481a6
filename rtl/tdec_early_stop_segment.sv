module tdec_early_stop_segment (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        we,
  input  logic [8:0]  addr,
  input  logic        value,

  input  logic [9:0]  select,
  output logic [31:0] chunk
);

  logic [319:0] bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
    end else begin
      for (int i = 0; i < 320; i++) begin
        if (we && addr == 9'(i)) begin
          bits[i] <= value;
        end
      end
    end
  end

  always_comb begin
    chunk = '0;
    for (int i = 0; i < 10; i++) begin
      chunk = chunk | ({32{select[i]}} & bits[32*i +: 32]);
    end
  end

endmodule
