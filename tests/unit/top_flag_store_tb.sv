`timescale 1ps/1ps

module top_flag_store_tb;

  // CLOCKS
  real  clk_half = 588.0;
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period * 500.0;
    if (clk_half < 100.0 || clk_half > 50000.0) begin
      $display("BENCH FAIL clk half period of %0.1f ps is out of range", clk_half);
      $fatal(1, "top_flag_store_tb: period_ns");
    end else begin
      forever #(clk_half) clk = ~clk;
    end
  end

  // The register clock starts off the core clock's grid so that their edges rarely meet.
  initial begin
    #1300;
    forever #2500 csr_clk = ~csr_clk;
  end

  // DESIGN
  logic        sn_valid = 1'b0;
  logic        sn_ready;
  logic [45:0] sn_addr = '0;
  logic [63:0] sn_data = '0;
  logic [7:0]  sn_mask = '0;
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
  logic        wk0_valid;
  logic        wk0_ready = 1'b1;
  logic [15:0] wk0_waiter;
  logic [1:0]  wk0_reason;
  logic [7:0]  wk0_seq;
  logic        wk1_valid;
  logic        wk1_ready = 1'b1;
  logic [15:0] wk1_waiter;
  logic [1:0]  wk1_reason;
  logic [7:0]  wk1_seq;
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
    .csr_rst_n  (csr_rst_n),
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

  // CODES
  localparam logic [1:0] OPCODE_STORE = 2'd0;
  localparam logic [1:0] OPCODE_ARRIVE = 2'd1;
  localparam logic [1:0] COND_EQ = 2'd0;
  localparam logic [1:0] COND_NE = 2'd1;
  localparam logic [1:0] COND_GE = 2'd2;
  localparam logic [1:0] COND_ANY = 2'd3;
  localparam logic [1:0] REASON_WOKEN = 2'd0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TOP_STICKY = 12'h00C;
  localparam logic [11:0] REG_SLICE_STICKY = 12'h010;
  localparam logic [11:0] REG_STORE_COUNT = 12'h020;
  localparam logic [11:0] REG_WAIT_COUNT = 12'h024;
  localparam logic [11:0] REG_ARRIVE_COUNT = 12'h028;
  localparam logic [11:0] REG_WAKE_COUNT = 12'h02C;
  localparam logic [11:0] REG_FLAG_COUNT = 12'h030;

  // ADDRESSES
  function automatic logic [8:0] fold9(input logic [30:0] tag);
    return tag[8:0] ^ tag[17:9] ^ tag[26:18] ^ {5'b0, tag[30:27]};
  endfunction

  function automatic logic [45:0] line_address(input int slice, input int set, input int tag, input int word);
    logic [30:0] wide_tag;
    wide_tag = 31'(tag);
    return {wide_tag, {2'(slice), 7'(set)} ^ fold9(wide_tag), 3'(word), 3'b000};
  endfunction

  function automatic int slice_of(input logic [45:0] addr);
    logic [8:0] hash;
    hash = addr[14:6] ^ fold9(addr[45:15]);
    return int'(hash[8:7]);
  endfunction

  function automatic bit holds(input logic [1:0] cond, input logic [63:0] word, input logic [63:0] value);
    case (cond)
      COND_EQ: return word == value;
      COND_NE: return word != value;
      COND_GE: return word >= value;
      default: return 1'b1;
    endcase
  endfunction

  // FAILURES
  int    errors = 0;
  string first_failure = "";
  string case_name = "setup";
  int    case_errors = 0;

  function automatic void fail(input string message);
    if (errors == 0)
      first_failure = {case_name, ": ", message};
    if (errors < 30)
      $display("FAIL %s: %s", case_name, message);
    errors++;
  endfunction

  function automatic bit case_broken();
    return errors != case_errors;
  endfunction

  // HUB STATE
  typedef struct {
    logic [45:0] addr;
    logic [63:0] data;
    logic [1:0]  opcode;
  } notify_t;

  typedef struct {
    logic [45:0] addr;
    logic [1:0]  cond;
    logic [63:0] value;
    logic [15:0] waiter;
  } request_t;

  typedef struct {
    logic [45:0] addr;
    logic [1:0]  cond;
    logic [63:0] value;
    longint      accepted;
    longint      woken;
    logic [7:0]  seq;
  } registration_t;

  // Memory writes, both STOREs taken on sn_ and flag stores taken on fs_.
  typedef struct {
    logic [42:0] word;
    logic [63:0] data;
    longint      at;
    bit          flag;
  } write_t;

  typedef struct {
    logic [45:0] addr;
    logic [63:0] data;
  } flag_store_t;

  notify_t       sn_queue [$];
  request_t      wr_queue [$];
  registration_t registrations [int];
  write_t        writes [$];
  logic [63:0]   memory [logic [42:0]];
  longint        written_at [logic [42:0]];
  flag_store_t   flags_due [$];
  int            next_waiter = 1;

  longint cycle = 0;
  bit     monitor_on = 1'b0;
  longint stores_taken = 0;
  longint arrivals_taken = 0;
  longint wr_taken = 0;
  longint fs_taken = 0;
  longint wakes_taken = 0;
  longint last_sn = -1;
  longint last_wr = -1;
  longint last_fs = -1;
  int     sn_stall_run = 0;
  int     wr_stall_run = 0;
  int     fs_idle_run = 0;

  bit   fs_ready_next = 1'b1;
  bit   lane_ready_next [2] = '{1'b1, 1'b1};

  // OUTPUT SAMPLES
  // Outputs are sampled at the falling edge and used at the next rising edge.
  logic        sn_ready_s = 1'b0;
  logic        wr_ready_s = 1'b0;
  logic        fs_valid_s = 1'b0;
  logic [45:0] fs_addr_s = '0;
  logic [63:0] fs_data_s = '0;
  logic [7:0]  fs_mask_s = '0;
  logic        wk_valid_s [2] = '{1'b0, 1'b0};
  logic [15:0] wk_waiter_s [2] = '{16'd0, 16'd0};
  logic [1:0]  wk_reason_s [2] = '{2'd0, 2'd0};
  logic [7:0]  wk_seq_s [2] = '{8'd0, 8'd0};

  bit          fs_waiting = 1'b0;
  logic [117:0] fs_offer = '0;
  bit          lane_waiting [2] = '{1'b0, 1'b0};
  logic [25:0] lane_offer [2] = '{26'd0, 26'd0};

  // DRIVERS
  always @(negedge clk) begin
    sn_ready_s = sn_ready;
    wr_ready_s = wr_ready;
    fs_valid_s = fs_valid;
    fs_addr_s = fs_addr;
    fs_data_s = fs_data;
    fs_mask_s = fs_mask;
    wk_valid_s[0] = wk0_valid;
    wk_waiter_s[0] = wk0_waiter;
    wk_reason_s[0] = wk0_reason;
    wk_seq_s[0] = wk0_seq;
    wk_valid_s[1] = wk1_valid;
    wk_waiter_s[1] = wk1_waiter;
    wk_reason_s[1] = wk1_reason;
    wk_seq_s[1] = wk1_seq;

    sn_valid = sn_queue.size() != 0;
    if (sn_valid) begin
      sn_addr = sn_queue[0].addr;
      sn_data = sn_queue[0].data;
      sn_mask = 8'hFF;
      sn_opcode = sn_queue[0].opcode;
    end
    wr_valid = wr_queue.size() != 0;
    if (wr_valid) begin
      wr_addr = wr_queue[0].addr;
      wr_cond = wr_queue[0].cond;
      wr_value = wr_queue[0].value;
      wr_waiter = wr_queue[0].waiter;
    end
    fs_ready = fs_ready_next;
    wk0_ready = lane_ready_next[0];
    wk1_ready = lane_ready_next[1];
  end

  // MONITORS
  function automatic void take_notify();
    notify_t op;
    op = sn_queue.pop_front();
    last_sn = cycle;
    if (op.opcode == OPCODE_STORE) begin
      stores_taken++;
      memory[op.addr[45:3]] = op.data;
      written_at[op.addr[45:3]] = cycle;
      writes.push_back('{op.addr[45:3], op.data, cycle, 1'b0});
    end else begin
      // Every arrival of these cases expects one arrival, so each is final.
      arrivals_taken++;
      flags_due.push_back('{{op.addr[45:3], 3'b000}, {16'h0000, op.data[63:16]}});
    end
  endfunction

  function automatic void take_request();
    request_t op;
    op = wr_queue.pop_front();
    wr_taken++;
    last_wr = cycle;
    registrations[int'(op.waiter)].accepted = cycle;
  endfunction

  function automatic void watch_flag_port();
    if (fs_waiting && (fs_valid_s !== 1'b1 || {fs_addr_s, fs_data_s, fs_mask_s} !== fs_offer))
      fail($sformatf("edge %0d: flag store offer dropped or changed before its transfer", cycle));
    if (fs_valid_s === 1'b1 && fs_ready) begin
      flag_store_t due;
      fs_taken++;
      last_fs = cycle;
      if (flags_due.size() == 0) begin
        fail($sformatf("edge %0d: flag store %h to %h with no final arrival left", cycle, fs_data_s, fs_addr_s));
      end else begin
        due = flags_due.pop_front();
        if (fs_addr_s !== due.addr || fs_data_s !== due.data || fs_mask_s !== 8'hFF)
          fail($sformatf("edge %0d: flag store %h to %h mask %h, the next final arrival gives %h to %h", cycle,
                         fs_data_s, fs_addr_s, fs_mask_s, due.data, due.addr));
      end
      memory[fs_addr_s[45:3]] = fs_data_s;
      written_at[fs_addr_s[45:3]] = cycle;
      writes.push_back('{fs_addr_s[45:3], fs_data_s, cycle, 1'b1});
    end
    fs_waiting = fs_valid_s === 1'b1 && !fs_ready;
    fs_offer = {fs_addr_s, fs_data_s, fs_mask_s};
    fs_idle_run = (fs_valid_s === 1'b1 || !fs_ready) ? 0 : fs_idle_run + 1;
  endfunction

  // A wake may come from a store taken with or after the registration, or from any flag store to its word,
  // since a flag store's order against registrations after its final arrival is free.
  function automatic bit wake_allowed(input registration_t r);
    foreach (writes[i])
      if (writes[i].word == r.addr[45:3] && holds(r.cond, writes[i].data, r.value) && (writes[i].flag || writes[i].at >= r.accepted))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void watch_lane(input int lane);
    int waiter;
    bit ready;
    ready = lane == 0 ? wk0_ready : wk1_ready;
    if (lane_waiting[lane] && (wk_valid_s[lane] !== 1'b1 || {wk_waiter_s[lane], wk_reason_s[lane], wk_seq_s[lane]} !== lane_offer[lane]))
      fail($sformatf("edge %0d: wake offer on lane %0d dropped or changed before its transfer", cycle, lane));
    if (wk_valid_s[lane] === 1'b1 && ready) begin
      wakes_taken++;
      waiter = int'(wk_waiter_s[lane]);
      if (!registrations.exists(waiter) || registrations[waiter].accepted < 0)
        fail($sformatf("edge %0d: lane %0d woke waiter %0d, never registered", cycle, lane, waiter));
      else if (registrations[waiter].woken >= 0)
        fail($sformatf("edge %0d: lane %0d woke waiter %0d a second time", cycle, lane, waiter));
      else begin
        registrations[waiter].woken = cycle;
        registrations[waiter].seq = wk_seq_s[lane];
        if (slice_of(registrations[waiter].addr) / 2 != lane)
          fail($sformatf("edge %0d: waiter %0d of slice %0d woken on lane %0d", cycle, waiter,
                         slice_of(registrations[waiter].addr), lane));
        if (wk_reason_s[lane] !== REASON_WOKEN)
          fail($sformatf("edge %0d: waiter %0d refused with reason %0d", cycle, waiter, wk_reason_s[lane]));
        else if (!wake_allowed(registrations[waiter]))
          fail($sformatf("edge %0d: waiter %0d woken with no store meeting its condition", cycle, waiter));
      end
    end
    lane_waiting[lane] = wk_valid_s[lane] === 1'b1 && !ready;
    lane_offer[lane] = {wk_waiter_s[lane], wk_reason_s[lane], wk_seq_s[lane]};
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (monitor_on) begin
      if ($isunknown({sn_ready_s, wr_ready_s, fs_valid_s, wk_valid_s[0], wk_valid_s[1]}))
        fail($sformatf("edge %0d: unknown ready or valid output", cycle));
      if (fs_valid_s === 1'b1 && $isunknown({fs_addr_s, fs_data_s, fs_mask_s}))
        fail($sformatf("edge %0d: unknown payload on fs_", cycle));
      for (int lane = 0; lane < 2; lane++)
        if (wk_valid_s[lane] === 1'b1 && $isunknown({wk_waiter_s[lane], wk_reason_s[lane], wk_seq_s[lane]}))
          fail($sformatf("edge %0d: unknown payload on lane %0d", cycle, lane));
      sn_stall_run = (sn_valid && sn_ready_s !== 1'b1) ? sn_stall_run + 1 : 0;
      wr_stall_run = (wr_valid && wr_ready_s !== 1'b1) ? wr_stall_run + 1 : 0;
      if (sn_valid && sn_ready_s === 1'b1)
        take_notify();
      if (wr_valid && wr_ready_s === 1'b1)
        take_request();
      watch_flag_port();
      watch_lane(0);
      watch_lane(1);
    end
  end

  // OFFERS
  function automatic int wait_on(input logic [45:0] addr, input logic [1:0] cond, input logic [63:0] value);
    int waiter;
    waiter = next_waiter++;
    registrations[waiter] = '{{addr[45:3], 3'b000}, cond, value, -1, -1, 8'd0};
    wr_queue.push_back('{addr, cond, value, 16'(waiter)});
    return waiter;
  endfunction

  function automatic void store(input logic [45:0] addr, input logic [63:0] data);
    sn_queue.push_back('{addr, data, OPCODE_STORE});
  endfunction

  function automatic void arrive(input logic [45:0] addr, input logic [47:0] generation);
    sn_queue.push_back('{addr, {generation, 16'd1}, OPCODE_ARRIVE});
  endfunction

  // WAITS
  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_offers_taken(input int limit, input string what);
    int waited;
    waited = 0;
    while ((sn_queue.size() != 0 || wr_queue.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (sn_queue.size() != 0 || wr_queue.size() != 0)
      fail($sformatf("%s: %0d ops left on sn_ and %0d on wr_ after %0d cycles", what, sn_queue.size(), wr_queue.size(),
                     limit));
  endtask

  task automatic wait_accepted(input int waiter, input int limit, input string what);
    int waited;
    waited = 0;
    while (registrations[waiter].accepted < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (registrations[waiter].accepted < 0)
      fail($sformatf("%s: waiter %0d not taken on wr_ within %0d cycles", what, waiter, limit));
  endtask

  task automatic wait_woken(input int waiter, input int limit, input string what);
    int waited;
    waited = 0;
    while (registrations[waiter].woken < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (registrations[waiter].woken < 0)
      fail($sformatf("%s: waiter %0d not woken within %0d cycles", what, waiter, limit));
  endtask

  task automatic wait_all_woken(input int waiters [$], input int limit, input string what);
    int waited;
    int missing;
    waited = 0;
    do begin
      missing = 0;
      foreach (waiters[i])
        if (registrations[waiters[i]].woken < 0)
          missing++;
      if (missing != 0) begin
        @(negedge clk);
        waited++;
      end
    end while (missing != 0 && waited < limit);
    if (missing != 0)
      fail($sformatf("%s: %0d of %0d waiters not woken within %0d cycles", what, missing, waiters.size(), limit));
  endtask

  function automatic void expect_woken(input int waiter, input logic [7:0] seq, input string what);
    if (registrations[waiter].woken < 0)
      fail($sformatf("%s: waiter %0d (accepted at edge %0d) never woken", what, waiter, registrations[waiter].accepted));
    else if (registrations[waiter].seq !== seq)
      fail($sformatf("%s: waiter %0d woken with sequence %0d, expected %0d", what, waiter, registrations[waiter].seq, seq));
  endfunction

  // Waits until nothing is offered either way for the given cycles.
  task automatic settle(input int quiet_cycles, input int limit, input string what);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < limit) begin
      @(negedge clk);
      waited++;
      if (sn_queue.size() != 0 || wr_queue.size() != 0 || fs_valid === 1'b1 || wk0_valid === 1'b1 || wk1_valid === 1'b1)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < quiet_cycles)
      fail($sformatf("%s: ports still busy after %0d cycles", what, limit));
  endtask

  // REGISTER PORT
  task automatic csr_read(input logic [11:0] addr, output logic [31:0] rdata);
    int waited;
    @(negedge csr_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = addr;
    @(negedge csr_clk);
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(negedge csr_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 16);
    if (csr_ack !== 1'b1) begin
      fail($sformatf("register read at 0x%03h not acknowledged within 16 cycles", addr));
      rdata = 'x;
    end else begin
      rdata = csr_rdata;
    end
  endtask

  task automatic csr_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    csr_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s reads %0d (0x%08h), expected %0d", name, data, data, expected));
  endtask

  // RESET
  // The reset is held for four register clock periods, above the minimum of three.
  task automatic core_reset();
    monitor_on = 1'b0;
    sn_queue.delete();
    wr_queue.delete();
    fs_ready_next = 1'b1;
    lane_ready_next = '{1'b1, 1'b1};
    @(negedge clk);
    rst_n = 1'b0;
    #20000;
    rst_n = 1'b1;
    wait_init();
  endtask

  task automatic wait_init();
    int waited;
    logic [31:0] data;
    waited = 0;
    while (!(sn_ready === 1'b1 && wr_ready === 1'b1) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (sn_ready !== 1'b1 || wr_ready !== 1'b1)
      fail("sn_ready and wr_ready not high within 400 cycles of the reset's release");
    csr_read(REG_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h once sn_ready and wr_ready are high, INIT_DONE clear", data));
    csr_read(REG_ID, data);
    if (data !== 32'h4657_0041 && data !== 32'h4657_0042)
      fail($sformatf("ID reads 0x%08h", data));

    registrations.delete();
    writes.delete();
    memory.delete();
    written_at.delete();
    flags_due.delete();
    stores_taken = 0;
    arrivals_taken = 0;
    wr_taken = 0;
    fs_taken = 0;
    wakes_taken = 0;
    last_sn = -1;
    last_wr = -1;
    last_fs = -1;
    sn_stall_run = 0;
    wr_stall_run = 0;
    fs_idle_run = 0;
    fs_waiting = 1'b0;
    lane_waiting = '{1'b0, 1'b0};
    @(negedge clk);
    monitor_on = 1'b1;
  endtask

  // CASE FRAME
  longint case_start_cycle;
  realtime case_start_time;

  task automatic case_begin(input string name);
    case_name = name;
    case_errors = errors;
    core_reset();
    case_start_cycle = cycle;
    case_start_time = $realtime;
  endtask

  // After the ports have settled, every registration whose condition holds for the value in memory, written
  // with or after its acceptance, must have been woken. No case stores on sn_ to a flag word, so the last write
  // to a word is also the last store matched to it.
  task automatic case_end();
    logic [42:0] word;
    if (!case_broken())
      settle(600, 20000, "end of case");
    if (!case_broken()) begin
      foreach (registrations[w]) begin
        if (registrations[w].accepted < 0) begin
          fail($sformatf("waiter %0d never taken on wr_", w));
        end else if (registrations[w].woken < 0 && memory.exists(registrations[w].addr[45:3])) begin
          word = registrations[w].addr[45:3];
          if (written_at[word] >= registrations[w].accepted && holds(registrations[w].cond, memory[word], registrations[w].value))
            fail($sformatf("waiter %0d (accepted at edge %0d) never woken, although %h was written to %h at edge %0d",
                           w, registrations[w].accepted, memory[word], registrations[w].addr, written_at[word]));
        end
      end
      if (flags_due.size() != 0)
        fail($sformatf("%0d final arrivals never gave a flag store on fs_", flags_due.size()));
    end

    csr_expect(REG_TOP_STICKY, 32'd0, "TOP_STICKY");
    for (int k = 0; k < 4; k++)
      csr_expect(REG_SLICE_STICKY + 12'(4 * k), 32'd0, $sformatf("SLICE_STICKY[%0d]", k));
    csr_expect(REG_STORE_COUNT, 32'(stores_taken), "STORE_COUNT");
    csr_expect(REG_ARRIVE_COUNT, 32'(arrivals_taken), "ARRIVE_COUNT");
    csr_expect(REG_WAIT_COUNT, 32'(wr_taken), "WAIT_COUNT");
    csr_expect(REG_FLAG_COUNT, 32'(fs_taken), "FLAG_COUNT");
    csr_expect(REG_WAKE_COUNT, 32'(wakes_taken), "WAKE_COUNT");

    $display("CASE %s %s: %0d cycles, %0.1f ns, %0d registrations, %0d arrivals, %0d flag stores, %0d wakes", case_name,
             case_broken() ? "FAIL" : "PASS", cycle - case_start_cycle, ($realtime - case_start_time) / 1000.0,
             wr_taken, arrivals_taken, fs_taken, wakes_taken);
  endtask

  // BLOCKED SLICE
  // A walk of 200 waiters stops once the slice's wake credits are spent on a stopped lane, and stores to eight
  // more watched lines back up the walks. With the head's walk and three more waiting, the slice holds the fourth
  // store at the head of its ingress queue and keeps the four behind it, so 11 of its 16 ingress entries are left
  // for later ops, which all wait there.
  localparam int INGRESS_DEPTH = 16;
  localparam int INGRESS_ROOM = INGRESS_DEPTH - (8 - 3);

  task automatic block_slice(input int slice, input int tag);
    logic [45:0] head;
    int lane;
    lane = slice / 2;
    head = line_address(slice, 40, tag, 0);
    for (int i = 0; i < 200; i++)
      void'(wait_on(head, COND_ANY, 64'd0));
    for (int k = 0; k < 8; k++)
      void'(wait_on(line_address(slice, 41 + k, tag + 1 + k, 0), COND_ANY, 64'd0));
    wait_offers_taken(2000, "registrations of the blocked slice");
    step(20);
    lane_ready_next[lane] = 1'b0;
    store(head, 64'd1);
    step(300);
    for (int k = 0; k < 8; k++)
      store(line_address(slice, 41 + k, tag + 1 + k, 0), 64'd1);
    step(60);
    wait_offers_taken(10, "stores of the blocked slice");
    if ((lane == 0 ? wk0_valid : wk1_valid) !== 1'b1)
      fail($sformatf("no wake waits on stopped lane %0d, slice %0d is not blocked", lane, slice));
  endtask

  // FLAG STORES WAIT FOR CREDIT
  // Forty final arrivals for a blocked slice with fs_ready high. The flag stores fill the slice's ingress
  // queue, then the eight entries of the top's flag queue are sent on fs_ and wait for op credits, and the
  // arrivals stall on sn_. A registration for slice 0 then passes them on wr_.
  task automatic case_flag_stores_wait_for_credit();
    logic [45:0] flag;
    logic [45:0] other;
    int last;
    int passing;
    int waited;
    longint stalled_at;
    longint flags_before;
    logic [31:0] data;

    case_begin("flag_stores_wait_for_credit");
    flag = line_address(2, 10, 'h3f00, 2);
    other = line_address(0, 64, 'h3e40, 0);
    last = wait_on(flag, COND_EQ, 64'd139);
    wait_offers_taken(200, "first registration");
    step(20);
    block_slice(2, 'h3e00);
    if (case_broken()) begin
      case_end();
      return;
    end

    // Arrivals until sn_ stalls
    flags_before = fs_taken;
    for (int k = 0; k < 40; k++)
      arrive(flag, 48'(100 + k));
    waited = 0;
    while (sn_queue.size() != 0 && sn_stall_run < 40 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    stalled_at = cycle;
    $display("credit: %0d of 40 arrivals taken, %0d flag stores on fs_, sn_ stalled %0d cycles, fs_ idle %0d cycles",
             arrivals_taken, fs_taken - flags_before, sn_stall_run, fs_idle_run);
    if (sn_queue.size() == 0 || sn_stall_run < 40)
      fail("arrivals never stalled on sn_, the case did not reach its condition");
    else if (fs_idle_run < 40 || fs_taken - flags_before < INGRESS_ROOM + 8 || arrivals_taken <= fs_taken)
      fail($sformatf("sn_ stalled with %0d flag stores on fs_ (%0d fit in the slice), %0d arrivals taken and fs_ idle for %0d cycles, eight flag stores do not wait at the top",
                     fs_taken - flags_before, INGRESS_ROOM, arrivals_taken, fs_idle_run));
    if (case_broken()) begin
      case_end();
      return;
    end
    csr_read(REG_FLAG_COUNT, data);
    if (data !== 32'(fs_taken))
      fail($sformatf("FLAG_COUNT reads %0d with %0d flag stores taken on fs_", data, fs_taken));
    csr_read(REG_ARRIVE_COUNT, data);
    if (data !== 32'(arrivals_taken))
      fail($sformatf("ARRIVE_COUNT reads %0d with %0d arrivals taken on sn_", data, arrivals_taken));

    // Registration for another slice
    passing = wait_on(other, COND_EQ, 64'd1);
    wait_accepted(passing, 200, "registration for slice 0");
    step(40);
    if (last_sn > stalled_at - 40 || last_fs > stalled_at - 40 || sn_valid !== 1'b1)
      fail($sformatf("sn_ or fs_ moved while the registration passed (sn_ at edge %0d, fs_ at edge %0d, stall from edge %0d)",
                     last_sn, last_fs, stalled_at - 40));
    if (case_broken()) begin
      case_end();
      return;
    end

    // Lane 1 resumes and the slice drains
    lane_ready_next[1] = 1'b1;
    waited = 0;
    while ((sn_queue.size() != 0 || flags_due.size() != 0 || registrations[last].woken < 0) && waited < 10000) begin
      @(negedge clk);
      waited++;
    end
    if (sn_queue.size() != 0 || flags_due.size() != 0 || registrations[last].woken < 0)
      fail($sformatf("%0d cycles after lane 1 resumed: %0d of 40 arrivals taken, %0d flag stores on fs_, waiter %0d on the last flag store %s",
                     waited, arrivals_taken, fs_taken - flags_before, last,
                     registrations[last].woken < 0 ? "not woken" : "woken"));
    else
      expect_woken(last, 8'd40, "EQ 139 on the flag, met by the 40th flag store");
    if (case_broken()) begin
      case_end();
      return;
    end

    store(other, 64'd1);
    wait_woken(passing, 1000, "registration that passed the waiting flag stores");
    if (registrations[passing].woken >= 0)
      expect_woken(passing, 8'd1, "registration that passed the waiting flag stores");
    case_end();
  endtask

  // FLAG STORE BEHIND HELD REGISTRATIONS
  // The flag store of a final arrival waits on fs_ while registrations on its flag fill the blocked slice's
  // ingress queue and the top's registration input. It then leaves with registrations still held at the
  // input, and must be matched after them.
  task automatic case_flag_store_behind_held_registrations();
    logic [45:0] flag;
    int early;
    int held [$];
    int due [$];
    int waited;
    longint stalled_at;
    longint transfer;
    longint flags_before;

    case_begin("flag_store_behind_held_registrations");
    flag = line_address(2, 12, 'h3d00, 1);
    early = wait_on(flag, COND_EQ, 64'd9);
    wait_offers_taken(200, "first registration");
    step(20);
    block_slice(2, 'h3a00);
    if (case_broken()) begin
      case_end();
      return;
    end

    // Final arrival with fs_ready low
    fs_ready_next = 1'b0;
    step(4);
    flags_before = fs_taken;
    arrive(flag, 48'd9);
    wait_offers_taken(200, "final arrival");
    waited = 0;
    while (fs_valid !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (fs_valid !== 1'b1)
      fail("no flag store offered on fs_ within 40 cycles of the final arrival");
    step(20);

    // Registrations on the flag until wr_ stalls
    for (int k = 0; k < 32; k++)
      held.push_back(wait_on(flag, COND_EQ, 64'd9));
    waited = 0;
    while (wr_queue.size() != 0 && wr_stall_run < 40 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    stalled_at = cycle;
    if (wr_queue.size() == 0 || wr_stall_run < 40)
      fail("registration port never stalled behind the blocked slice, the case did not reach its condition");
    else if (fs_valid !== 1'b1 || fs_taken != flags_before)
      fail("flag store no longer waits on fs_ when wr_ stalls, the case did not reach its condition");
    if (case_broken()) begin
      case_end();
      return;
    end

    // The flag store leaves while wr_ stalls
    fs_ready_next = 1'b1;
    waited = 0;
    while (fs_taken == flags_before && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    step(10);
    transfer = last_fs;
    if (fs_taken == flags_before)
      fail("flag store not taken on fs_ within 20 cycles of fs_ready");
    else if (last_wr > stalled_at - 40 || wr_valid !== 1'b1)
      fail($sformatf("wr_ took a registration at edge %0d around the flag store's transfer at edge %0d, the case did not reach its condition",
                     last_wr, transfer));
    if (case_broken()) begin
      case_end();
      return;
    end

    // Lane 1 resumes
    step(50);
    lane_ready_next[1] = 1'b1;
    wait_offers_taken(10000, "registrations behind the blocked slice");
    due.push_back(early);
    foreach (held[i])
      if (registrations[held[i]].accepted >= 0 && registrations[held[i]].accepted <= transfer)
        due.push_back(held[i]);
    $display("held: %0d of %0d registrations taken up to the flag store's transfer at edge %0d, wr_ stalled from edge %0d",
             due.size() - 1, held.size(), transfer, stalled_at - 40);
    // The slice has room for 11 and the input holds two more.
    if (due.size() - 1 < INGRESS_ROOM + 2 || due.size() == held.size() + 1)
      fail($sformatf("%0d of %0d registrations taken up to the flag store's transfer, the input did not hold two",
                     due.size() - 1, held.size()));
    wait_all_woken(due, 4000, "registrations taken up to the flag store's transfer");
    if (!case_broken()) begin
      expect_woken(early, 8'd1, "registration before the final arrival");
      for (int i = 1; i < due.size(); i++)
        expect_woken(due[i], 8'd1, "registration taken after the final arrival, up to the flag store's transfer");
    end
    case_end();
  endtask

  // WATCHDOG
  initial begin
    #40_000_000;
    $display("BENCH FAIL watchdog: no end after %0t ps in case %s", $time, case_name);
    $fatal(1, "top_flag_store_tb: watchdog");
  end

  // MAIN
  initial begin
    #20000;
    csr_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_init();

    case_flag_stores_wait_for_credit();
    case_flag_store_behind_held_registrations();

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors, first %s", errors, first_failure);
      $fatal(1, "top_flag_store_tb: %0d errors", errors);
    end
  end

endmodule
