module top_flag_bound_tb;

  import fwe_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic csr_clk = 1'b0;

  always #588 clk = ~clk;

  initial begin
    #1300;
    forever #2500 csr_clk = ~csr_clk;
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        sn_valid = 1'b0;
  logic        sn_ready;
  logic [45:0] sn_addr = '0;
  logic [63:0] sn_data = '0;
  logic [7:0]  sn_mask = 8'hFF;
  logic [1:0]  sn_opcode = '0;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [45:0] wr_addr = '0;
  logic [63:0] wr_value = '0;
  logic [1:0]  wr_cond = '0;
  logic [15:0] wr_waiter = '0;
  logic        fs_valid;
  logic        fs_ready = 1'b1;
  logic [45:0] fs_addr;
  logic [63:0] fs_data;
  logic [7:0]  fs_mask;
  logic        wk_ready [2] = '{1'b1, 1'b1};
  logic        wk_valid [2];
  logic [15:0] wk_waiter [2];
  logic [1:0]  wk_reason [2];
  logic [7:0]  wk_seq [2];
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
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
    .wk0_valid  (wk_valid[0]),
    .wk0_ready  (wk_ready[0]),
    .wk0_waiter (wk_waiter[0]),
    .wk0_reason (wk_reason[0]),
    .wk0_seq    (wk_seq[0]),
    .wk1_valid  (wk_valid[1]),
    .wk1_ready  (wk_ready[1]),
    .wk1_waiter (wk_waiter[1]),
    .wk1_reason (wk_reason[1]),
    .wk1_seq    (wk_seq[1]),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // BOUNDS
  int    bound_flag = 36;
  int    bound_partial = 33;
  string part = "flag";
  int    seed = 1;
  bit    verbose = 1'b0;
  bit    short_run = 1'b0;

  int errors = 0;

  task automatic fail(input string what);
    if (errors < 20)
      $display("FAIL %s", what);
    errors++;
  endtask

  // EDGE COUNT
  // Edge n is the rising edge at which cycle reads n. At a falling edge cycle names the next rising edge.
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic to_edge(input int target);
    if (cycle > target)
      fail($sformatf("bench: edge %0d already passed at edge %0d", target, cycle));
    while (cycle < target)
      @(negedge clk);
  endtask

  // SLICE PROBES
  // Matched: the edge at which the slice's ingress issues the op to the match loop (issue with the op at the head).
  logic [3:0]  head_valid;
  logic [3:0]  head_issue;
  logic [3:0]  slice_ready;
  logic [1:0]  head_kind [4];
  logic [6:0]  head_set [4];
  logic [30:0] head_tag [4];
  logic [2:0]  head_offset [4];
  logic [63:0] head_data [4];
  logic [15:0] head_waiter [4];
  logic [3:0]  partial_sticky;

