module top_flag_wait_tb;

  import fwe_pkg::*;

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
  logic        wk_valid [2];
  logic [15:0] wk_waiter [2];
  logic [1:0]  wk_reason [2];
  logic [7:0]  wk_seq [2];
  logic        csr_req;
  logic        csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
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
    .sn_mask    (8'hFF),
    .sn_opcode  (OPCODE_ARRIVE),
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
    .wk0_ready  (1'b1),
    .wk0_waiter (wk_waiter[0]),
    .wk0_reason (wk_reason[0]),
    .wk0_seq    (wk_seq[0]),
    .wk1_valid  (wk_valid[1]),
    .wk1_ready  (1'b1),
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

  int errors = 0;

  task automatic fail(input string what);
    if (errors < 40)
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
      fail($sformatf("edge %0d already passed at edge %0d", target, cycle));
    while (cycle < target)
      @(negedge clk);
  endtask

  function automatic int slice_of(input logic [45:0] addr);
    logic [8:0] line;
    line = line_hash(addr);
    return int'(line[8:7]);
  endfunction

  // Tag 0 keeps the hash plain: addr[14:13] is the slice and addr[12:6] the set.
  function automatic logic [45:0] flag_at(input int slice, input int set, input int word);
    return {31'd0, 2'(slice), 7'(set), 3'(word), 3'b000};
  endfunction

  // RECORDS
  typedef struct {
    logic [45:0] addr;
    logic [63:0] value;
    logic [1:0]  cond;
    logic [15:0] waiter;
    int          slice;
    int          accepted;
    int          issued;
  } registration_t;

  typedef struct {
    logic [45:0] addr;
    logic [63:0] data;
    int          slice;
    int          arrived;
    int          sent;
    int          issued;
  } flag_store_t;

  typedef struct {
    int         lane;
    logic [1:0] reason;
    logic [7:0] seq;
    int         at;
  } wake_record_t;

  registration_t registrations [$];
  flag_store_t   flag_stores [$];
  int            unissued [4][$];
  int            waiter_index [int];
  wake_record_t  wakes [int];
  int            fs_next = 0;
  int            sn_taken = -1;
  int            wr_taken = -1;

  // PORT MONITORS
  // Every arrival in this test is final, so the flag stores follow the arrivals' accept order.
  logic        fs_held = 1'b0;
  logic [45:0] fs_held_addr;
  logic [63:0] fs_held_data;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (wr_valid && wr_ready) begin
        registration_t r;
        r.addr = {wr_addr[45:3], 3'b000};
        r.value = wr_value;
        r.cond = wr_cond;
        r.waiter = wr_waiter;
        r.slice = slice_of(wr_addr);
        r.accepted = cycle;
        r.issued = -1;
        waiter_index[int'(wr_waiter)] = registrations.size();
        unissued[r.slice].push_back(registrations.size());
        registrations.push_back(r);
        wr_taken = cycle;
      end

      if (sn_valid && sn_ready) begin
        flag_store_t f;
        if (sn_data[15:0] != 16'd1)
          fail("bench sent an arrival that is not final");
        f.addr = {sn_addr[45:3], 3'b000};
        f.data = {16'h0000, sn_data[63:16]};
        f.slice = slice_of(sn_addr);
        f.arrived = cycle;
        f.sent = -1;
        f.issued = -1;
        flag_stores.push_back(f);
        sn_taken = cycle;
      end

      if (fs_held && (fs_valid !== 1'b1 || fs_addr !== fs_held_addr || fs_data !== fs_held_data))
        fail($sformatf("edge %0d: flag store offer changed before its transfer", cycle));
      if (fs_valid === 1'b1 && fs_mask !== 8'hFF)
        fail($sformatf("edge %0d: fs_mask %h", cycle, fs_mask));
      fs_held = fs_valid === 1'b1 && fs_ready !== 1'b1;
      fs_held_addr = fs_addr;
      fs_held_data = fs_data;

      if (fs_valid === 1'b1 && fs_ready === 1'b1) begin
        if (fs_next >= flag_stores.size()) begin
          fail($sformatf("edge %0d: flag store %h to %h with no final arrival for it", cycle, fs_data, fs_addr));
        end else begin
          if (fs_addr !== flag_stores[fs_next].addr || fs_data !== flag_stores[fs_next].data)
            fail($sformatf("edge %0d: flag store %h to %h, expected %h to %h", cycle, fs_data, fs_addr,
                           flag_stores[fs_next].data, flag_stores[fs_next].addr));
          flag_stores[fs_next].sent = cycle;
          fs_next++;
        end
      end
    end
  end

  // SLICE OP MONITOR
  // Registrations reach a slice in accept order. Every op of kind STORE here is a flag store, found
  // by its address fields and data, since no STORE is sent on sn_.
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int s = 0; s < 4; s++) begin
        if (dut.op_valid[s] === 1'b1) begin
          if (dut.op[s].kind == OP_WAIT) begin
            if (unissued[s].size() == 0) begin
              fail($sformatf("edge %0d: slice %0d got a registration that was never accepted", cycle, s));
            end else begin
              int i;
              logic [8:0] line;
              i = unissued[s].pop_front();
              line = line_hash(registrations[i].addr);
              if (dut.op[s].waiter !== registrations[i].waiter || dut.op[s].data !== registrations[i].value
                  || dut.op[s].cond !== registrations[i].cond || dut.op[s].set !== line[6:0]
                  || dut.op[s].tag !== registrations[i].addr[45:15] || dut.op[s].offset !== registrations[i].addr[5:3])
                fail($sformatf("edge %0d: slice %0d got waiter %0d out of accept order, expected %0d", cycle, s,
                               dut.op[s].waiter, registrations[i].waiter));
              registrations[i].issued = cycle;
            end
          end else if (dut.op[s].kind == OP_STORE) begin
            int found;
            found = -1;
            for (int i = 0; i < flag_stores.size() && found < 0; i++) begin
              logic [8:0] line;
              line = line_hash(flag_stores[i].addr);
              if (flag_stores[i].issued < 0 && flag_stores[i].slice == s && dut.op[s].data === flag_stores[i].data
                  && dut.op[s].set === line[6:0] && dut.op[s].tag === flag_stores[i].addr[45:15]
                  && dut.op[s].offset === flag_stores[i].addr[5:3])
                found = i;
            end
            if (found < 0)
              fail($sformatf("edge %0d: slice %0d got a store %h that matches no flag store", cycle, s,
                             dut.op[s].data));
            else
              flag_stores[found].issued = cycle;
          end else begin
            fail($sformatf("edge %0d: slice %0d got op kind %0d", cycle, s, dut.op[s].kind));
          end
        end
      end
    end
  end

  // WAKE MONITOR
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (wk_valid[lane] === 1'b1) begin
          int w;
          w = int'(wk_waiter[lane]);
          if (!waiter_index.exists(w))
            fail($sformatf("edge %0d: wake of waiter %0d, never registered", cycle, w));
          else if (wakes.exists(w))
            fail($sformatf("edge %0d: second wake of waiter %0d", cycle, w));
          else if (registrations[waiter_index[w]].slice / 2 != lane)
            fail($sformatf("edge %0d: waiter %0d woken on lane %0d", cycle, w, lane));
          if (wk_reason[lane] !== REASON_WOKEN)
            fail($sformatf("edge %0d: waiter %0d refused, reason %0d", cycle, w, wk_reason[lane]));
          wakes[w] = '{lane, wk_reason[lane], wk_seq[lane], cycle};
        end
      end
    end
  end

  // ORDER CHECK
  // A flag store reaches its slice after every registration for that slice accepted at or before
  // the edge of its transfer on fs_.
  task automatic check_order();
    int misses;
    misses = 0;
    foreach (flag_stores[f]) begin
      if (flag_stores[f].sent < 0) begin
        fail($sformatf("flag store %h to %h never left fs_", flag_stores[f].data, flag_stores[f].addr));
        continue;
      end
      if (flag_stores[f].issued < 0) begin
        fail($sformatf("flag store %h to %h never reached slice %0d", flag_stores[f].data, flag_stores[f].addr,
                       flag_stores[f].slice));
        continue;
      end
      foreach (registrations[r]) begin
        if (registrations[r].slice == flag_stores[f].slice && registrations[r].accepted <= flag_stores[f].sent
            && (registrations[r].issued < 0 || registrations[r].issued >= flag_stores[f].issued)) begin
          if (misses < 10)
            fail({$sformatf("waiter %0d accepted at edge %0d, sent to slice %0d at edge %0d, ", registrations[r].waiter,
                            registrations[r].accepted, registrations[r].slice, registrations[r].issued),
                  $sformatf("after flag store %h (fs_ edge %0d, sent at edge %0d)", flag_stores[f].data,
                            flag_stores[f].sent, flag_stores[f].issued)});
          else
            errors++;
          misses++;
        end
      end
    end
    $display("order: %0d flag stores, %0d registrations, %0d out of order", flag_stores.size(), registrations.size(),
             misses);
  endtask

  // PORT DRIVERS
  int next_waiter = 1;

  task automatic arrive(input logic [45:0] flag, input logic [47:0] generation, output int taken);
    int waited;
    sn_valid = 1'b1;
    sn_addr = flag;
    sn_data = {generation, 16'd1};
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (sn_taken != cycle - 1 && waited < 2000);
    sn_valid = 1'b0;
    taken = (waited < 2000) ? cycle - 1 : -1;
    if (taken < 0)
      fail($sformatf("arrival at %h not taken", flag));
  endtask

  task automatic register(input logic [45:0] flag, input logic [1:0] cond, input logic [63:0] value,
                          output int waiter, output int taken);
    int waited;
    waiter = next_waiter++;
    wr_valid = 1'b1;
    wr_addr = flag;
    wr_cond = cond;
    wr_value = value;
    wr_waiter = 16'(waiter);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (wr_taken != cycle - 1 && waited < 2000);
    wr_valid = 1'b0;
    taken = (waited < 2000) ? cycle - 1 : -1;
    if (taken < 0)
      fail($sformatf("registration of waiter %0d not taken", waiter));
  endtask

  task automatic settle(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(negedge clk);
      if (fs_valid === 1'b1 || wk_valid[0] === 1'b1 || wk_valid[1] === 1'b1 || (|dut.op_valid))
        quiet = 0;
      else
        quiet++;
    end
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
      fail($sformatf("register access 0x%03h not acknowledged", addr));
    rdata = csr_rdata;
  endtask

  task automatic completions(input logic [45:0] flag, output logic [13:0] count);
    logic [31:0] word;
    csr_access(1'b1, 12'h040, {23'd0, barrier_index(flag)}, word);
    csr_access(1'b0, 12'h044, 32'd0, word);
    count = word[13:0];
  endtask

  // LATE REGISTRATION
  // The final arrival leaves a flag store waiting on fs_. A registration for its flag is taken
  // later, before or with the flag store's transfer, and must be woken by it.
  int late_cases = 0;

  task automatic late_case(input logic [45:0] flag, input int register_at, input int release_at);
    int base;
    int arrived;
    int waiter;
    int registered;
    int waited;
    int sent;

    settle(20);
    fs_ready = 1'b0;
    base = cycle + 2;
    to_edge(base);
    fork
      arrive(flag, 48'h500, arrived);
      begin
        to_edge(base + register_at);
        register(flag, COND_EQ, 64'h500, waiter, registered);
      end
      begin
        to_edge(base + release_at);
        fs_ready = 1'b1;
      end
    join
    to_edge(base + release_at + 1);
    sent = flag_stores[flag_stores.size() - 1].sent;
    if (arrived != base || registered != base + register_at || sent != base + release_at)
      fail($sformatf("case %0d: arrival, registration and flag store at edges %0d, %0d, %0d, planned %0d, %0d, %0d",
                     late_cases, arrived - base, registered - base, sent - base, 0, register_at, release_at));
    waited = 0;
    while (!wakes.exists(waiter) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!wakes.exists(waiter))
      fail({$sformatf("case %0d: flag %h slice %0d, waiter %0d registered %0d cycles after the arrival, ", late_cases,
                      flag, slice_of(flag), waiter, register_at),
            $sformatf("flag store left fs_ %0d cycles after it, no wake in %0d cycles", release_at, waited)});
    else if (wakes[waiter].at <= sent || wakes[waiter].at > sent + 40)
      fail($sformatf("case %0d: waiter %0d woken %0d cycles after the flag store left fs_", late_cases, waiter,
                     wakes[waiter].at - sent));
    else if (wakes[waiter].seq != 8'd1)
      fail($sformatf("case %0d: waiter %0d woken with sequence %0d", late_cases, waiter, wakes[waiter].seq));
    else
      $display("case %0d: flag %h slice %0d, registration at %0d, flag store at %0d, woken at %0d", late_cases, flag,
               slice_of(flag), register_at, release_at, wakes[waiter].at - base);
    late_cases++;
  endtask

  // MIXED TRAFFIC
  // Arrivals and GE registrations on a few flags while fs_ready toggles. Generations rise with
  // time, so a GE condition that holds for one store holds for every later store to the flag.
  localparam int MIXED_FLAGS = 8;
  logic [45:0] mixed_flag [MIXED_FLAGS];
  int          mixed_first_waiter;

  task automatic mixed(input int cycles);
    logic [47:0] generation;
    logic [47:0] last_generation [MIXED_FLAGS];
    int          taken;
    int          waiter;

    // Flags 1 and 5 are two words of one line.
    for (int f = 0; f < MIXED_FLAGS; f++) begin
      mixed_flag[f] = flag_at(f % 4, 80 + f / 4, 2 * (f / 4) * (f % 4));
      last_generation[f] = 48'h1_0000;
    end
    mixed_flag[5] = flag_at(1, 80, 1);
    mixed_first_waiter = next_waiter;
    generation = 48'h1_0001;
    fs_ready = 1'b1;

    @(negedge clk);
    for (int c = 0; c < cycles; c++) begin
      if (sn_valid && sn_taken == cycle - 1)
        sn_valid = 1'b0;
      if (wr_valid && wr_taken == cycle - 1)
        wr_valid = 1'b0;
      if (!sn_valid && $urandom_range(99) < 35) begin
        int f;
        f = $urandom_range(MIXED_FLAGS - 1);
        sn_valid = 1'b1;
        sn_addr = mixed_flag[f];
        sn_data = {generation, 16'd1};
        last_generation[f] = generation;
        generation += 48'd1;
      end
      if (!wr_valid && $urandom_range(99) < 30) begin
        int f;
        int pick;
        f = $urandom_range(MIXED_FLAGS - 1);
        pick = $urandom_range(3);
        wr_valid = 1'b1;
        wr_addr = mixed_flag[f];
        wr_cond = COND_GE;
        wr_value = {16'd0, (pick == 0) ? last_generation[f] - 48'd3 : (pick == 1) ? last_generation[f]
                           : last_generation[f] + 48'd1};
        wr_waiter = 16'(next_waiter++);
      end
      if ($urandom_range(99) < 4)
        fs_ready = ~fs_ready;
      @(negedge clk);
    end
    while (sn_valid || wr_valid) begin
      if (sn_valid && sn_taken == cycle - 1)
        sn_valid = 1'b0;
      if (wr_valid && wr_taken == cycle - 1)
        wr_valid = 1'b0;
      fs_ready = 1'b1;
      @(negedge clk);
    end

    // Last store of one flag per slice, with registrations for it taken while it waits on fs_.
    // No later store can wake them. The queue behind fs_ drains first, as only four flag stores
    // are sure to queue there.
    fs_ready = 1'b1;
    settle(20);
    fs_ready = 1'b0;
    for (int f = 0; f < 4; f++) begin
      arrive(mixed_flag[f], generation, taken);
      last_generation[f] = generation;
      generation += 48'd1;
    end
    for (int f = 0; f < 4; f++)
      register(mixed_flag[f], COND_GE, {16'd0, last_generation[f]}, waiter, taken);
    repeat ($urandom_range(40)) @(negedge clk);
    fs_ready = 1'b1;
    settle(200);
  endtask

  // A registration must be woken when a store to its flag whose data meets the condition left fs_
  // at or after the registration's edge. It may be woken only if some store to its flag meets it.
  task automatic check_mixed();
    int must;
    int woken;
    must = 0;
    woken = 0;
    foreach (registrations[r]) begin
      bit needed;
      bit allowed;
      if (int'(registrations[r].waiter) < mixed_first_waiter)
        continue;
      needed = 1'b0;
      allowed = 1'b0;
      foreach (flag_stores[f]) begin
        if (flag_stores[f].addr == registrations[r].addr && flag_stores[f].data >= registrations[r].value) begin
          allowed = 1'b1;
          if (flag_stores[f].sent >= registrations[r].accepted)
            needed = 1'b1;
        end
      end
      must += int'(needed);
      woken += int'(wakes.exists(int'(registrations[r].waiter)));
      if (needed && !wakes.exists(int'(registrations[r].waiter)))
        fail($sformatf("mixed: waiter %0d (GE %h at %h, accepted at edge %0d) not woken", registrations[r].waiter,
                       registrations[r].value, registrations[r].addr, registrations[r].accepted));
      if (!allowed && wakes.exists(int'(registrations[r].waiter)))
        fail($sformatf("mixed: waiter %0d (GE %h at %h) woken with no store meeting it", registrations[r].waiter,
                       registrations[r].value, registrations[r].addr));
    end
    $display("mixed: %0d registrations, %0d must be woken, %0d woken", next_waiter - mixed_first_waiter, must, woken);
  endtask

  // WATCHDOG
  initial begin
    repeat (200000) @(posedge clk);
    $error("top_flag_wait_tb: no end after 200000 cycles");
    $finish;
  end

  int          taken;
  int          first;
  int          last;
  int          stalls;
  logic [45:0] queued_flag [8];
  logic [13:0] count_before [8];
  logic [13:0] count_after;
  int          completed;

  initial begin
    rst_n = 1'b0;
    sn_valid = 1'b0;
    sn_addr = '0;
    sn_data = '0;
    wr_valid = 1'b0;
    wr_addr = '0;
    wr_value = '0;
    wr_cond = '0;
    wr_waiter = '0;
    fs_ready = 1'b1;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    repeat (4) @(negedge csr_clk);
    rst_n = 1'b1;
    wait (sn_ready === 1'b1 && wr_ready === 1'b1);
    repeat (200) @(negedge clk);

    // LATE REGISTRATIONS
    late_case(flag_at(0, 3, 0), 60, 360);
    late_case(flag_at(1, 9, 2), 60, 360);
    late_case(flag_at(2, 17, 5), 60, 360);
    late_case(flag_at(3, 33, 7), 60, 360);
    late_case(flag_at(2, 41, 1), 20, 360);
    late_case(flag_at(1, 44, 4), 300, 360);
    late_case(flag_at(0, 50, 3), 359, 360);
    late_case(flag_at(3, 52, 6), 360, 360);
    late_case(flag_at(0, 55, 0), 5, 40);
    late_case(flag_at(3, 57, 2), 150, 151);

    // ONE FLAG STORE PER CYCLE
    // 100 final arrivals at one counter, offered back to back with fs_ready high.
    settle(20);
    fs_ready = 1'b1;
    first = -1;
    for (int i = 0; i < 100; i++) begin
      arrive(flag_at(1, 70, 3), 48'h2000 + 48'(i), taken);
      if (i == 0)
        first = taken;
      last = taken;
    end
    stalls = last - first - 99;
    settle(20);
    begin
      int sent_first;
      int sent_last;
      sent_first = flag_stores[flag_stores.size() - 100].sent;
      sent_last = flag_stores[flag_stores.size() - 1].sent;
      $display("rate: 100 arrivals taken in %0d cycles (%0d stalls), flag stores left fs_ in %0d cycles",
               last - first + 1, stalls, sent_last - sent_first + 1);
      if (stalls > 4)
        fail($sformatf("rate: %0d stall cycles on sn_ for 100 arrivals at one counter, at most 4 allowed", stalls));
      if (sent_first < 0 || sent_last < 0 || sent_last - sent_first + 1 > 110)
        fail($sformatf("rate: 100 flag stores took %0d cycles on fs_, at most 110 allowed",
                       sent_last - sent_first + 1));
    end

    // FLAG STORE QUEUE
    // Eight final arrivals at eight counters while fs_ready is low. Completions in the entries
    // count the flag stores made and held behind fs_.
    for (int i = 0; i < 8; i++) begin
      queued_flag[i] = flag_at(i % 4, 90 + i, i % 8);
      completions(queued_flag[i], count_before[i]);
      for (int j = 0; j < i; j++)
        if (barrier_index(queued_flag[j]) == barrier_index(queued_flag[i]))
          fail($sformatf("bench: queue flags %0d and %0d share a counter", j, i));
    end
    settle(20);
    fs_ready = 1'b0;
    fork
      for (int i = 0; i < 8; i++)
        arrive(queued_flag[i], 48'h3000 + 48'(i), taken);
    join_none
    repeat (200) @(negedge clk);
    completed = 0;
    for (int i = 0; i < 8; i++) begin
      completions(queued_flag[i], count_after);
      completed += int'(count_after != count_before[i]);
    end
    $display("queue: %0d of 8 arrivals completed while fs_ready was low, %0d flag stores waiting", completed,
             flag_stores.size() - fs_next);
    if (completed < 4)
      fail($sformatf("queue: only %0d flag stores made while fs_ready was low, at least 4 expected", completed));
    if (fs_valid !== 1'b1)
      fail("queue: fs_valid low while flag stores wait");
    @(negedge clk);
    fs_ready = 1'b1;
    wait fork;
    settle(40);
    if (fs_next != flag_stores.size())
      fail($sformatf("queue: %0d flag stores lost", flag_stores.size() - fs_next));

    // MIXED TRAFFIC
    mixed(20000);

    check_mixed();
    check_order();
    if (fs_next != flag_stores.size())
      fail($sformatf("%0d final arrivals without a flag store on fs_", flag_stores.size() - fs_next));

    $display("%0d late cases, %0d flag stores, %0d registrations, %0d wakes", late_cases, flag_stores.size(),
             registrations.size(), wakes.num());
    if (errors == 0)
      $display("PASS top_flag_wait_tb");
    else
      $error("top_flag_wait_tb: %0d errors", errors);
    $finish;
  end

endmodule
