module tdec_tb_channel (
  input  logic        clk,
  input  logic        aresetn,
  input  logic [31:0] cycle,
  input  logic        enable,
  input  logic [95:0] payload_mask,
  input  int          seed,

  output logic        in_valid,
  output logic [95:0] in_payload,
  input  logic        in_ready,

  input  logic        out_valid,
  input  logic [95:0] out_payload,
  output logic        out_ready,

  output int          errors,
  output int          delivered,
  output int          latency_min,
  output int          latency_max
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [95:0] payload;
    logic [31:0] accepted;
  } entry_t;

  entry_t      expected[$];
  int          valid_percent;
  int          ready_percent;
  int          phase_left;
  logic        presenting;
  logic [31:0] present_cycle;
  logic [31:0] last_out_accept;
  logic        last_out_seen;
  logic        prev_out_valid;
  logic [95:0] prev_out_payload;
  logic        prev_out_ready;
  int          since_reset;
  logic        pending_first;

  initial begin
    in_valid = 0;
    in_payload = '0;
    out_ready = 0;
    errors = 0;
    delivered = 0;
    latency_min = 1000000;
    latency_max = -1;
    phase_left = 0;
    presenting = 0;
    last_out_seen = 0;
    prev_out_valid = 0;
    prev_out_payload = '0;
    prev_out_ready = 0;
    since_reset = 0;
    pending_first = 0;
    valid_percent = 100;
    ready_percent = 100;
  end

  function automatic logic [95:0] random_payload();
    return {$urandom(), $urandom(), $urandom()} & payload_mask;
  endfunction

  task automatic report(input string text);
    errors++;
    $error("pass-through channel %0d: %s (cycle %0d)", seed, text, cycle);
  endtask

  // traffic phases, with output stalls long enough to fill both slices
  task automatic next_phase();
    int pick;
    pick = $urandom_range(0, 5);
    case (pick)
      0: begin valid_percent = 100; ready_percent = 100; end
      1: begin valid_percent = 100; ready_percent = 0; end
      2: begin valid_percent = 50; ready_percent = 50; end
      3: begin valid_percent = 100; ready_percent = 30; end
      4: begin valid_percent = 30; ready_percent = 100; end
      default: begin valid_percent = 80; ready_percent = 80; end
    endcase
    phase_left = $urandom_range(4, 40);
  endtask

  always @(posedge clk) begin
    automatic logic in_fire = in_valid && in_ready;
    automatic logic out_fire = out_valid && out_ready;
    automatic entry_t head;
    automatic int latency;
    automatic logic [31:0] start;
    automatic int held = expected.size();

    // reset: outputs quiet, transfers inside the slices are lost
    if (!aresetn) begin
      if (in_ready)
        report("ready output high during reset");
      if (out_valid)
        report("valid output high during reset");
      expected.delete();
      presenting = 0;
      last_out_seen = 0;
      since_reset = 0;
      pending_first = 1;
    end else begin
      since_reset++;
      if (since_reset == 1 && (in_ready || out_valid))
        report("valid or ready output high in the first cycle after reset");
      if (pending_first && in_fire)
        pending_first = 0;
      if (pending_first && since_reset >= 4) begin
        report("transfer presented in the first cycle after reset not accepted within 4 cycles");
        pending_first = 0;
      end

      // output side: stability, order, content, latency
      if (prev_out_valid && !prev_out_ready) begin
        if (!out_valid)
          report("output valid withdrawn before acceptance");
        else if (out_payload !== prev_out_payload)
          report("output payload changed before acceptance");
      end
      if (out_valid && !presenting) begin
        if (expected.size() == 0)
          report($sformatf("unexpected output transfer %h", out_payload));
        else begin
          head = expected[0];
          presenting = 1;
          present_cycle = cycle;
          start = head.accepted;
          if (last_out_seen && last_out_accept - 1 > start)
            start = last_out_accept - 1;
          latency = int'(cycle - start);
          if (latency != 2)
            report($sformatf("latency %0d cycles (accepted %0d, presented %0d)", latency, head.accepted, cycle));
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end
      end
      if (out_valid && presenting && expected.size() > 0) begin
        if (out_payload !== expected[0].payload)
          report($sformatf("payload %h, expected %h", out_payload, expected[0].payload));
      end
      if (out_fire && expected.size() > 0) begin
        void'(expected.pop_front());
        delivered++;
        presenting = 0;
        last_out_accept = cycle;
        last_out_seen = 1;
      end

      // input side: capacity and ready
      if (in_fire)
        expected.push_back('{payload: in_payload, accepted: cycle});
      if (expected.size() > 4)
        report($sformatf("%0d transfers held, capacity is 4", expected.size()));
      if (since_reset > 6 && !in_ready && held < 2)
        report($sformatf("ready low with %0d transfers held", held));
    end

    prev_out_valid = out_valid && aresetn;
    prev_out_payload = out_payload;
    prev_out_ready = out_ready;

    // channels start their random sequences apart
    if (cycle == 0)
      repeat (seed) void'($urandom());

    // next stimulus; a presented transfer is held until accepted
    if (phase_left == 0)
      next_phase();
    phase_left--;
    if (!aresetn && !in_valid) begin
      in_valid <= 1;
      in_payload <= random_payload();
    end else if (!in_valid || in_fire) begin
      if (enable && $urandom_range(1, 100) <= valid_percent) begin
        in_valid <= 1;
        in_payload <= random_payload();
      end else begin
        in_valid <= 0;
        in_payload <= random_payload();
      end
    end
    out_ready <= enable ? ($urandom_range(1, 100) <= ready_percent) : 1'b1;
  end

endmodule
