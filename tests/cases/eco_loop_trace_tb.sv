// Wake trace of a slice with the placed match loop against a copy with the reference loop, under one op stream.
module eco_loop_trace_tb;
  import fwe_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        op_valid = 1'b0;
  logic [1:0]  op_kind = '0;
  logic [6:0]  op_set = '0;
  logic [30:0] op_tag = '0;
  logic [2:0]  op_offset = '0;
  logic [63:0] op_data = '0;
  logic [7:0]  op_mask = 8'hFF;
  logic [1:0]  op_cond = '0;
  logic [15:0] op_waiter = '0;
  logic        wk_credit = 1'b0;
  logic [7:0]  st_clear = '0;

  always #1 clk = ~clk;

  // SLICES
  logic        op_credit [2];
  logic        wk_valid [2];
  logic [15:0] wk_waiter [2];
  logic [1:0]  wk_reason [2];
  logic [7:0]  wk_seq [2];
  logic [7:0]  st_flags [2];
  logic [3:0]  scan_out [2];

  fwe_slice u_placed (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_kind   (op_kind),
    .op_set    (op_set),
    .op_tag    (op_tag),
    .op_offset (op_offset),
    .op_data   (op_data),
    .op_mask   (op_mask),
    .op_cond   (op_cond),
    .op_waiter (op_waiter),
    .op_credit (op_credit[0]),
    .wk_valid  (wk_valid[0]),
    .wk_waiter (wk_waiter[0]),
    .wk_reason (wk_reason[0]),
    .wk_seq    (wk_seq[0]),
    .wk_credit (wk_credit),
    .st_flags  (st_flags[0]),
    .st_clear  (st_clear),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out[0])
  );

  fwe_slice_reference u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_kind   (op_kind),
    .op_set    (op_set),
    .op_tag    (op_tag),
    .op_offset (op_offset),
    .op_data   (op_data),
    .op_mask   (op_mask),
    .op_cond   (op_cond),
    .op_waiter (op_waiter),
    .op_credit (op_credit[1]),
    .wk_valid  (wk_valid[1]),
    .wk_waiter (wk_waiter[1]),
    .wk_reason (wk_reason[1]),
    .wk_seq    (wk_seq[1]),
    .wk_credit (wk_credit),
    .st_flags  (st_flags[1]),
    .st_clear  (st_clear),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out[1])
  );

  // RUN LENGTH AND MINIMUM EVENTS
  // A trace that holds too few wakes of each kind would pass without showing anything, so the run fails then.
  int cycles = 40000;
  int seed = 1;
  string trace_prefix = "trace";
  localparam int MIN_WOKEN = 2000;
  localparam int MIN_REFUSED = 50;
  localparam int MIN_PARTIAL = 200;

  int trace_file [2];
  int cycle = 0;
  int reset_cycles = 0;
  int differences = 0;
  int woken = 0;
  int refused = 0;
  int partial = 0;
  int ops = 0;
  int credits = 0;
  int returned = 0;
  int owed = 0;
  logic [7:0] flags_seen [2];

  // The outputs are judged from the second cycle of reset on, as the slice's own test does.
  logic judged;
  assign judged = reset_cycles >= 2;

  // TRACES
  // One line per event of each slice, with its cycle, so that the files differ wherever the wakes do.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      reset_cycles++;
    for (int s = 0; s < 2; s++) begin
      if (judged && wk_valid[s])
        $fdisplay(trace_file[s], "%0d wake %0d reason %0d seq %0d", cycle, wk_waiter[s], wk_reason[s], wk_seq[s]);
      if (judged && op_credit[s])
        $fdisplay(trace_file[s], "%0d credit", cycle);
      if (judged && st_flags[s] !== flags_seen[s])
        $fdisplay(trace_file[s], "%0d flags %02h", cycle, st_flags[s]);
      flags_seen[s] = st_flags[s];
    end
  end

  // CYCLE COMPARE
  always @(posedge clk) begin
    if (judged) begin
      if (wk_valid[0] !== wk_valid[1] || op_credit[0] !== op_credit[1] || st_flags[0] !== st_flags[1] ||
          (wk_valid[0] && (wk_waiter[0] !== wk_waiter[1] || wk_reason[0] !== wk_reason[1] ||
                           wk_seq[0] !== wk_seq[1]))) begin
        differences++;
        if (differences <= 10)
          $display("ERROR cycle %0d: placed wake %b %0d %0d %0d credit %b flags %02h, reference wake %b %0d %0d %0d credit %b flags %02h",
                   cycle, wk_valid[0], wk_waiter[0], wk_reason[0], wk_seq[0], op_credit[0], st_flags[0],
                   wk_valid[1], wk_waiter[1], wk_reason[1], wk_seq[1], op_credit[1], st_flags[1]);
      end
      if (wk_valid[0] && wk_reason[0] == REASON_WOKEN)
        woken++;
      else if (wk_valid[0])
        refused++;
      if (op_credit[0])
        credits++;
      if (wk_valid[0])
        owed++;
    end
  end

  // STIMULUS
  // Few sets and tags, so that ops meet on one line and one set often: back-to-back stores, a fifth line in a set,
  // walks merged behind a busy walker. Stores are mostly whole, some partial, and kinds 2 and 3 come now and then.
  localparam logic [6:0] SETS [4] = '{7'd3, 7'd17, 7'd64, 7'd101};

  task automatic drive_op();
    int pick;
    pick = $urandom_range(99);
    op_valid <= 1'b1;
    if (pick < 52)
      op_kind <= OP_STORE;
    else if (pick < 95)
      op_kind <= OP_WAIT;
    else
      op_kind <= 2'($urandom_range(3, 2));
    op_set <= SETS[$urandom_range(3)];
    op_tag <= 31'h1234_0000 | 31'($urandom_range(5));
    op_offset <= 3'($urandom_range(3));
    op_data <= 64'($urandom_range(3));
    op_cond <= 2'($urandom_range(3));
    op_waiter <= op_waiter + 16'd1;
    op_mask <= 8'hFF;
    if ($urandom_range(9) == 0) begin
      op_mask <= 8'($urandom_range(254));
      if (pick < 52)
        partial++;
    end
    ops++;
  endtask

  always @(negedge clk) begin
    op_valid <= 1'b0;
    wk_credit <= 1'b0;
    st_clear <= 8'h00;

    // Reset at the start and once in mid-run, each 8 cycles long.
    if (cycle < 8 || (cycle >= cycles / 2 && cycle < cycles / 2 + 8)) begin
      if (rst_n) begin
        credits = 0;
        returned = 0;
        owed = 0;
      end
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
      if (credits > 0 && $urandom_range(99) < 80) begin
        credits = credits - 1;
        drive_op();
      end

      // The 64 wake credits follow the release, then one credit for each wake after a random delay.
      if (returned < WAKE_CREDITS) begin
        wk_credit <= 1'b1;
        returned++;
      end else if (owed > 0 && $urandom_range(2) == 0) begin
        wk_credit <= 1'b1;
        owed--;
      end

      if ($urandom_range(199) == 0)
        st_clear <= 8'($urandom_range(255));
    end
  end

  // RUN
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%s", trace_prefix));
    void'($urandom(seed));
    trace_file[0] = $fopen({trace_prefix, "_placed.txt"}, "w");
    trace_file[1] = $fopen({trace_prefix, "_reference.txt"}, "w");
    if (trace_file[0] == 0 || trace_file[1] == 0)
      $fatal(1, "cannot write the trace files %s_*.txt", trace_prefix);
    wait (cycle == cycles);
    $fclose(trace_file[0]);
    $fclose(trace_file[1]);
    $display("TRACE %0d cycles, %0d ops (%0d partial stores), %0d woken, %0d refused, %0d differences",
             cycles, ops, partial, woken, refused, differences);
    if (differences != 0)
      $fatal(1, "FAIL eco_loop_trace_tb: %0d cycles differ", differences);
    if (woken < MIN_WOKEN || refused < MIN_REFUSED || partial < MIN_PARTIAL)
      $fatal(1, "FAIL eco_loop_trace_tb: too few events (%0d woken, %0d refused, %0d partial stores)",
             woken, refused, partial);
    $display("PASS eco_loop_trace_tb");
    $finish;
  end

endmodule