`define SLICE_PROBES(k) \
  assign head_valid[k] = dut.u_slice``k``.head_valid; \
  assign head_issue[k] = dut.u_slice``k``.issue; \
  assign slice_ready[k] = dut.u_slice``k``.init_done; \
  assign head_kind[k] = dut.u_slice``k``.head_kind; \
  assign head_set[k] = dut.u_slice``k``.head_set; \
  assign head_tag[k] = dut.u_slice``k``.head_tag; \
  assign head_offset[k] = dut.u_slice``k``.head_offset; \
  assign head_data[k] = dut.u_slice``k``.head_data; \
  assign head_waiter[k] = dut.u_slice``k``.head_waiter; \
  assign partial_sticky[k] = dut.u_csr.st_flags_q[k][2];

  `SLICE_PROBES(0)
  `SLICE_PROBES(1)
  `SLICE_PROBES(2)
  `SLICE_PROBES(3)

`undef SLICE_PROBES

  // ADDRESSES
  // Tag t and line h give addr[14:6] = h ^ fold9(t). Set 10 of every slice has four lines watched by
  // anchor registrations that nothing wakes, so a fifth line there is refused for its way.
  localparam int          FULL_SET = 10;
  localparam logic [63:0] ANCHOR_VALUE = 64'hA5A5_5A5A_0000_0001;

  function automatic logic [45:0] line_address(input int slice, input int set, input int tag, input int word);
    logic [8:0]  line;
    logic [30:0] t;
    line = {2'(slice), 7'(set)};
    t = 31'(tag);
    return {t, line ^ fold9(t), 3'(word), 3'b000};
  endfunction

  function automatic logic [45:0] anchor_line(input int slice, input int way);
    return line_address(slice, FULL_SET, 1 + way, 0);
  endfunction

  function automatic logic [45:0] refused_line(input int slice);
    return line_address(slice, FULL_SET, 5, 0);
  endfunction

  function automatic logic [45:0] fill_line(input int slice, input int index);
    return line_address(slice, 20 + index % 32, 'h200 + index, index % 8);
  endfunction

  function automatic logic [45:0] store_line(input int slice, input int index);
    return line_address(slice, 60, 'h300 + index, 0);
  endfunction

  function automatic logic [45:0] partial_line(input int slice);
    return line_address(slice, 61, 'h400, 3);
  endfunction

  // Flag words on unwatched lines, alternating barrier banks over distinct counters, so that back-to-back
  // arrivals are taken at one per cycle.
  logic [45:0] flag_table [4][16];

  task automatic build_flag_table();
    for (int s = 0; s < 4; s++) begin
      int found;
      logic [8:0] counters [$];
      found = 0;
      for (int set = 64; set < 128 && found < 16; set++) begin
        for (int word = 0; word < 8 && found < 16; word++) begin
          logic [45:0] addr;
          logic [8:0]  counter;
          bit          used;
          addr = line_address(s, set, 0, word);
          counter = barrier_index(addr);
          used = 1'b0;
          foreach (counters[i])
            used |= counters[i] == counter;
          if (!used && counter[0] == 1'(found % 2)) begin
            flag_table[s][found] = addr;
            counters.push_back(counter);
            found++;
          end
        end
      end
      if (found < 16)
        fail($sformatf("bench: only %0d flag words found for slice %0d", found, s));
    end
  endtask

  // PORT QUEUES
  typedef struct {
    logic [45:0] addr;
    logic [63:0] data;
    logic [7:0]  mask;
    logic [1:0]  opcode;
  } notify_t;

  typedef struct {
    logic [45:0] addr;
    logic [63:0] value;
    logic [1:0]  cond;
    logic [15:0] waiter;
  } registration_t;

  notify_t       notify_queue [$];
  registration_t registration_queue [$];
  int            flag_transfers = 0;
  int            registration_edge = -1;
  int            next_waiter = 1;

  task automatic queue_store(input logic [45:0] addr, input logic [63:0] data, input logic [7:0] mask);
    notify_queue.push_back('{addr, data, mask, OPCODE_STORE});
  endtask

  task automatic queue_arrival(input logic [45:0] flag, input logic [47:0] generation);
    notify_queue.push_back('{flag, {generation, 16'd1}, 8'hFF, OPCODE_ARRIVE});
  endtask

  // Waiter 16'hFFFF is never handed out, so it can stand for no waiter.
  function automatic logic [15:0] new_waiter();
    if (next_waiter >= 16'hFFFF)
      next_waiter = 1;
    return 16'(next_waiter++);
  endfunction

  task automatic queue_registration(input logic [45:0] addr, input logic [1:0] cond, input logic [63:0] value,
                                    input logic [15:0] waiter);
    registration_queue.push_back('{addr, value, cond, waiter});
  endtask

  // The drivers offer their queue heads just after each falling edge, so that what the bench queues at a
  // falling edge is offered at the next rising edge.
  always @(negedge clk) begin
    #10;
    if (notify_queue.size() != 0) begin
      sn_valid = 1'b1;
      sn_addr = notify_queue[0].addr;
      sn_data = notify_queue[0].data;
      sn_mask = notify_queue[0].mask;
      sn_opcode = notify_queue[0].opcode;
    end else begin
      sn_valid = 1'b0;
    end
    if (registration_queue.size() != 0) begin
      wr_valid = 1'b1;
      wr_addr = registration_queue[0].addr;
      wr_value = registration_queue[0].value;
      wr_cond = registration_queue[0].cond;
      wr_waiter = registration_queue[0].waiter;
    end else begin
      wr_valid = 1'b0;
    end
  end

  task automatic drain_ports(input string what);
    int waited;
    waited = 0;
    while ((notify_queue.size() != 0 || registration_queue.size() != 0) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (notify_queue.size() != 0 || registration_queue.size() != 0)
      fail($sformatf("bench: %s, %0d stores and %0d registrations not taken in %0d cycles", what,
                     notify_queue.size(), registration_queue.size(), waited));
  endtask

  // CASE MEASUREMENT
  bit          measuring = 1'b0;
  bit          partial_mode = 1'b0;
  int          target_slice;
  logic [63:0] target_data;
  logic [6:0]  target_set;
  logic [30:0] target_tag;
  logic [2:0]  target_offset;
  logic [15:0] held_waiter;
  int          window_start;
  int          transfer_edge;
  int          sent_edge;
  int          match_edge;
  int          sticky_edge;
  int          held_issue_edge;
  int          first_credit_edge;
  int          hold_edge;
  int          hold_slice;
  int          ahead_flags;
  int          ahead_registrations;
  int          ahead_stores;
  bit          sticky_at_transfer;

  task automatic start_measure(input int slice, input logic [45:0] addr, input logic [63:0] data);
    logic [8:0] line;
    line = line_hash(addr);
    target_slice = slice;
    target_data = data;
    target_set = line[6:0];
    target_tag = addr[45:15];
    target_offset = addr[5:3];
    window_start = 1 << 30;
    transfer_edge = -1;
    sent_edge = -1;
    match_edge = -1;
    sticky_edge = -1;
    held_issue_edge = -1;
    first_credit_edge = -1;
    hold_edge = -1;
    hold_slice = -1;
    ahead_flags = -1;
    ahead_registrations = -1;
    ahead_stores = -1;
    sticky_at_transfer = 1'b0;
    measuring = 1'b1;
  endtask

  function automatic bit at_target(input int s, input logic [6:0] set, input logic [30:0] tag, input logic [2:0] offset,
                                   input logic [63:0] data);
    return s == target_slice && set == target_set && tag == target_tag && offset == target_offset
           && data == target_data;
  endfunction

  // The state of the top's queues is read at the transfer edge, before it takes effect.
  task automatic note_ahead();
    int stores;
    ahead_registrations = int'(dut.wr_held_next);
    ahead_flags = int'(dut.u_barrier.u_flag_queue.used_q) + int'(dut.u_barrier.update_valid_q)
                + int'(dut.u_barrier.queue_count_q);
    stores = 0;
    for (int i = 0; i < 2; i++)
      if (dut.u_input.sn_valid_q[i] && dut.u_input.sn_entry_q[i].line[8:7] == 2'(target_slice)) begin
        if (dut.u_input.sn_entry_q[i].opcode == OPCODE_ARRIVE)
          ahead_flags++;
        else if (dut.u_input.sn_entry_q[i].opcode == OPCODE_STORE)
          stores++;
      end
    ahead_stores = stores;
  endtask

  // MONITOR
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (fs_valid === 1'b1 && fs_ready === 1'b1) begin
        flag_transfers++;
        if (measuring && !partial_mode && fs_data === target_data) begin
          transfer_edge = cycle;
          note_ahead();
          ahead_flags--;
        end
      end

      if (sn_valid === 1'b1 && sn_ready === 1'b1) begin
        if (notify_queue.size() == 0)
          fail($sformatf("bench: edge %0d, store notify taken with nothing queued", cycle));
        else
          void'(notify_queue.pop_front());
        if (measuring && partial_mode && sn_data === target_data && sn_mask !== 8'hFF) begin
          transfer_edge = cycle;
          note_ahead();
          sticky_at_transfer = partial_sticky[target_slice];
        end
      end

      if (wr_valid === 1'b1 && wr_ready === 1'b1) begin
        if (registration_queue.size() == 0)
          fail($sformatf("bench: edge %0d, registration taken with nothing queued", cycle));
        else
          void'(registration_queue.pop_front());
        registration_edge = cycle;
      end

      if (measuring) begin
        if (partial_mode && partial_sticky[target_slice] && sticky_edge < 0 && transfer_edge >= 0)
          sticky_edge = cycle - 1;
        for (int s = 0; s < 4; s++) begin
          int end_edge;
          if (dut.op_valid[s] && sent_edge < 0
              && at_target(s, dut.op[s].set, dut.op[s].tag, dut.op[s].offset, dut.op[s].data))
            sent_edge = cycle - 1;
          if (head_valid[s] && head_issue[s]) begin
            if (match_edge < 0 && at_target(s, head_set[s], head_tag[s], head_offset[s], head_data[s]))
              match_edge = cycle;
            if (held_issue_edge < 0 && s == target_slice && head_kind[s] == OP_WAIT && head_waiter[s] == held_waiter)
              held_issue_edge = cycle;
          end
          // A slice holds an op in a cycle in which its ingress has a head and does not issue it. A case with
          // such a cycle between the transfer and the event measured is outside the bound and counted apart.
          end_edge = partial_mode ? sticky_edge : match_edge;
          if (hold_edge < 0 && cycle >= window_start && (end_edge < 0 || cycle <= end_edge) && slice_ready[s]
              && head_valid[s] && !head_issue[s]) begin
            hold_edge = cycle;
            hold_slice = s;
          end
          if (s == target_slice && first_credit_edge < 0 && cycle >= window_start && dut.op_credit[s])
            first_credit_edge = cycle;
        end
      end
    end
  end

  // QUIET
  task automatic settle(input int cycles);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < cycles && waited < 5000) begin
      @(negedge clk);
      waited++;
      if (fs_valid === 1'b1 || wk_valid[0] === 1'b1 || wk_valid[1] === 1'b1 || (|dut.op_valid) || (|head_valid)
          || notify_queue.size() != 0 || registration_queue.size() != 0)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < cycles)
      fail($sformatf("bench: block not quiet after %0d cycles", waited));
  endtask

  // REGISTER PORT
  task automatic csr_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge csr_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    @(negedge csr_clk);
    csr_req = 1'b0;
    waited = 1;
    while (!csr_ack && waited < 40) begin
      @(negedge csr_clk);
      waited++;
    end
    if (csr_ack !== 1'b1)
      fail($sformatf("bench: register access 0x%03h not acknowledged", addr));
    rdata = csr_rdata;
  endtask

  // BACKLOG
  // The slice's ingress is filled behind a registration that it holds because its refusal queue is full:
  // with the lane's ready low, 64 refusals spend the slice's wake credits and four more fill the queue.
  // Raising the lane's ready releases the held registration a fixed number of cycles later.
  localparam int REFUSALS = 68;

  task automatic backlog(input int slice, input int fill, input int case_number, output bit built);
    int lane;
    int held;
    int waited;
    lane = slice / 2;
    wk_ready[lane] = 1'b0;
    for (int i = 0; i < REFUSALS; i++)
      queue_registration(refused_line(slice), COND_EQ, 64'd0, new_waiter());
    held_waiter = new_waiter();
    queue_registration(refused_line(slice), COND_EQ, 64'(case_number), held_waiter);
    drain_ports("refusals");

    held = 0;
    waited = 0;
    while (held < 6 && waited < 400) begin
      @(negedge clk);
      waited++;
      if (head_valid[slice] && !head_issue[slice] && head_kind[slice] == OP_WAIT && head_waiter[slice] == held_waiter)
        held++;
      else
        held = 0;
    end
    built = held >= 6;
    if (!built) begin
      fail($sformatf("bench: case %0d, slice %0d does not hold registration %0d", case_number, slice, held_waiter));
      return;
    end

    for (int i = 0; i < fill; i++)
      queue_store(fill_line(slice, i), {16'hF111, 16'(case_number), 32'(i)}, 8'hFF);
    drain_ports("fill stores");
    repeat (8) @(negedge clk);
  endtask

  // CLEANUP
  // Registrations on an anchor line are woken by a store of their value, which leaves the anchor watching.
  task automatic cleanup(input int reg_slice, input int regs, input logic [63:0] value);
    fs_ready = 1'b1;
    wk_ready[0] = 1'b1;
    wk_ready[1] = 1'b1;
    if (regs > 0)
      queue_store(anchor_line(reg_slice, 0), value, 8'hFF);
    settle(40);
    measuring = 1'b0;
  endtask

  // RESULTS
  typedef struct {
    int    cases;
    int    held_cases;
    int    worst;
    string worst_case;
    string worst_detail;
    int    worst_held;
    string worst_held_case;
    int    derivation_worst;
    string derivation_detail;
    int    derivation_cases;
  } result_t;

  result_t flag_result = '{0, 0, -1, "", "", -1, "", -1, "", 0};
  result_t partial_result = '{0, 0, -1, "", "", -1, "", -1, "", 0};

  // FLAG STORE CASES
  typedef struct {
    int slice;
    int fill;           // ops behind the held registration, -1 for no backlog
    int lead;           // lane ready rises this many edges before the transfer
    int flags;          // flag stores ahead
    int flag_slice;
    int stores;         // stores ahead on sn_
    int store_slice;
    int regs;           // registrations ahead on wr_
    int reg_slice;
    bit reg_late;       // the last one taken at the transfer edge
    bit regs_first;     // registrations taken before the stores
    int other_fill;     // backlog of the slice on the other lane, -1 for none
    int other_lead;
  } flag_case_t;

  int case_count = 0;
  int worst_lead_flag = -1;
  int worst_lead_partial = -1;

  function automatic string backlog_name(input int fill);
    if (fill < 0)
      return "no backlog";
    return $sformatf("held registration and %0d ops behind it", fill);
  endfunction

  function automatic string flag_case_name(input flag_case_t c);
    string name;
    name = $sformatf("slice %0d, %s, lead %0d, %0d flag stores (slice %0d), %0d stores (slice %0d), %0d registrations (slice %0d)",
                     c.slice, backlog_name(c.fill), c.lead, c.flags, c.flag_slice, c.stores, c.store_slice, c.regs,
                     c.reg_slice);
    if (c.reg_late && c.regs > 0)
      name = {name, ", the last at the transfer"};
    if (c.regs_first && c.regs > 0 && c.stores > 0)
      name = {name, ", registrations before stores"};
    if (c.other_fill >= 0)
      name = {name, $sformatf(", slice %0d with a %s, lead %0d", (c.slice + 2) % 4, backlog_name(c.other_fill),
                              c.other_lead)};
    return name;
  endfunction

  function automatic string held_issue_name(input int transfer);
    if (held_issue_edge < 0)
      return "no held registration";
    return $sformatf("held registration issued at %0d", held_issue_edge - transfer);
  endfunction

  function automatic string edge_name(input int at, input int transfer);
    if (at < 0)
      return "none";
    return $sformatf("+%0d", at - transfer);
  endfunction

  function automatic string hold_name(input int transfer);
    if (hold_edge < 0)
      return "";
    return $sformatf(", slice %0d held an op at +%0d", hold_slice, hold_edge - transfer);
  endfunction

  function automatic bit derivation_flag(input flag_case_t c);
    return c.fill == 15 && c.flags == 7 && c.stores == 2 && c.regs == 2 && c.flag_slice == c.slice
           && c.store_slice == c.slice && c.reg_slice == c.slice && !c.regs_first && c.other_fill < 0;
  endfunction

  task automatic flag_case(input flag_case_t c);
    int          number;
    int          start;
    int          latency;
    int          transfer;
    int          waited;
    bit          built;
    bit          held;
    logic [47:0] generation [8];
    logic [63:0] reg_value;
    logic [45:0] flag_address;
    string       detail;

    settle(30);
    number = ++case_count;
    fs_ready = 1'b0;
    reg_value = {16'hE000, 16'(number), 32'h0};
    held_waiter = 16'hFFFF;

    // The target slice's backlog is built last, so that its held registration is the one measured.
    if (c.other_fill >= 0) begin
      backlog((c.slice + 2) % 4, c.other_fill, number, built);
      if (!built) begin
        cleanup(c.reg_slice, 0, reg_value);
        return;
      end
    end
    if (c.fill >= 0) begin
      backlog(c.slice, c.fill, number, built);
      if (!built) begin
        cleanup(c.reg_slice, 0, reg_value);
        return;
      end
    end

    // FLAG STORES AHEAD
    for (int i = 0; i <= c.flags; i++) begin
      generation[i] = {16'hF1A6, 16'(number), 16'(i)};
      queue_arrival(flag_table[i == c.flags ? c.slice : c.flag_slice][i], generation[i]);
    end
    flag_address = flag_table[c.slice][c.flags];
    start_measure(c.slice, flag_address, {16'h0000, generation[c.flags]});
    drain_ports("arrivals");
    start = flag_transfers;
    waited = 0;
    while (!(flag_transfers - start == c.flags && fs_valid === 1'b1 && fs_data === target_data) && waited < 400) begin
      fs_ready = flag_transfers - start < c.flags;
      @(negedge clk);
      waited++;
    end
    fs_ready = 1'b0;
    if (waited >= 400) begin
      fail($sformatf("bench: case %0d, %0d flag stores left fs_, flag store not offered", number,
                     flag_transfers - start));
      cleanup(c.reg_slice, 0, reg_value);
      return;
    end

    // STORES AND REGISTRATIONS AHEAD
    if (c.regs_first) begin
      for (int i = 0; i < c.regs - int'(c.reg_late); i++)
        queue_registration(anchor_line(c.reg_slice, 0), COND_EQ, reg_value, new_waiter());
      drain_ports("registrations");
    end
    for (int i = 0; i < c.stores; i++)
      queue_store(store_line(c.store_slice, i), {16'h5707, 16'(number), 32'(i)}, 8'hFF);
    drain_ports("stores");
    if (!c.regs_first) begin
      for (int i = 0; i < c.regs - int'(c.reg_late); i++)
        queue_registration(anchor_line(c.reg_slice, 0), COND_EQ, reg_value, new_waiter());
      drain_ports("registrations");
    end

    // TRANSFER
    transfer = cycle + 4 + (c.lead > 0 ? c.lead : 0) + (c.other_fill >= 0 && c.other_lead > 0 ? c.other_lead : 0);
    window_start = transfer + 1;
    fork
      if (c.fill >= 0) begin
        to_edge(transfer - c.lead);
        wk_ready[c.slice / 2] = 1'b1;
      end
      if (c.other_fill >= 0) begin
        to_edge(transfer - c.other_lead);
        wk_ready[1 - c.slice / 2] = 1'b1;
      end
      begin
        to_edge(transfer);
        fs_ready = 1'b1;
        if (c.reg_late && c.regs > 0)
          queue_registration(anchor_line(c.reg_slice, 0), COND_EQ, reg_value, new_waiter());
      end
    join
    waited = 0;
    while (match_edge < 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end

    if (transfer_edge != transfer) begin
      fail($sformatf("bench: case %0d, flag store left fs_ at edge %0d, planned %0d", number, transfer_edge, transfer));
    end else if (c.reg_late && c.regs > 0 && registration_edge != transfer) begin
      fail($sformatf("bench: case %0d, last registration taken at edge %0d, planned %0d", number, registration_edge,
                     transfer));
    end else if (match_edge < 0) begin
      fail($sformatf("flag store not matched in %0d cycles after its transfer on fs_ (case %0d: %s)", waited, number,
                     flag_case_name(c)));
    end else begin
      latency = match_edge - transfer;
      held = hold_edge >= 0;
      detail = $sformatf(
          "at the transfer %0d flag stores, %0d stores and %0d registrations ahead; %s; first op credit at %s, sent to the slice at %s, matched at +%0d%s",
          ahead_flags, ahead_stores, ahead_registrations, held_issue_name(transfer), edge_name(first_credit_edge, transfer),
          edge_name(sent_edge, transfer), latency, hold_name(transfer));
      flag_result.cases++;
      if (held) begin
        flag_result.held_cases++;
        if (latency > flag_result.worst_held) begin
          flag_result.worst_held = latency;
          flag_result.worst_held_case = flag_case_name(c);
        end
      end else begin
        if (latency > flag_result.worst) begin
          flag_result.worst = latency;
          flag_result.worst_case = flag_case_name(c);
          flag_result.worst_detail = detail;
          worst_lead_flag = c.lead;
        end
        if (latency > bound_flag)
          fail($sformatf("flag store matched %0d cycles after its transfer on fs_, over the bound of %0d (case %0d: %s; %s)",
                         latency, bound_flag, number, flag_case_name(c), detail));
        if (derivation_flag(c) && held_issue_edge == transfer + 1) begin
          flag_result.derivation_cases++;
          if (latency > flag_result.derivation_worst) begin
            flag_result.derivation_worst = latency;
            flag_result.derivation_detail = detail;
          end
          if (ahead_flags != 7 || ahead_stores != 2 || ahead_registrations != 2)
            fail($sformatf("bench: case %0d not built as planned (%s)", number, detail));
        end
      end
      if (verbose)
        $display("flag case %0d: %s: %s", number, flag_case_name(c), detail);
    end
    cleanup(c.reg_slice, c.regs, reg_value);
  endtask

  // PARTIAL STORE CASES
  typedef struct {
    int slice;
    int fill;
    int lead;
    int arrivals;       // final arrivals ahead on sn_, all for the store's slice
    int regs;           // registrations for the slice taken before the store
    bit reg_late;       // the last one taken with the store
    bit head_store;     // a full store for the slice ahead of it on sn_
  } partial_case_t;

  function automatic string partial_case_name(input partial_case_t c);
    string name;
    name = $sformatf("slice %0d, %s, lead %0d, %0d arrivals ahead, %0d registrations", c.slice, backlog_name(c.fill),
                     c.lead, c.arrivals, c.regs);
    if (c.reg_late && c.regs > 0)
      name = {name, ", the last with the store"};
    if (c.head_store)
      name = {name, ", a full store ahead"};
    return name;
  endfunction

  task automatic partial_case(input partial_case_t c);
    int          number;
    int          latency;
    int          transfer;
    int          waited;
    bit          built;
    bit          held;
    logic [63:0] reg_value;
    logic [63:0] data;
    logic [31:0] word;
    string       detail;

    settle(30);
    number = ++case_count;
    fs_ready = 1'b1;
    reg_value = {16'hE000, 16'(number), 32'h0};
    held_waiter = 16'hFFFF;
    csr_access(1'b1, 12'h010 + 12'(4 * c.slice), 32'h0000_0080, word);

    if (c.fill >= 0) begin
      backlog(c.slice, c.fill, number, built);
      if (!built) begin
        cleanup(c.slice, 0, reg_value);
        return;
      end
    end

    // ARRIVALS AND REGISTRATIONS AHEAD
    for (int i = 0; i < c.arrivals; i++)
      queue_arrival(flag_table[c.slice][i], {16'hF1A6, 16'(number), 16'(i)});
    drain_ports("arrivals");
    repeat (12) @(negedge clk);
    if (c.head_store) begin
      queue_store(store_line(c.slice, 0), {16'h5707, 16'(number), 32'd0}, 8'hFF);
      drain_ports("store");
    end
    for (int i = 0; i < c.regs - int'(c.reg_late); i++)
      queue_registration(anchor_line(c.slice, 0), COND_EQ, reg_value, new_waiter());
    drain_ports("registrations");

    // TRANSFER
    data = {16'h9A27, 16'(number), 32'h1234_5678};
    start_measure(c.slice, partial_line(c.slice), data);
    partial_mode = 1'b1;
    transfer = cycle + 4 + (c.lead > 0 ? c.lead : 0);
    window_start = transfer + 1;
    fork
      if (c.fill >= 0) begin
        to_edge(transfer - c.lead);
        wk_ready[c.slice / 2] = 1'b1;
      end
      begin
        to_edge(transfer);
        queue_store(partial_line(c.slice), data, 8'h0F);
        if (c.reg_late && c.regs > 0)
          queue_registration(anchor_line(c.slice, 0), COND_EQ, reg_value, new_waiter());
      end
    join
    waited = 0;
    while (sticky_edge < 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end

    if (transfer_edge != transfer) begin
      fail($sformatf("bench: case %0d, partial store taken at edge %0d, planned %0d", number, transfer_edge, transfer));
    end else if (c.reg_late && c.regs > 0 && registration_edge != transfer) begin
      fail($sformatf("bench: case %0d, last registration taken at edge %0d, planned %0d", number, registration_edge,
                     transfer));
    end else if (sticky_at_transfer) begin
      fail($sformatf("bench: case %0d, SLICE_STICKY[%0d] bit 7 already set at the transfer", number, c.slice));
    end else if (sticky_edge < 0) begin
      fail($sformatf("SLICE_STICKY[%0d] bit 7 not set in %0d cycles after the partial store's transfer on sn_ (case %0d: %s)",
                     c.slice, waited, number, partial_case_name(c)));
    end else begin
      latency = sticky_edge - transfer;
      held = hold_edge >= 0;
      detail = $sformatf(
          "at the transfer %0d flag stores or arrivals and %0d registrations ahead; %s; first op credit at %s, sent to the slice at %s, issued by the ingress at %s, bit 7 set at +%0d%s",
          ahead_flags, ahead_registrations, held_issue_name(transfer), edge_name(first_credit_edge, transfer),
          edge_name(sent_edge, transfer), edge_name(match_edge, transfer), latency, hold_name(transfer));
      partial_result.cases++;
      if (held) begin
        partial_result.held_cases++;
        if (latency > partial_result.worst_held) begin
          partial_result.worst_held = latency;
          partial_result.worst_held_case = partial_case_name(c);
        end
      end else begin
        if (latency > partial_result.worst) begin
          partial_result.worst = latency;
          partial_result.worst_case = partial_case_name(c);
          partial_result.worst_detail = detail;
          worst_lead_partial = c.lead;
        end
        if (latency > bound_partial)
          fail($sformatf("SLICE_STICKY[%0d] bit 7 set %0d cycles after the partial store's transfer on sn_, over the bound of %0d (case %0d: %s; %s)",
                         c.slice, latency, bound_partial, number, partial_case_name(c), detail));
        if (c.fill == 15 && c.arrivals == 13 && c.regs == 0 && !c.head_store && held_issue_edge == transfer + 1) begin
          partial_result.derivation_cases++;
          if (latency > partial_result.derivation_worst) begin
            partial_result.derivation_worst = latency;
            partial_result.derivation_detail = detail;
          end
          if (ahead_flags != 13 || ahead_registrations != 0)
            fail($sformatf("bench: case %0d not built as planned (%s)", number, detail));
        end
      end
      if (verbose)
        $display("partial case %0d: %s: %s", number, partial_case_name(c), detail);
    end
    partial_mode = 1'b0;
    cleanup(c.slice, c.regs, reg_value);
  endtask

  // SWEEPS
  task automatic flag_sweeps();
    flag_case_t c;
    flag_case_t base;
    int         best;
    base = '{0, 15, 0, 7, 0, 2, 0, 2, 0, 1'b0, 1'b0, -1, 0};

    // Release phases of the case of the bound's derivation.
    for (int lead = -4; lead <= 30; lead++) begin
      c = base;
      c.lead = lead;
      flag_case(c);
    end
    best = worst_lead_flag;
    if (flag_result.derivation_cases == 0)
      fail("the flag store case of the bound's derivation (held registration issued in the cycle after the transfer) was never built");
    if (short_run)
      return;

    // The same in the other slices.
    for (int s = 1; s < 4; s++)
      for (int lead = best - 1; lead <= best + 1; lead++) begin
        c = base;
        c.slice = s;
        c.flag_slice = s;
        c.store_slice = s;
        c.reg_slice = s;
        c.lead = lead;
        flag_case(c);
      end

    // Flag stores, stores and registrations ahead.
    for (int flags = 0; flags <= 7; flags++)
      for (int stores = 0; stores <= 2; stores++)
        for (int regs = 0; regs <= 2; regs++)
          for (int late = 0; late <= int'(regs > 0); late++)
            for (int first = 0; first <= int'(regs > 0 && stores > 0); first++)
              for (int shift = 0; shift <= 3; shift += 3) begin
                c = base;
                c.flags = flags;
                c.stores = stores;
                c.regs = regs;
                c.reg_late = late[0];
                c.regs_first = first[0];
                c.lead = best + shift;
                flag_case(c);
              end

    // Fewer ops behind the held registration, so that credits return at other phases.
    for (int fill = 0; fill < 15; fill += 2)
      for (int lead = best - 3; lead <= best + 12; lead++) begin
        c = base;
        c.fill = fill;
        c.lead = lead;
        flag_case(c);
      end

    // Ops ahead in slices 1 and 2, which have all their credits.
    for (int p = 1; p <= 3; p++)
      for (int lead = best - 1; lead <= best + 4; lead++) begin
        c = base;
        c.lead = lead;
        if (p != 2)
          c.flag_slice = 1;
        if (p != 1) begin
          c.store_slice = 2;
          c.reg_slice = 2;
        end
        flag_case(c);
      end

    // Ops ahead in slice 2, which has a backlog of its own released at other phases.
    for (int p = 1; p <= 3; p++)
      for (int other = best - 2; other <= best + 6; other++) begin
        c = base;
        c.lead = best;
        c.other_fill = 15;
        c.other_lead = other;
        if (p != 2)
          c.flag_slice = 2;
        if (p != 1) begin
          c.store_slice = 2;
          c.reg_slice = 2;
        end
        flag_case(c);
      end

    // No backlog.
    for (int flags = 0; flags <= 7; flags += 7) begin
      c = base;
      c.fill = -1;
      c.flags = flags;
      flag_case(c);
    end

    // Random cases around the case of the bound's derivation.
    for (int i = 0; i < 150; i++) begin
      int other;
      c = base;
      c.slice = $urandom_range(3);
      other = (c.slice + 2) % 4;
      c.fill = $urandom_range(5) == 0 ? -1 : $urandom_range(15);
      c.lead = best - 4 + $urandom_range(16);
      c.flags = $urandom_range(7);
      c.flag_slice = $urandom_range(3) == 0 ? $urandom_range(3) : c.slice;
      c.stores = $urandom_range(2);
      c.store_slice = $urandom_range(3) == 0 ? $urandom_range(3) : c.slice;
      c.regs = $urandom_range(2);
      c.reg_slice = $urandom_range(3) == 0 ? $urandom_range(3) : c.slice;
      c.reg_late = $urandom_range(1) == 1;
      c.regs_first = $urandom_range(1) == 1;
      if (c.flag_slice == other || c.store_slice == other || c.reg_slice == other) begin
        c.other_fill = $urandom_range(15);
        c.other_lead = best - 4 + $urandom_range(16);
      end
      flag_case(c);
    end
  endtask

  task automatic partial_sweeps();
    partial_case_t c;
    partial_case_t base;
    int            best;
    base = '{0, 15, 0, 13, 0, 1'b0, 1'b0};

    // Release phases of the case of the bound's derivation, without and with registrations ahead.
    for (int regs = 0; regs <= 2; regs += 2)
      for (int lead = -4; lead <= 30; lead++) begin
        c = base;
        c.regs = regs;
        c.lead = lead;
        partial_case(c);
      end
    best = worst_lead_partial;
    if (partial_result.derivation_cases == 0)
      fail("the partial store case of the bound's derivation (held registration issued in the cycle after the transfer) was never built");
    if (short_run)
      return;

    for (int s = 1; s < 4; s++) begin
      c = base;
      c.slice = s;
      c.lead = best;
      partial_case(c);
    end

    // Arrivals and registrations ahead.
    for (int arrivals = 0; arrivals <= 13; arrivals++)
      for (int regs = 0; regs <= 2; regs++)
        for (int late = 0; late <= int'(regs > 0); late++)
          for (int shift = 0; shift <= 3; shift += 3) begin
            c = base;
            c.arrivals = arrivals;
            c.regs = regs;
            c.reg_late = late[0];
            c.lead = best + shift;
            partial_case(c);
          end

    // A full store at the head of sn_ in place of the last arrival.
    for (int regs = 0; regs <= 2; regs++)
      for (int lead = best - 1; lead <= best + 2; lead++) begin
        c = base;
        c.arrivals = 12;
        c.head_store = 1'b1;
        c.regs = regs;
        c.lead = lead;
        partial_case(c);
      end

    for (int fill = 0; fill < 15; fill += 2)
      for (int lead = best - 3; lead <= best + 12; lead++) begin
        c = base;
        c.fill = fill;
        c.regs = 2;
        c.lead = lead;
        partial_case(c);
      end

    c = base;
    c.fill = -1;
    partial_case(c);

    for (int i = 0; i < 100; i++) begin
      c = base;
      c.slice = $urandom_range(3);
      c.fill = $urandom_range(5) == 0 ? -1 : $urandom_range(15);
      c.lead = best - 4 + $urandom_range(16);
      c.arrivals = $urandom_range(13);
      c.regs = $urandom_range(2);
      c.reg_late = $urandom_range(1) == 1;
      c.head_store = c.arrivals < 13 && $urandom_range(3) == 0;
      partial_case(c);
    end
  endtask

  // WATCHDOG
  initial begin
    repeat (3000000) @(posedge clk);
    $display("FAIL top_flag_bound_tb: no end after 3000000 cycles");
    $fatal(1, "top_flag_bound_tb: watchdog");
  end

  initial begin
    logic [31:0] word;
    void'($value$plusargs("bound_a=%d", bound_flag));
    void'($value$plusargs("bound_b=%d", bound_partial));
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    short_run = $test$plusargs("short");
    void'($urandom(seed));
    if (part != "flag" && part != "partial" && part != "both") begin
      $display("FAIL top_flag_bound_tb: +part=%s, expected flag, partial or both", part);
      $fatal(1, "top_flag_bound_tb: part");
    end

    repeat (4) @(negedge csr_clk);
    rst_n = 1'b1;
    wait (sn_ready === 1'b1 && wr_ready === 1'b1);
    repeat (100) @(negedge clk);
    build_flag_table();

    // ANCHORS
    for (int s = 0; s < 4; s++)
      for (int way = 0; way < 4; way++)
        queue_registration(anchor_line(s, way), COND_EQ, ANCHOR_VALUE, new_waiter());
    drain_ports("anchors");
    settle(40);

    if (part != "partial") begin
      flag_sweeps();
      $display("flag store: %0d cases with no op held, largest latency %0d cycles from the transfer on fs_ to the match, bound %0d",
               flag_result.cases - flag_result.held_cases, flag_result.worst, bound_flag);
      $display("  worst case: %s", flag_result.worst_case);
      $display("  %s", flag_result.worst_detail);
      $display("  case of the bound's derivation (%0d builds): %0d cycles, %s", flag_result.derivation_cases,
               flag_result.derivation_worst, flag_result.derivation_detail);
      $display("  %0d cases held an op after the transfer and are outside the bound, largest latency %0d (%s)",
               flag_result.held_cases, flag_result.worst_held, flag_result.worst_held_case);
    end

    if (part != "flag") begin
      csr_access(1'b0, 12'h000, 32'd0, word);
      if (word != 32'h4657_0042)
        fail($sformatf("partial store bound needs revision B, ID reads %h", word));
      else
        partial_sweeps();
      $display("partial store: %0d cases with no op held, largest latency %0d cycles from the transfer on sn_ to SLICE_STICKY bit 7, bound %0d",
               partial_result.cases - partial_result.held_cases, partial_result.worst, bound_partial);
      $display("  worst case: %s", partial_result.worst_case);
      $display("  %s", partial_result.worst_detail);
      $display("  case of the bound's derivation (%0d builds): %0d cycles, %s", partial_result.derivation_cases,
               partial_result.derivation_worst, partial_result.derivation_detail);
      $display("  %0d cases held an op after the transfer and are outside the bound, largest latency %0d (%s)",
               partial_result.held_cases, partial_result.worst_held, partial_result.worst_held_case);
    end

    $display("%0d cases in %0d cycles", case_count, cycle);
    if (errors == 0)
      $display("PASS top_flag_bound_tb");
    else
      $display("FAIL top_flag_bound_tb: %0d errors", errors);
    $finish;
  end

endmodule
