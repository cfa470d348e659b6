// Directed test of a registration matched while the walker returns a record to an empty slice.
module slice_self_link_tb;
  import fwe_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        op_valid = 1'b0;
  logic [1:0]  op_kind = '0;
  logic [6:0]  op_set = '0;
  logic [30:0] op_tag = '0;
  logic [2:0]  op_offset = '0;
  logic [63:0] op_data = '0;
  logic [1:0]  op_cond = '0;
  logic [15:0] op_waiter = '0;
  logic        op_credit;
  logic        wk_valid;
  logic [15:0] wk_waiter;
  logic [1:0]  wk_reason;
  logic [7:0]  wk_seq;
  logic        wk_credit = 1'b0;
  logic [7:0]  st_flags;
  logic [3:0]  scan_out;

  always #1 clk = ~clk;

  fwe_slice #(
    .INGRESS_DEPTH (8)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_kind   (op_kind),
    .op_set    (op_set),
    .op_tag    (op_tag),
    .op_offset (op_offset),
    .op_data   (op_data),
    .op_mask   (8'hFF),
    .op_cond   (op_cond),
    .op_waiter (op_waiter),
    .op_credit (op_credit),
    .wk_valid  (wk_valid),
    .wk_waiter (wk_waiter),
    .wk_reason (wk_reason),
    .wk_seq    (wk_seq),
    .wk_credit (wk_credit),
    .st_flags  (st_flags),
    .st_clear  (8'd0),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  int errors = 0;
  int printed = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle++;

  // Per-cycle checks print their first 20 errors in each case, the drained state is always printed.
  task automatic fail(input string what, input bit always_print = 1'b0);
    if (printed < 20 || always_print)
      $display("ERROR c%0d %s", cycle, what);
    printed++;
    errors++;
  endtask

  // CREDITS
  // Wake credits come back at once, so the walker never waits for the port.
  int credits = 0;

  always @(posedge clk)
    if (rst_n && op_credit)
      credits++;

  always @(negedge clk)
    wk_credit <= rst_n;

  // WAKES
  // Every registration ends in exactly one wake, WOKEN or a refusal.
  int wakes [int];
  int woken_count = 0;
  int refused_count = 0;

  always @(posedge clk)
    if (rst_n && wk_valid) begin
      if (wakes.exists(int'(wk_waiter)))
        fail($sformatf("waiter %0d woken twice", wk_waiter));
      wakes[int'(wk_waiter)] = int'(wk_reason);
      if (wk_reason == REASON_WOKEN)
        woken_count++;
      else
        refused_count++;
    end

  // RECORDS
  // The loop takes only indices that the prefetch holds, and the walker never reads a record that points to
  // itself. A returned record must not be free already.
  function automatic bit held_free(input logic [9:0] index);
    if (dut.u_free_map.map[index[9:5]][index[4:0]])
      return 1'b1;
    for (int b = 0; b < 4; b++)
      if (dut.u_free_map.offer_valid_q[b] && dut.u_free_map.offer_index_q[b] == index)
        return 1'b1;
    for (int j = 0; j < 4; j++)
      if (3'(j) < dut.u_free_map.pool_count_q && dut.u_free_map.pool_q[j] == index)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk)
    if (rst_n && dut.init_done) begin
      if (dut.pool_take > dut.pool_count)
        fail($sformatf("registration takes %0d records from a prefetch of %0d", dut.pool_take, dut.pool_count));
      if (dut.u_walker.evaluate && dut.u_walker.record.next == dut.u_walker.read_index_q)
        fail($sformatf("walker reads record %0d, whose next pointer is itself", dut.u_walker.read_index_q));
      if (dut.record_free_valid && held_free(dut.record_free_index))
        fail($sformatf("record %0d returned while free", dut.record_free_index));
      if (dut.line_free_valid && held_free(dut.line_free_index))
        fail($sformatf("reserved record %0d of a freed line returned while free", dut.line_free_index));
    end

  // The case must reach its window: a registration at the ingress head with nothing prefetched while the
  // walker returns a record. Otherwise a change of pipeline timing would let it pass without the hazard.
  bit window_seen = 1'b0;

  always @(posedge clk)
    if (rst_n && dut.head_valid && dut.head_kind == OP_WAIT && dut.record_free_valid && dut.pool_count == 3'd0)
      window_seen = 1'b1;

  // RECORD OWNERSHIP
  // Each index is followed from the match that takes it to its return, so that a record handed out while in
  // use fails at the take, long before a walk meets the damage.
  bit owned [1024];
  int owned_count = 0;

  always @(posedge clk)
    if (!rst_n) begin
      owned = '{default: 1'b0};
      owned_count = 0;
    end else if (dut.init_done) begin
      if (int'(dut.free_count) + owned_count != 1024)
        fail($sformatf("%0d records free and %0d in use", dut.free_count, owned_count));
      if (dut.u_free_map.pool_count_q > 3'(fwe_entry_pkg::POOL_DEPTH))
        fail($sformatf("prefetch count %0d, above its depth", dut.u_free_map.pool_count_q));
      for (int k = 0; k < int'(dut.u_free_map.pool_take); k++) begin
        logic [9:0] index;
        index = k == 0 ? dut.u_free_map.pool_first : dut.u_free_map.pool_second;
        if (owned[index])
          fail($sformatf("record %0d taken while in use", index));
        else begin
          owned[index] = 1'b1;
          owned_count++;
        end
      end
      if (dut.u_free_map.record_free_valid) begin
        if (!owned[dut.u_free_map.record_free_index])
          fail($sformatf("record %0d returned while not in use", dut.u_free_map.record_free_index));
        else begin
          owned[dut.u_free_map.record_free_index] = 1'b0;
          owned_count--;
        end
      end
      if (dut.u_free_map.line_free_valid) begin
        if (!owned[dut.u_free_map.line_free_index])
          fail($sformatf("reserved record %0d returned while not in use", dut.u_free_map.line_free_index));
        else begin
          owned[dut.u_free_map.line_free_index] = 1'b0;
          owned_count--;
        end
      end
    end

  // The line-free case must reach its own window: a registration at the head, none in the loop, and fewer than
  // two indices prefetched but every free record, while a freed line's reserved record lands and the walker
  // returns none.
  int line_window_count = 0;

  always @(posedge clk)
    if (rst_n && dut.head_valid && dut.head_kind == OP_WAIT && !dut.u_match.s3_wait && dut.line_free_valid &&
        !dut.record_free_valid && int'(dut.pool_count) + int'(dut.pool_push) < 2 &&
        int'(dut.pool_count) + int'(dut.pool_push) >= int'(dut.free_count))
      line_window_count++;

  // OP DRIVER
  // An op that finds no credit for 1,000 cycles is dropped and counted, and so is every op after it that finds
  // none, so a stopped slice ends the test.
  int sent = 0;
  int dropped = 0;

  task automatic send(input logic [1:0] kind, input logic [6:0] set, input logic [30:0] tag, input logic [63:0] data,
                      input logic [15:0] waiter);
    int waited;
    waited = 0;
    while (credits == 0 && waited < 1000 && dropped == 0) begin
      @(negedge clk);
      waited++;
    end
    if (credits == 0) begin
      dropped++;
      return;
    end
    credits--;
    op_valid <= 1'b1;
    op_kind <= kind;
    op_set <= set;
    op_tag <= tag;
    op_data <= data;
    op_cond <= COND_EQ;
    op_waiter <= waiter;
    @(negedge clk);
    op_valid <= 1'b0;
    sent++;
  endtask

  // TEST
  int registrations = 0;

  initial begin
    repeat (4)
      @(negedge clk);
    rst_n <= 1'b1;
    wait (credits == 8);
    @(negedge clk);

    // Every way of every set watched with one waiter, which takes all 1,024 records.
    for (int s = 0; s < 128; s++)
      for (int t = 0; t < 4; t++) begin
        send(OP_WAIT, 7'(s), 31'(t), 64'd1, 16'(s * 4 + t));
        registrations++;
      end
    repeat (100)
      @(negedge clk);
    if (dut.free_count != 11'd0)
      fail($sformatf("%0d records free after the fill", dut.free_count));

    // The store wakes and frees line (0, 0). The walker returns the woken record in the cycle in which the
    // registration to line (1, 0), four cycles behind the store, is issued, so it is matched on a count of one
    // with nothing prefetched. A second registration follows it to the same line.
    send(OP_STORE, 7'd0, 31'd0, 64'd1, 16'd0);
    repeat (3)
      @(negedge clk);
    send(OP_WAIT, 7'd1, 31'd0, 64'd1, 16'd600);
    send(OP_WAIT, 7'd1, 31'd0, 64'd1, 16'd601);
    registrations += 2;

    // One store to every other line wakes each waiter left. The lines allocated last go first, because one of
    // them holds the record that the second registration links to itself.
    for (int s = 127; s >= 0; s--)
      for (int t = 3; t >= 0; t--)
        if (s != 0 || t != 0)
          send(OP_STORE, 7'(s), 31'(t), 64'd1, 16'd0);
    repeat (2000)
      @(negedge clk);

    // DRAINED STATE
    if (!window_seen)
      fail("no registration met a returned record with nothing prefetched", 1'b1);
    if (wakes.num() != registrations)
      fail($sformatf("%0d of %0d registrations ended in a wake", wakes.num(), registrations), 1'b1);
    if (credits != 8 || dropped != 0)
      fail($sformatf("%0d ops never issued and %0d never sent", 8 - credits, dropped), 1'b1);
    if (dut.u_walker.state_q != 2'd0 || dut.queue_count != 3'd0)
      fail($sformatf("walker not idle (state %0d, %0d walks queued)", dut.u_walker.state_q, dut.queue_count), 1'b1);
    if (dut.free_count != 11'd1024)
      fail($sformatf("%0d records free after the drain, expected 1024", dut.free_count), 1'b1);

    $display("%0d ops, %0d woken, %0d refused", sent, woken_count, refused_count);

    // LINE FREE
    // Each gap starts from reset. Line (0, 0) has one waiter, set 127 a free way, and every other record is in
    // use. Of two stores to (0, 0) back to back, the first walk wakes the waiter and the second finds the list
    // empty and frees the line. An allocating registration to set 127 follows the second store after the gap.
    dropped = 0;
    sent = 0;
    registrations = 0;
    woken_count = 0;
    refused_count = 0;
    wakes.delete();
    for (int gap = 0; gap <= 12; gap++) begin
      int base;
      int window_before;
      int errors_before;
      base = 2048 + gap * 1024;
      window_before = line_window_count;
      errors_before = errors;
      printed = 0;
      rst_n <= 1'b0;
      repeat (4)
        @(negedge clk);
      credits = 0;
      rst_n <= 1'b1;
      wait (credits == 8);
      @(negedge clk);

      send(OP_WAIT, 7'd0, 31'd0, 64'd1, 16'(base));
      for (int s = 1; s < 127; s++)
        for (int t = 0; t < 4; t++)
          send(OP_WAIT, 7'(s), 31'(t), 64'd1, 16'(base + s * 4 + t));
      for (int t = 0; t < 3; t++)
        send(OP_WAIT, 7'd127, 31'(t), 64'd1, 16'(base + 508 + t));
      for (int k = 0; k < 8; k++)
        send(OP_WAIT, 7'd1, 31'd0, 64'd1, 16'(base + 512 + k));
      registrations += 516;
      repeat (100)
        @(negedge clk);
      if (dut.free_count != 11'd0)
        fail($sformatf("%0d records free after the fill at gap %0d", dut.free_count, gap), 1'b1);

      send(OP_STORE, 7'd0, 31'd0, 64'd1, 16'd0);
      send(OP_STORE, 7'd0, 31'd0, 64'd1, 16'd0);
      repeat (gap)
        @(negedge clk);
      send(OP_WAIT, 7'd127, 31'd9, 64'd1, 16'(base + 520));
      send(OP_WAIT, 7'd127, 31'd9, 64'd1, 16'(base + 521));
      registrations += 2;
      repeat (50)
        @(negedge clk);

      // Wake and free every line
      send(OP_STORE, 7'd127, 31'd9, 64'd1, 16'd0);
      for (int s = 1; s < 127; s++)
        for (int t = 0; t < 4; t++)
          send(OP_STORE, 7'(s), 31'(t), 64'd1, 16'd0);
      for (int t = 0; t < 3; t++)
        send(OP_STORE, 7'd127, 31'(t), 64'd1, 16'd0);
      repeat (2000)
        @(negedge clk);

      if (dut.u_walker.state_q != 2'd0 || dut.queue_count != 3'd0 || dut.free_count != 11'd1024)
        fail($sformatf("gap %0d: walker state %0d, %0d walks queued, %0d records free", gap, dut.u_walker.state_q,
                       dut.queue_count, dut.free_count), 1'b1);
      $display("line free, gap %0d: window reached %0d times, %0d errors", gap, line_window_count - window_before,
               errors - errors_before);
    end

    if (line_window_count == 0)
      fail("no registration met a line free with every free record prefetched", 1'b1);
    if (wakes.num() != registrations)
      fail($sformatf("line free: %0d of %0d registrations ended in a wake", wakes.num(), registrations), 1'b1);
    if (dropped != 0)
      fail($sformatf("line free: %0d ops never sent", dropped), 1'b1);
    $display("line free: %0d ops, %0d woken, %0d refused", sent, woken_count, refused_count);

    if (errors == 0)
      $display("PASS slice_self_link_tb");
    else
      $display("FAIL slice_self_link_tb (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL slice_self_link_tb (time-out)");
    $finish;
  end

endmodule
