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

  // Per-cycle checks print their first 20 errors, the drained state is always printed.
  task automatic fail(input string what, input bit always_print = 1'b0);
    if (errors < 20 || always_print)
      $display("ERROR %s", what);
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
    if (errors == 0)
      $display("PASS slice_self_link_tb");
    else
      $display("FAIL slice_self_link_tb (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL slice_self_link_tb (time-out)");
    $finish;
  end

endmodule
