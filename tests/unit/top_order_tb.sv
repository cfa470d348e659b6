// Random traffic test of the top's op order per slice, barrier counters and flag stores.
module top_order_tb;

  import fwe_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic csr_clk = 1'b0;

  always #588 clk = ~clk;
  always #2500 csr_clk = ~csr_clk;

  // DESIGN
  logic        rst_n;
  logic        sn_valid;
  logic        sn_ready;
  logic [45:0] sn_addr;
  logic [63:0] sn_data;
  logic [7:0]  sn_mask;
  logic [1:0]  sn_opcode;
  logic        wr_valid;
  logic        wr_ready;
  logic [45:0] wr_addr;
  logic [63:0] wr_value;
  logic [1:0]  wr_cond;
  logic [15:0] wr_waiter;
  logic        fs_valid;
  logic        fs_ready;
  logic [45:0] fs_addr;
  logic [63:0] fs_data;
  logic [7:0]  fs_mask;
  logic        wk0_valid;
  logic        wk0_ready;
  logic        wk1_valid;
  logic        wk1_ready;
  logic [15:0] wk0_waiter;
  logic [15:0] wk1_waiter;
  logic [1:0]  wk0_reason;
  logic [1:0]  wk1_reason;
  logic [7:0]  wk0_seq;
  logic [7:0]  wk1_seq;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [19:0] scan_out;

  fwe_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .csr_clk    (csr_clk),
    .csr_rst_n  (rst_n),
    .sn_valid   (sn_valid),
    .sn_ready   (sn_ready),
    .sn_addr    (sn_addr),
    .sn_data    (sn_data),
    .sn_mask    (sn_mask),
    .sn_opcode  (sn_opcode),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_addr    (wr_addr),
    .wr_value   (wr_value),
    .wr_cond    (wr_cond),
    .wr_waiter  (wr_waiter),
    .fs_valid   (fs_valid),
    .fs_ready   (fs_ready),
    .fs_addr    (fs_addr),
    .fs_data    (fs_data),
    .fs_mask    (fs_mask),
    .wk0_valid  (wk0_valid),
    .wk0_ready  (wk0_ready),
    .wk0_waiter (wk0_waiter),
    .wk0_reason (wk0_reason),
    .wk0_seq    (wk0_seq),
    .wk1_valid  (wk1_valid),
    .wk1_ready  (wk1_ready),
    .wk1_waiter (wk1_waiter),
    .wk1_reason (wk1_reason),
    .wk1_seq    (wk1_seq),
    .csr_req    (1'b0),
    .csr_write  (1'b0),
    .csr_addr   (12'd0),
    .csr_wdata  (32'd0),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;

  task automatic fail(input string what);
    if (errors < 20)
      $display("FAIL %s", what);
    errors++;
  endtask

  // EXPECTED OPS
  typedef struct {
    int        order;
    logic      flag;
    slice_op_t op;
  } expected_t;

  expected_t ops [4][$];
  expected_t flags [$];
  logic [63:0] fs_expected [$];
  logic [45:0] fs_addr_expected [$];
  int order = 0;

  // Stores carry bit 63 set, flag stores never do.
  function automatic slice_op_t make_op(input logic [1:0] kind, input logic [45:0] addr, input logic [63:0] data,
                                        input logic [7:0] mask, input logic [1:0] cond, input logic [15:0] waiter);
    slice_op_t op;
    logic [8:0] line;
    line = line_hash(addr);
    op.kind = kind;
    op.set = line[6:0];
    op.tag = addr[45:15];
    op.offset = addr[5:3];
    op.data = data;
    op.mask = mask;
    op.cond = cond;
    op.waiter = waiter;
    return op;
  endfunction

  // BARRIER MODEL
  logic [63:0] counter [512];
  int collisions = 0;
  int finals = 0;

  task automatic arrive(input logic [45:0] addr, input logic [63:0] data, input int at);
    logic [8:0]  index;
    logic [33:0] tag;
    logic [15:0] count;
    expected_t   flag;
    index = barrier_index(addr);
    tag = addr[45:12];
    count = counter[index][29:14];
    if (count != 0 && counter[index][63:30] != tag) begin
      collisions++;
      return;
    end
    count = count + 16'd1;
    counter[index][63:30] = tag;
    if (count >= data[15:0]) begin
      counter[index][29:14] = 16'd0;
      counter[index][13:0] = counter[index][13:0] + 14'd1;
      flag.order = at;
      flag.flag = 1'b1;
      flag.op = make_op(OP_STORE, addr, {16'h0000, data[63:16]}, 8'hFF, 2'd0, 16'd0);
      flags.push_back(flag);
      fs_expected.push_back({16'h0000, data[63:16]});
      fs_addr_expected.push_back({addr[45:3], 3'b000});
      finals++;
    end else begin
      counter[index][29:14] = count;
    end
  endtask

  // ACCEPT MONITOR
  // Registrations accepted in a cycle are numbered ahead of the store of that cycle.
  always @(posedge clk) begin
    expected_t entry;
    if (rst_n && wr_valid && wr_ready) begin
      entry.order = order;
      entry.flag = 1'b0;
      entry.op = make_op(OP_WAIT, wr_addr, wr_value, 8'h00, wr_cond, wr_waiter);
      ops[line_hash(wr_addr) >> 7].push_back(entry);
      order++;
    end
    if (rst_n && sn_valid && sn_ready) begin
      if (sn_opcode == OPCODE_STORE) begin
        entry.order = order;
        entry.flag = 1'b0;
        entry.op = make_op(OP_STORE, sn_addr, sn_data, sn_mask, 2'd0, 16'd0);
        ops[line_hash(sn_addr) >> 7].push_back(entry);
      end else if (sn_opcode == OPCODE_ARRIVE) begin
        arrive(sn_addr, sn_data, order);
      end
      order++;
    end
  end

  // OP BUS MONITOR
  int ops_seen = 0;
  int flags_seen = 0;

  always @(posedge clk) begin
    slice_op_t seen;
    expected_t want;
    for (int s = 0; s < 4; s++) begin
      if (dut.op_valid[s] === 1'b1) begin
        seen = dut.op[s];
        if (seen.kind == OP_STORE && seen.data[63] == 1'b0) begin
          flags_seen++;
          if (flags.size() == 0) begin
            fail($sformatf("slice %0d: unexpected flag store", s));
          end else begin
            want = flags.pop_front();
            if (want.op != seen)
              fail($sformatf("slice %0d: flag store %h, expected %h", s, seen, want.op));
            if (ops[s].size() != 0 && ops[s][0].order <= want.order)
              fail($sformatf("slice %0d: flag store of final arrival %0d overtook op %0d", s, want.order, ops[s][0].order));
          end
        end else begin
          ops_seen++;
          if (ops[s].size() == 0) begin
            fail($sformatf("slice %0d: unexpected op %h", s, seen));
          end else begin
            want = ops[s].pop_front();
            if (want.op != seen)
              fail($sformatf("slice %0d: op %h, expected %h (accept %0d)", s, seen, want.op, want.order));
          end
        end
      end
    end
  end

  // FLAG STORE PORT MONITOR
  always @(posedge clk) begin
    if (rst_n && fs_valid === 1'b1 && fs_ready) begin
      if (fs_expected.size() == 0) begin
        fail("unexpected flag store on fs_");
      end else begin
        if (fs_data !== fs_expected[0] || fs_addr !== fs_addr_expected[0] || fs_mask !== 8'hFF)
          fail($sformatf("fs_ %h %h, expected %h %h", fs_addr, fs_data, fs_addr_expected[0], fs_expected[0]));
        void'(fs_expected.pop_front());
        void'(fs_addr_expected.pop_front());
      end
    end
  end

  // TRAFFIC
  logic [45:0] flag_pool [6];
  logic [45:0] line_pool [8];
  int          cycles;
  bit          unwatched_partial;  // partial stores go to lines that are never watched
  int          store_share;
  int          arrive_share;

  function automatic logic [45:0] random_line_addr();
    return line_pool[$urandom_range(7)] | {40'd0, 3'($urandom_range(7)), 3'd0};
  endfunction

  // SELF-LINKED WALK
  // Directed traffic for one slice: every record in use, a store that wakes and frees one line, and two
  // registrations to another line of the slice, the first reaching the slice four cycles behind the store.
  bit self_link;  // directed case in place of the random traffic
  int self_link_gap;

  function automatic logic [45:0] slice_line_addr(input logic [1:0] slice, input logic [6:0] set, input logic [1:0] way);
    logic [30:0] tag;
    tag = 31'(16 + way);
    return {tag, {slice, set} ^ fold9(tag), 6'd0};
  endfunction

  // Each op waits until the accept monitor has numbered it. An op not taken within 1,000 cycles ends the
  // directed traffic, and the final checks then count what the slice never issued.
  bit stopped = 1'b0;

  task automatic send_store(input logic [45:0] addr);
    int accepted;
    int waited;
    sn_valid = 1'b1;
    sn_opcode = OPCODE_STORE;
    sn_addr = addr;
    sn_data = {1'b1, 63'd1};
    sn_mask = 8'hFF;
    accepted = order;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (order == accepted && waited < 1000);
    sn_valid = 1'b0;
    if (order == accepted)
      stopped = 1'b1;
  endtask

  task automatic send_registration(input logic [45:0] addr, input logic [15:0] waiter);
    int accepted;
    int waited;
    wr_valid = 1'b1;
    wr_addr = addr;
    wr_value = {1'b1, 63'd1};
    wr_cond = COND_EQ;
    wr_waiter = waiter;
    accepted = order;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (order == accepted && waited < 1000);
    wr_valid = 1'b0;
    if (order == accepted)
      stopped = 1'b1;
  endtask

  task automatic self_link_traffic(input logic [1:0] slice);
    for (int set = 0; set < 128; set++)
      for (int way = 0; way < 4; way++)
        send_registration(slice_line_addr(slice, 7'(set), 2'(way)), 16'(set * 4 + way));
    repeat (200)
      @(negedge clk);
    send_store(slice_line_addr(slice, 7'd0, 2'd0));
    repeat (self_link_gap)
      @(negedge clk);
    send_registration(slice_line_addr(slice, 7'd1, 2'd0), 16'd600);
    send_registration(slice_line_addr(slice, 7'd1, 2'd0), 16'd601);
    for (int set = 127; set >= 0 && !stopped; set--)
      for (int way = 3; way >= 0 && !stopped; way--)
        if (set != 0 || way != 0)
          send_store(slice_line_addr(slice, 7'(set), 2'(way)));
    if (stopped)
      fail("directed traffic not accepted within 1000 cycles");
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    unwatched_partial = $test$plusargs("unwatched_partial");
    self_link = $test$plusargs("self_link");
    if (!$value$plusargs("self_link_gap=%d", self_link_gap))
      self_link_gap = 3;
    for (int i = 0; i < 512; i++)
      counter[i] = '0;
    for (int i = 0; i < 8; i++)
      line_pool[i] = {14'($urandom), 32'($urandom)} & ~46'h3F;
    for (int i = 0; i < 4; i++)
      flag_pool[i] = {14'($urandom), 32'($urandom)} & ~46'h7;
    // A second flag on the counter of flag 0 with another tag, and one on the same line as flag 1.
    flag_pool[4] = flag_pool[0] ^ (46'h1 << 20) ^ (46'h1 << 11);
    flag_pool[5] = flag_pool[1] ^ 46'h8;

    rst_n = 1'b0;
    sn_valid = 1'b0;
    wr_valid = 1'b0;
    sn_addr = '0;
    sn_data = '0;
    sn_mask = '0;
    sn_opcode = '0;
    wr_addr = '0;
    wr_value = '0;
    wr_cond = '0;
    wr_waiter = '0;
    fs_ready = 1'b1;
    wk0_ready = 1'b1;
    wk1_ready = 1'b1;
    repeat (4) @(negedge csr_clk);
    rst_n = 1'b1;
    wait (dut.init_done === 1'b1);

    if (self_link) begin
      @(negedge clk);
      self_link_traffic(2'd2);
      cycles = 0;
    end

    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      store_share = (c / 2000) % 2 == 0 ? 60 : 20;
      arrive_share = (c / 2000) % 2 == 0 ? 35 : 75;
      if (!sn_valid || sn_ready) begin
        sn_valid = $urandom_range(99) < 80;
        if ($urandom_range(99) < store_share) begin
          sn_opcode = OPCODE_STORE;
          sn_addr = random_line_addr();
          sn_data = {1'b1, 31'($urandom), 32'($urandom)};
          sn_mask = 8'($urandom);
          if (unwatched_partial && sn_mask != 8'hFF)
            sn_addr = sn_addr ^ 46'h2000_0000_0000;
        end else if ($urandom_range(99) < arrive_share + store_share) begin
          sn_opcode = OPCODE_ARRIVE;
          sn_addr = flag_pool[$urandom_range(5)];
          sn_data = {1'b0, 31'($urandom_range(7)), 16'($urandom), 16'($urandom_range(3))};
          sn_mask = 8'($urandom);
        end else begin
          sn_opcode = 2'(2 + $urandom_range(1));
          sn_addr = random_line_addr();
          sn_data = '0;
        end
      end
      if (!wr_valid || wr_ready) begin
        wr_valid = $urandom_range(99) < 70;
        wr_addr = $urandom_range(3) == 0 ? flag_pool[$urandom_range(5)] : random_line_addr();
        wr_value = {32'($urandom), 32'($urandom)};
        wr_cond = 2'($urandom);
        wr_waiter = 16'($urandom);
      end
      fs_ready = $urandom_range(99) < 60;
      wk0_ready = $urandom_range(99) < 70;
      wk1_ready = $urandom_range(99) < 70;
    end

    @(negedge clk);
    sn_valid = 1'b0;
    wr_valid = 1'b0;
    fs_ready = 1'b1;
    wk0_ready = 1'b1;
    wk1_ready = 1'b1;
    repeat (3000) @(negedge clk);

    for (int s = 0; s < 4; s++)
      if (ops[s].size() != 0)
        fail($sformatf("slice %0d: %0d ops never issued", s, ops[s].size()));
    if (flags.size() != 0)
      fail($sformatf("%0d flag stores never matched", flags.size()));
    if (fs_expected.size() != 0)
      fail($sformatf("%0d flag stores never sent on fs_", fs_expected.size()));
    if (dut.u_csr.top_sticky_q[0] !== (collisions != 0))
      fail("BARRIER_COLLISION does not match the model");
    $display("%0d accepted, %0d ops and %0d flag stores issued, %0d collisions", order, ops_seen, flags_seen, collisions);
    if (errors == 0)
      $display("PASS top_order_tb");
    else
      $error("top_order_tb: %0d errors", errors);
    $finish;
  end

endmodule
