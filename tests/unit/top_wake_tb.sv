// Test of the wake lanes: rate with two slices at half a wake per cycle, order, credits and bypass latency.
module top_wake_tb;

  import fwe_pkg::*;

  logic clk = 1'b0;

  always #588 clk = ~clk;

  // DESIGN
  logic        reset;
  logic        grant_enable;
  logic [3:0]  wk_valid;
  wake_t [3:0] wk;
  logic [3:0]  wk_credit;
  logic        out_valid [2];
  logic        out_ready [2];
  logic [15:0] out_waiter [2];
  logic [1:0]  out_reason [2];
  logic [7:0]  out_seq [2];
  logic [1:0]  wake_sent;

  fwe_wake_merge dut (
    .clk          (clk),
    .reset        (reset),
    .grant_enable (grant_enable),
    .wk_valid     (wk_valid),
    .wk           (wk),
    .wk_credit    (wk_credit),
    .wk0_valid    (out_valid[0]),
    .wk0_ready    (out_ready[0]),
    .wk0_waiter   (out_waiter[0]),
    .wk0_reason   (out_reason[0]),
    .wk0_seq      (out_seq[0]),
    .wk1_valid    (out_valid[1]),
    .wk1_ready    (out_ready[1]),
    .wk1_waiter   (out_waiter[1]),
    .wk1_reason   (out_reason[1]),
    .wk1_seq      (out_seq[1]),
    .wake_sent    (wake_sent)
  );

  int errors = 0;

  task automatic fail(input string what);
    if (errors < 20)
      $display("FAIL %s", what);
    errors++;
  endtask

  // SLICE MODELS
  // Each wake carries its slice in seq[1:0] and a running number per slice in waiter.
  int          credits [4];
  int          sent [4];
  int          received [4];
  logic [15:0] next_expected [4];
  logic [3:0]  want;
  int          cycle = 0;
  int          lane_sent [2];
  int          first_send_cycle;
  int          first_out_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < 4; s++) begin
      if (wk_credit[s])
        credits[s]++;
      if (credits[s] > WAKE_CREDITS)
        fail($sformatf("slice %0d holds %0d credits", s, credits[s]));
    end
    for (int l = 0; l < 2; l++) begin
      if (out_valid[l] === 1'b1 && out_ready[l]) begin
        int s;
        s = out_seq[l][1:0];
        lane_sent[l]++;
        if (s / 2 != l)
          fail($sformatf("lane %0d carried a wake of slice %0d", l, s));
        if (out_waiter[l] != next_expected[s])
          fail($sformatf("slice %0d: wake %0d, expected %0d", s, out_waiter[l], next_expected[s]));
        next_expected[s] = out_waiter[l] + 16'd1;
        received[s]++;
        if (first_out_cycle < 0)
          first_out_cycle = cycle;
      end
    end
  end

  // Slice outputs change after the edge, as from the slice's wake register.
  task automatic drive(input logic [3:0] request);
    @(posedge clk);
    #1;
    for (int s = 0; s < 4; s++) begin
      wk_valid[s] = request[s] && credits[s] > 0;
      if (wk_valid[s]) begin
        wk[s].waiter = 16'(sent[s]);
        wk[s].reason = REASON_WOKEN;
        wk[s].seq = 8'(s);
        credits[s]--;
        sent[s]++;
      end
    end
  endtask

  task automatic drain();
    drive(4'b0000);
    for (int l = 0; l < 2; l++)
      out_ready[l] = 1'b1;
    repeat (400)
      drive(4'b0000);
  endtask

  task automatic check_balance(input string phase);
    for (int s = 0; s < 4; s++) begin
      if (received[s] != sent[s])
        fail($sformatf("%s: slice %0d sent %0d, lane passed %0d", phase, s, sent[s], received[s]));
      if (credits[s] != WAKE_CREDITS)
        fail($sformatf("%s: slice %0d holds %0d credits after the drain", phase, s, credits[s]));
    end
  endtask

  int window_start [2];
  int rate_cycles;

  initial begin
    reset = 1'b1;
    grant_enable = 1'b0;
    wk_valid = '0;
    wk = '0;
    out_ready[0] = 1'b1;
    out_ready[1] = 1'b1;
    for (int s = 0; s < 4; s++) begin
      credits[s] = 0;
      sent[s] = 0;
      received[s] = 0;
      next_expected[s] = '0;
    end
    lane_sent[0] = 0;
    lane_sent[1] = 0;
    first_out_cycle = -1;
    repeat (3) @(posedge clk);
    #1;
    reset = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    grant_enable = 1'b1;
    repeat (70) drive(4'b0000);
    for (int s = 0; s < 4; s++)
      if (credits[s] != WAKE_CREDITS)
        fail($sformatf("slice %0d granted %0d credits", s, credits[s]));

    // Bypass latency: lane input register, then port register
    first_out_cycle = -1;
    drive(4'b0001);
    first_send_cycle = cycle;
    repeat (6) drive(4'b0000);
    if (first_out_cycle - first_send_cycle != 2)
      fail($sformatf("bypass took %0d edges from the slice register to the port register", first_out_cycle - first_send_cycle));

    // Rate: two slices at half a wake per cycle, alternating and then in the same cycle
    for (int phase = 0; phase < 2; phase++) begin
      window_start[0] = lane_sent[0];
      window_start[1] = lane_sent[1];
      rate_cycles = 2000;
      for (int c = 0; c < rate_cycles; c++) begin
        if (phase == 0)
          want = (c % 2 == 0) ? 4'b0101 : 4'b1010;
        else
          want = (c % 2 == 0) ? 4'b1111 : 4'b0000;
        drive(want);
      end
      for (int l = 0; l < 2; l++)
        if (lane_sent[l] - window_start[l] < rate_cycles - 8)
          fail($sformatf("phase %0d: lane %0d sent %0d wakes in %0d cycles", phase, l, lane_sent[l] - window_start[l], rate_cycles));
      $display("phase %0d: lanes sent %0d and %0d wakes in %0d cycles", phase, lane_sent[0] - window_start[0],
               lane_sent[1] - window_start[1], rate_cycles);
    end
    drain();
    check_balance("rate");

    // Random traffic and back-pressure, long stalls included to fill the queues
    for (int c = 0; c < 20000; c++) begin
      for (int l = 0; l < 2; l++)
        out_ready[l] = ((c / 3000) % 2 == 1) ? ($urandom_range(99) < 5) : ($urandom_range(99) < 70);
      drive(4'($urandom));
    end
    drain();
    check_balance("random");

    if (errors == 0)
      $display("PASS top_wake_tb");
    else
      $error("top_wake_tb: %0d errors", errors);
    $finish;
  end

endmodule
