// Smoke test of one slice: drained stores against a list model, then back-to-back traffic against the wake rules.
module slice_smoke_tb #(
  parameter int INGRESS_DEPTH = 8
);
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
  logic [7:0]  st_clear = '0;
  logic [3:0]  scan_out;

  always #1 clk = ~clk;

  fwe_slice #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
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
    .st_clear  (st_clear),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // MODEL STATE
  typedef struct {
    int          line;
    logic [2:0]  offset;
    logic [1:0]  cond;
    logic [63:0] value;
    int          order;
    bit          woken;
    bit          refused;
  } waiter_t;

  typedef struct {
    logic [63:0] value;
    int          order;
    int          line;
    logic [2:0]  offset;
  } store_t;

  waiter_t     waiters [int];
  store_t      stores [$];
  int          line_seq [int];
  int          op_order = 0;
  int          errors = 0;
  int          credits = 0;
  int          wake_count = 0;
  int          woken_count = 0;
  int          refused_count = 0;
  int          returned_credits = 0;
  int          expected [$];
  bit          check_order = 1'b0;
  bit          random_credits = 1'b0;

  function automatic int line_key(input logic [6:0] set, input logic [30:0] tag);
    return int'(set) * 16 + int'(tag[3:0]);
  endfunction

  // RESET
  // The outputs are judged from the second cycle of reset on. Before that they may hold any value, which a
  // random start shows. The count changes at the falling edge, so that every process sees it settled.
  int  reset_cycles = 0;
  logic judged;

  always @(negedge clk)
    if (!rst_n)
      reset_cycles++;

  assign judged = reset_cycles >= 2;

  // OP CREDITS
  always @(posedge clk)
    if (judged && op_credit)
      credits = credits + 1;

  // LATENCY
  // The op is taken at the edge that samples op_valid; the wake is seen at the edge after its register.
  longint cycle = 0;
  longint store_cycle = 0;
  longint wake_latency = 0;

  longint first_wake_cycle = 0;
  longint last_wake_cycle = 0;
  longint longest_wake_gap = 0;
  int     window_wakes = 0;

  always @(posedge clk) begin
    cycle++;
    if (op_valid && op_kind == OP_STORE)
      store_cycle = cycle;
    if (judged && wk_valid) begin
      wake_latency = cycle - store_cycle;
      if (window_wakes == 0)
        first_wake_cycle = cycle;
      else if (cycle - last_wake_cycle > longest_wake_gap)
        longest_wake_gap = cycle - last_wake_cycle;
      last_wake_cycle = cycle;
      window_wakes++;
    end
  end

  // WAKES
  always @(posedge clk) begin
    if (judged && wk_valid) begin
      wake_count = wake_count + 1;
      if (!waiters.exists(int'(wk_waiter))) begin
        $display("ERROR wake for unknown waiter %0d", wk_waiter);
        errors++;
      end else if (wk_reason == REASON_WOKEN) begin
        waiter_t w;
        bit      seen;
        w = waiters[int'(wk_waiter)];
        if (w.woken || w.refused) begin
          $display("ERROR waiter %0d woken twice or after a refusal", wk_waiter);
          errors++;
        end
        seen = 1'b0;
        foreach (stores[i])
          if (stores[i].line == w.line && stores[i].offset == w.offset && stores[i].order > w.order &&
              condition_holds(w.cond, stores[i].value, w.value))
            seen = 1'b1;
        if (!seen) begin
          $display("ERROR waiter %0d woken with no store after it that meets its condition", wk_waiter);
          errors++;
        end
        if (check_order) begin
          if (expected.size() == 0 || expected[0] != int'(wk_waiter)) begin
            $display("ERROR waiter %0d woken out of order (expected %0d)", wk_waiter,
                     expected.size() == 0 ? -1 : expected[0]);
            errors++;
          end else
            void'(expected.pop_front());
          if (int'(wk_seq) != line_seq[w.line] % 256) begin
            $display("ERROR waiter %0d woken with seq %0d, line seq %0d", wk_waiter, wk_seq, line_seq[w.line]);
            errors++;
          end
        end
        w.woken = 1'b1;
        waiters[int'(wk_waiter)] = w;
        woken_count++;
      end else begin
        waiter_t w;
        w = waiters[int'(wk_waiter)];
        if (w.woken || w.refused) begin
          $display("ERROR waiter %0d refused after a wake", wk_waiter);
          errors++;
        end
        w.refused = 1'b1;
        waiters[int'(wk_waiter)] = w;
        refused_count++;
      end
    end
  end

  // KNOWN OUTPUTS
  always @(posedge clk)
    if (judged && $isunknown({op_credit, wk_valid, st_flags, scan_out})) begin
      $display("ERROR unknown slice output");
      errors++;
    end

  // RETURNED RECORDS
  // A record returned to the free map must be in use, so neither in the map, an offer nor the prefetch. A record
  // returned twice leaves the free count above what the map can hand out.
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
    if (judged && rst_n) begin
      if (dut.record_free_valid && held_free(dut.record_free_index)) begin
        $display("ERROR record %0d returned while free", dut.record_free_index);
        errors++;
      end
      if (dut.line_free_valid && (held_free(dut.line_free_index) ||
                                  (dut.record_free_valid && dut.record_free_index == dut.line_free_index))) begin
        $display("ERROR reserved record %0d of a freed line returned while free", dut.line_free_index);
        errors++;
      end
    end

  // RECORD OWNERSHIP
  // Each index is followed from the match that takes it to its return. A take beyond the prefetch count wraps
  // the count and hands out a stale index, and both fail at the take, long before a walk meets the damage.
  bit owned [1024];
  int owned_count = 0;
  int owner_errors = 0;

  // A broken count fails in every later cycle, so only the first 20 of these errors are printed.
  task automatic owner_error(input string what);
    if (owner_errors < 20)
      $display("ERROR cycle %0d: %s", cycle, what);
    owner_errors++;
    errors++;
  endtask

  always @(posedge clk)
    if (!rst_n) begin
      owned = '{default: 1'b0};
      owned_count = 0;
    end else if (dut.init_done) begin
      if (int'(dut.free_count) + owned_count != 1024)
        owner_error($sformatf("%0d records free and %0d in use", dut.free_count, owned_count));
      if (dut.u_free_map.pool_take > dut.u_free_map.pool_count)
        owner_error($sformatf("prefetch count wraps, %0d records taken from a prefetch of %0d",
                              dut.u_free_map.pool_take, dut.u_free_map.pool_count));
      for (int k = 0; k < int'(dut.u_free_map.pool_take); k++) begin
        logic [9:0] index;
        index = k == 0 ? dut.u_free_map.pool_first : dut.u_free_map.pool_second;
        if (owned[index])
          owner_error($sformatf("record %0d taken while in use", index));
        else begin
          owned[index] = 1'b1;
          owned_count++;
        end
      end
      if (dut.u_free_map.record_free_valid) begin
        if (!owned[dut.u_free_map.record_free_index])
          owner_error($sformatf("record %0d returned while not in use", dut.u_free_map.record_free_index));
        else begin
          owned[dut.u_free_map.record_free_index] = 1'b0;
          owned_count--;
        end
      end
      if (dut.u_free_map.line_free_valid) begin
        if (!owned[dut.u_free_map.line_free_index])
          owner_error($sformatf("reserved record %0d returned while not in use", dut.u_free_map.line_free_index));
        else begin
          owned[dut.u_free_map.line_free_index] = 1'b0;
          owned_count--;
        end
      end
    end

  int return_window = 0;

  always @(posedge clk)
    if (rst_n && dut.head_valid && dut.head_kind == OP_WAIT && dut.record_free_valid && dut.pool_count == 3'd0)
      return_window++;

  // WAKE CREDIT RETURN
  int pending_returns = 0;

  always @(posedge clk)
    if (judged && wk_valid)
      pending_returns = pending_returns + 1;

  // The 64 grants start with the release, as the top sends them.
  always @(negedge clk) begin
    wk_credit <= 1'b0;
    if (rst_n && returned_credits < 64) begin
      wk_credit <= 1'b1;
      returned_credits++;
    end else if (pending_returns > 0 && (!random_credits || $urandom_range(3) == 0)) begin
      wk_credit <= 1'b1;
      pending_returns--;
    end
  end

  // OP DRIVER
  task automatic send(input logic [1:0] kind, input logic [6:0] set, input logic [30:0] tag, input logic [2:0] offset,
                      input logic [63:0] data, input logic [1:0] cond, input logic [15:0] waiter);
    while (credits == 0)
      @(negedge clk);
    credits = credits - 1;
    op_valid <= 1'b1;
    op_kind <= kind;
    op_set <= set;
    op_tag <= tag;
    op_offset <= offset;
    op_data <= data;
    op_cond <= cond;
    op_waiter <= waiter;
    @(negedge clk);
    op_valid <= 1'b0;
    op_order++;
  endtask

  int next_waiter = 1;

  task automatic register(input logic [6:0] set, input logic [30:0] tag, input logic [2:0] offset,
                          input logic [1:0] cond, input logic [63:0] value);
    waiter_t w;
    w.line = line_key(set, tag);
    w.offset = offset;
    w.cond = cond;
    w.value = value;
    w.order = op_order;
    w.woken = 1'b0;
    w.refused = 1'b0;
    if (!waiters_on_line(w.line))
      line_seq[w.line] = 0;
    waiters[next_waiter] = w;
    send(OP_WAIT, set, tag, offset, value, cond, 16'(next_waiter));
    next_waiter++;
  endtask

  task automatic store(input logic [6:0] set, input logic [30:0] tag, input logic [2:0] offset,
                       input logic [63:0] data);
    store_t s;
    int     line;
    line = line_key(set, tag);
    s.value = data;
    s.order = op_order;
    s.line = line;
    s.offset = offset;
    stores.push_back(s);
    if (waiters_on_line(line))
      line_seq[line] = line_seq[line] + 1;
    send(OP_STORE, set, tag, offset, data, 2'd0, 16'd0);
  endtask

  function automatic bit waiters_on_line(input int line);
    foreach (waiters[id])
      if (waiters[id].line == line && !waiters[id].woken && !waiters[id].refused)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain();
    repeat (120)
      @(negedge clk);
  endtask

  // DRAINED STORE WITH EXPECTED WAKES
  task automatic checked_store(input logic [6:0] set, input logic [30:0] tag, input logic [2:0] offset,
                               input logic [63:0] data);
    int line;
    int ids [$];
    line = line_key(set, tag);
    foreach (waiters[id])
      if (waiters[id].line == line && waiters[id].offset == offset && !waiters[id].woken &&
          !waiters[id].refused && condition_holds(waiters[id].cond, data, waiters[id].value))
        ids.push_back(id);
    ids.sort with (waiters[item].order);
    foreach (ids[i])
      expected.push_back(ids[i]);
    store(set, tag, offset, data);
    drain();
    if (expected.size() != 0) begin
      $display("ERROR %0d expected wakes missing after store to line %0d", expected.size(), line);
      errors++;
      expected.delete();
    end
  endtask

  // FINAL ACCOUNTING
  task automatic check_records();
    int pending;
    int lines [int];
    int valid_ways;
    foreach (waiters[id])
      if (!waiters[id].woken && !waiters[id].refused) begin
        pending++;
        lines[waiters[id].line] = 1;
      end
    if (int'(dut.u_free_map.free_count_q) != 1024 - pending - lines.num()) begin
      $display("ERROR free count %0d, expected %0d", dut.u_free_map.free_count_q, 1024 - pending - lines.num());
      errors++;
    end
    valid_ways = 0;
    for (int s = 0; s < 128; s++) begin
      valid_ways += int'(dut.u_watch_way0.u_macro.mem[s][0]);
      valid_ways += int'(dut.u_watch_way1.u_macro.mem[s][0]);
      valid_ways += int'(dut.u_watch_way2.u_macro.mem[s][0]);
      valid_ways += int'(dut.u_watch_way3.u_macro.mem[s][0]);
    end
    if (valid_ways != lines.num()) begin
      $display("ERROR %0d watched lines, expected %0d", valid_ways, lines.num());
      errors++;
    end
  endtask

  // LIVENESS AFTER TRAFFIC
  task automatic check_liveness();
    foreach (waiters[id]) begin
      int last;
      last = -1;
      foreach (stores[i])
        if (stores[i].line == waiters[id].line && stores[i].offset == waiters[id].offset &&
            stores[i].order > waiters[id].order)
          last = i;
      if (!waiters[id].woken && !waiters[id].refused && last >= 0 &&
          condition_holds(waiters[id].cond, stores[last].value, waiters[id].value)) begin
        $display("ERROR waiter %0d not woken, its last store meets its condition", id);
        errors++;
      end
    end
  endtask

  // TEST
  initial begin
    repeat (4)
      @(negedge clk);
    rst_n <= 1'b1;
    wait (credits == INGRESS_DEPTH);
    repeat (70)
      @(negedge clk);

    // Lines allocated, woken and freed one after another, with a second store and the next line's registration
    // meeting each line's free at random distances.
    register(7'd4, 31'd64, 3'd0, COND_ANY, 64'd0);
    for (int k = 0; k < 400; k++) begin
      int gap [3];
      bit store_first;
      foreach (gap[i])
        gap[i] = $urandom_range(i == 2 ? 6 : 2);
      store_first = $urandom_range(1);
      store(7'(4 + k % 36), 31'(64 + k), 3'(k % 8), 64'd1);
      repeat (gap[0])
        @(negedge clk);
      if (store_first)
        store(7'(4 + k % 36), 31'(64 + k), 3'(k % 8), 64'd2);
      repeat (gap[1])
        @(negedge clk);
      register(7'(4 + (k + 1) % 36), 31'(65 + k), 3'((k + 1) % 8), COND_ANY, 64'd0);
      if (!store_first)
        store(7'(4 + k % 36), 31'(64 + k), 3'(k % 8), 64'd2);
      repeat (gap[2])
        @(negedge clk);
    end
    store(7'(4 + 400 % 36), 31'(64 + 400), 3'(400 % 8), 64'd1);
    drain();
    check_records();

    // Directed: every record in use, then one record back.
    begin
      int refused_before;
      for (int t = 0; t < 4; t++)
        register(7'd121, 31'(16 + t), 3'd0, COND_EQ, 64'd1);
      for (int i = 0; i < 1015; i++)
        register(7'd120, 31'd1, 3'(i % 8), COND_EQ, i == 0 ? 64'd8 : 64'd7);
      drain();
      if (dut.u_free_map.free_count_q != 11'd0) begin
        $display("ERROR %0d records free after filling the slice", dut.u_free_map.free_count_q);
        errors++;
      end
      refused_before = refused_count;
      register(7'd120, 31'd1, 3'd0, COND_EQ, 64'd7);
      register(7'd122, 31'd2, 3'd0, COND_ANY, 64'd0);
      register(7'd121, 31'd20, 3'd0, COND_ANY, 64'd0);
      drain();
      if (refused_count != refused_before + 3 || st_flags[1:0] != 2'b11) begin
        $display("ERROR %0d refusals with no free record, flags %b", refused_count - refused_before, st_flags[1:0]);
        errors++;
      end
      check_order = 1'b1;
      checked_store(7'd120, 31'd1, 3'd0, 64'd8);
      check_order = 1'b0;
      refused_before = refused_count;
      register(7'd123, 31'd3, 3'd0, COND_ANY, 64'd0);
      register(7'd120, 31'd1, 3'd0, COND_EQ, 64'd7);
      register(7'd120, 31'd1, 3'd0, COND_EQ, 64'd7);
      repeat (1200)
        @(negedge clk);
      if (refused_count != refused_before + 2) begin
        $display("ERROR %0d refusals with one free record, expected 2", refused_count - refused_before);
        errors++;
      end
      for (int w = 0; w < 8; w++)
        store(7'd120, 31'd1, 3'(w), 64'd7);
      for (int t = 0; t < 4; t++)
        store(7'd121, 31'(16 + t), 3'd0, 64'd1);
      repeat (2500)
        @(negedge clk);
      check_records();
      st_clear <= 8'h03;
      @(negedge clk);
      st_clear <= 8'h00;
    end

    // Directed: one waiter, one store.
    check_order = 1'b1;
    register(7'd5, 31'd1, 3'd0, COND_EQ, 64'd7);
    drain();
    checked_store(7'd5, 31'd1, 3'd0, 64'd6);
    checked_store(7'd5, 31'd1, 3'd0, 64'd7);
    if (wake_latency != 5) begin
      $display("ERROR first wake %0d cycles after the store, expected 5", wake_latency);
      errors++;
    end

    // Directed: a full set refuses a fifth line.
    for (int t = 0; t < 4; t++)
      register(7'd9, 31'(t), 3'd1, COND_GE, 64'd100);
    register(7'd9, 31'd4, 3'd1, COND_ANY, 64'd0);
    drain();
    if (refused_count != 6 || st_flags[0] != 1'b1) begin
      $display("ERROR full set not refused (%0d refusals, flags %b)", refused_count, st_flags);
      errors++;
    end
    st_clear <= 8'h01;
    @(negedge clk);
    st_clear <= 8'h00;
    repeat (3)
      @(negedge clk);
    if (st_flags[0] != 1'b0) begin
      $display("ERROR sticky bit not cleared");
      errors++;
    end
    for (int t = 0; t < 4; t++)
      checked_store(7'd9, 31'(t), 3'd1, 64'd100 + 64'(t));

    // Drained random lists: registrations back to back, then one drained store at a time.
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 40; i++)
        register(7'($urandom_range(3)), 31'($urandom_range(5)), 3'($urandom_range(1)), 2'($urandom_range(3)),
                 64'($urandom_range(3)));
      drain();
      for (int i = 0; i < 20; i++)
        checked_store(7'($urandom_range(3)), 31'($urandom_range(5)), 3'($urandom_range(1)), 64'($urandom_range(3)));
    end
    check_records();

    // Back-to-back traffic with slow wake credits: order is free, the wake rules still hold.
    check_order = 1'b0;
    random_credits = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      if ($urandom_range(2) == 0)
        register(7'($urandom_range(2)), 31'($urandom_range(5)), 3'($urandom_range(2)), 2'($urandom_range(3)),
                 64'($urandom_range(3)));
      else
        store(7'($urandom_range(2)), 31'($urandom_range(5)), 3'($urandom_range(2)), 64'($urandom_range(3)));
    end
    random_credits = 1'b0;
    repeat (600)
      @(negedge clk);
    check_liveness();
    check_records();

    // Rates: stores to one line while its walks run, while the walker also empties another line of the
    // same way, and the wake rate on a long list.
    begin
      longint start;
      real    rate;
      for (int i = 0; i < 16; i++)
        register(7'd40, 31'd9, 3'd0, COND_EQ, 64'hFFFF);
      for (int i = 0; i < 24; i++)
        register(7'd41, 31'd9, 3'd0, COND_EQ, 64'd7);
      drain();
      window_wakes = 0;
      longest_wake_gap = 0;
      start = cycle;
      store(7'd41, 31'd9, 3'd0, 64'd7);
      for (int i = 0; i < 2000; i++)
        store(7'd40, 31'd9, 3'd0, 64'(i % 2));
      rate = 2001.0 / real'(cycle - start);
      $display("store rate %0.3f op per cycle at depth %0d, %0d wakes meanwhile, longest gap %0d cycles", rate,
               INGRESS_DEPTH, window_wakes, longest_wake_gap);
      if (rate < 0.99 || window_wakes != 24 || longest_wake_gap > 8) begin
        $display("ERROR store rate or walker progress under a store stream");
        errors++;
      end
      drain();

      // Walk handovers: twelve short walks back to back, every record woken.
      for (int line = 0; line < 12; line++)
        for (int i = 0; i < 3; i++)
          register(7'(60 + line), 31'd4, 3'(i), COND_ANY, 64'd0);
      drain();
      window_wakes = 0;
      longest_wake_gap = 0;
      for (int line = 0; line < 12; line++)
        for (int i = 0; i < 3; i++)
          store(7'(60 + line), 31'd4, 3'(i), 64'd1);
      drain();
      $display("walk handover: %0d wakes, longest gap %0d cycles", window_wakes, longest_wake_gap);
      if (window_wakes != 36 || longest_wake_gap > 6) begin
        $display("ERROR walk handover slower than 6 cycles");
        errors++;
      end

      for (int i = 0; i < 120; i++)
        register(7'd50, 31'd3, 3'd0, COND_GE, 64'(i % 4));
      drain();
      window_wakes = 0;
      store(7'd50, 31'd3, 3'd0, 64'd3);
      drain();
      drain();
      rate = real'(window_wakes - 1) / real'(last_wake_cycle - first_wake_cycle);
      $display("wake rate %0.3f per cycle over %0d wakes", rate, window_wakes);
      if (rate < 0.5 || window_wakes != 120) begin
        $display("ERROR wake rate on a long list");
        errors++;
      end
      check_records();
    end

    // Every data bit: a store that differs from the waiter's operand in one bit leaves it, the operand wakes it.
    check_order = 1'b1;
    for (int b = 0; b < 64; b++) begin
      logic [63:0] value;
      value = {$urandom, $urandom};
      register(7'(20 + b % 16), 31'(200 + b), 3'(b % 8), b % 2 ? COND_EQ : COND_GE, value | (64'd1 << b));
      checked_store(7'(20 + b % 16), 31'(200 + b), 3'(b % 8), value & ~(64'd1 << b));
      checked_store(7'(20 + b % 16), 31'(200 + b), 3'(b % 8), value | (64'd1 << b));
    end
    check_order = 1'b0;
    check_records();

    // Two walks of one line that change nothing, while registrations to two other lines of the same way keep
    // its write port busy, so that the second walk's end meets the first one's in the write stage.
    for (int variant = 0; variant < 12; variant++) begin
      logic [6:0] set;
      set = 7'(100 + 3 * (variant % 8));
      register(set, 31'd1, 3'd0, COND_EQ, 64'd5);
      register(set + 7'd1, 31'd1, 3'd0, COND_EQ, 64'd5);
      register(set + 7'd2, 31'd1, 3'd0, COND_EQ, 64'd5);
      drain();
      store(set, 31'd1, 3'd0, 64'd1);
      repeat (variant % 3)
        @(negedge clk);
      store(set, 31'd1, 3'd0, 64'd2);
      repeat (variant / 3)
        @(negedge clk);
      for (int i = 0; i < 12; i++)
        register(set + 7'(1 + i % 2), 31'd1, 3'd0, COND_EQ, 64'd6);
      drain();

      // The same, with two walks that wake behind them and a longer stream: the write stage must still hold an
      // op for the merged update, so that the second of those walks starts within 6 cycles of the first one's
      // wake, and 4 more for a bank access that the registrations hold off.
      register(7'd125, 31'(variant), 3'd0, COND_ANY, 64'd0);
      register(7'd126, 31'(variant), 3'd0, COND_ANY, 64'd0);
      drain();
      window_wakes = 0;
      longest_wake_gap = 0;
      store(set, 31'd1, 3'd0, 64'd3);
      repeat (variant % 3)
        @(negedge clk);
      store(set, 31'd1, 3'd0, 64'd4);
      store(7'd125, 31'(variant), 3'd0, 64'd1);
      store(7'd126, 31'(variant), 3'd0, 64'd1);
      for (int i = 0; i < 40; i++)
        register(set + 7'(1 + i % 2), 31'd1, 3'd0, COND_EQ, 64'd6);
      drain();
      if (window_wakes != 2 || longest_wake_gap > 10) begin
        $display("ERROR walk after a merged update under a stream: %0d wakes, gap %0d cycles", window_wakes,
                 longest_wake_gap);
        errors++;
      end
      check_order = 1'b1;
      for (int line = 0; line < 3; line++)
        checked_store(set + 7'(line), 31'd1, 3'd0, 64'd5);
      for (int line = 1; line < 3; line++)
        checked_store(set + 7'(line), 31'd1, 3'd0, 64'd6);
      check_order = 1'b0;
    end
    check_records();

    // Wake rate beside a run of registrations to one line, whose records the free map spreads over the banks.
    begin
      real rate;
      for (int i = 0; i < 100; i++)
        register(7'd81, 31'd5, 3'd0, COND_ANY, 64'd0);
      drain();
      window_wakes = 0;
      store(7'd81, 31'd5, 3'd0, 64'd1);
      for (int i = 0; i < 100; i++)
        register(7'd82, 31'd5, 3'd2, COND_EQ, 64'd9);
      drain();
      rate = real'(window_wakes - 1) / real'(last_wake_cycle - first_wake_cycle);
      $display("wake rate %0.3f per cycle beside 100 registrations to one line", rate);
      if (rate < 0.5 || window_wakes != 100) begin
        $display("ERROR wake rate beside a registration run");
        errors++;
      end

      // The run's records, followed from the line's head in the waiter store, change bank at every step.
      begin
        logic [63:0]  entry;
        logic [127:0] word;
        logic [9:0]   index;
        int           same_bank;
        int           length;
        entry = '0;
        for (int w = 0; w < 4; w++) begin
          logic [63:0] way_word;
          case (w)
            0: way_word = dut.u_watch_way0.u_macro.mem[82];
            1: way_word = dut.u_watch_way1.u_macro.mem[82];
            2: way_word = dut.u_watch_way2.u_macro.mem[82];
            default: way_word = dut.u_watch_way3.u_macro.mem[82];
          endcase
          if (way_word[0] && way_word[31:1] == 31'd5)
            entry = way_word;
        end
        index = entry[41:32];
        same_bank = 0;
        length = 0;
        while (index != entry[51:42] && length < 200) begin
          case (index[9:8])
            0: word = dut.u_waiter_bank0.u_macro.mem[index[7:0]];
            1: word = dut.u_waiter_bank1.u_macro.mem[index[7:0]];
            2: word = dut.u_waiter_bank2.u_macro.mem[index[7:0]];
            default: word = dut.u_waiter_bank3.u_macro.mem[index[7:0]];
          endcase
          if (word[95:94] == index[9:8])
            same_bank++;
          index = word[95:86];
          length++;
        end
        $display("registration run: %0d records, %0d steps within one bank", length, same_bank);
        if (length != 100 || same_bank != 0) begin
          $display("ERROR records of one registration run share banks");
          errors++;
        end
      end
    end

    // Walker progress while registrations write its bank in every cycle: new lines whose reserved records lie
    // in one bank each take a registration, back to back, during a walk through all four banks.
    begin
      int by_bank [4][$];
      int bank;
      for (int i = 0; i < 96; i++)
        register(7'd80, 31'd5, 3'd0, COND_ANY, 64'd0);
      for (int line = 0; line < 64; line++)
        register(7'(90 + line / 4), 31'(line % 4), 3'd1, COND_EQ, 64'd9);
      drain();
      for (int line = 0; line < 64; line++) begin
        logic [63:0] entry;
        case (line % 4)
          0: entry = dut.u_watch_way0.u_macro.mem[90 + line / 4];
          1: entry = dut.u_watch_way1.u_macro.mem[90 + line / 4];
          2: entry = dut.u_watch_way2.u_macro.mem[90 + line / 4];
          default: entry = dut.u_watch_way3.u_macro.mem[90 + line / 4];
        endcase
        by_bank[entry[51:50]].push_back(line);
      end
      bank = 0;
      for (int b = 1; b < 4; b++)
        if (by_bank[b].size() > by_bank[bank].size())
          bank = b;
      window_wakes = 0;
      longest_wake_gap = 0;
      store(7'd80, 31'd5, 3'd0, 64'd1);
      foreach (by_bank[bank][i])
        register(7'(90 + by_bank[bank][i] / 4), 31'(by_bank[bank][i] % 4), 3'd1, COND_EQ, 64'd9);
      drain();
      drain();
      $display("walk beside %0d registrations to bank %0d: %0d wakes, longest gap %0d cycles",
               by_bank[bank].size(), bank, window_wakes, longest_wake_gap);
      if (by_bank[bank].size() < 16 || window_wakes != 96 || longest_wake_gap > 5) begin
        $display("ERROR walker held off its bank by registration writes");
        errors++;
      end
      check_records();
    end

    // Directed, each gap from reset: every line watched with one waiter, and a store frees one line while
    // registrations to a watched line follow it. The walker returns the woken record as one of them is issued.
    for (int gap = 0; gap <= 6; gap++) begin
      rst_n <= 1'b0;
      repeat (4)
        @(negedge clk);
      credits = 0;
      returned_credits = 0;
      pending_returns = 0;
      waiters.delete();
      stores.delete();
      line_seq.delete();
      expected.delete();
      rst_n <= 1'b1;
      wait (credits == INGRESS_DEPTH);
      @(negedge clk);

      for (int set = 0; set < 128; set++)
        for (int t = 0; t < 4; t++)
          register(7'(set), 31'(t), 3'd0, COND_EQ, 64'd1);
      drain();
      if (dut.u_free_map.free_count_q != 11'd0) begin
        $display("ERROR %0d records free after filling the slice", dut.u_free_map.free_count_q);
        errors++;
      end
      store(7'd0, 31'd0, 3'd0, 64'd1);
      repeat (gap)
        @(negedge clk);
      register(7'd1, 31'd0, 3'd0, COND_EQ, 64'd1);
      register(7'd1, 31'd0, 3'd0, COND_EQ, 64'd1);
      drain();
      for (int set = 127; set >= 0; set--)
        for (int t = 3; t >= 0; t--)
          if (set != 0 || t != 0)
            store(7'(set), 31'(t), 3'd0, 64'd1);
      repeat (2000)
        @(negedge clk);
      check_liveness();
      check_records();
    end
    $display("returned record met by a registration with nothing prefetched: %0d times", return_window);
    if (return_window == 0) begin
      $display("ERROR no registration met a returned record with nothing prefetched");
      errors++;
    end

    $display("%0d wakes, %0d woken, %0d refused, %0d ops", wake_count, woken_count, refused_count, op_order);
    if (errors == 0 && woken_count > 100)
      $display("PASS slice_smoke_tb");
    else
      $display("FAIL slice_smoke_tb (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL slice_smoke_tb (time-out)");
    $finish;
  end

endmodule
