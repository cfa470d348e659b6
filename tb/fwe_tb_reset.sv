  // SWEEP RUN
  // Included in fwe_tb, whose drivers, helpers and register model it uses.

  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_PORT = 1;
  localparam int SWEEP_BOTH = 2;

  function automatic string sweep_reset_name(input int kind);
    case (kind)
      SWEEP_CORE: return "rst_n";
      SWEEP_PORT: return "csr_rst_n";
      default: return "both resets";
    endcase
  endfunction

  task automatic sweep_pulse(input int kind);
    case (kind)
      SWEEP_CORE: pulse_core_reset(3.0 * csr_period);
      SWEEP_PORT: pulse_csr_reset(3.0 * csr_period);
      default: fork
        pulse_core_reset(3.0 * csr_period);
        pulse_csr_reset(3.0 * csr_period);
      join
    endcase
  endtask

  // FIRST ACCESS AFTER A RESET
  // A write to BARRIER_INDEX that the port ignores leaves the register at
  // one of its two values, which the register model keeps as options.
  task automatic sweep_first_access(input real release_at, input int edge_number, input bit write);
    logic [31:0] data;
    bit acked;
    real at;
    at = release_at + real'(edge_number - 1) * csr_period;
    if (write) csr_request(1'b1, REG_BARRIER_INDEX, 32'(rng_test.below(512)), 1'b1, at, data, acked);
    else csr_request(1'b0, REG_ID, 32'h0, 1'b1, at, data, acked);
    if (!acked) csr_check(REG_STATUS);
  endtask

  // The reset falls a number of clk periods after the csr_clk edge that
  // samples the request, so a sweep of the steps meets every stage of both
  // halves of the handshake.
  task automatic sweep_reset_at(input int kind, input int step);
    real release_at;
    wait (csr_req === 1'b1);
    @(posedge csr_clk);
    #(0.2 + real'(step) * clk_period);
    release_at = $realtime + 3.0 * csr_period;
    fork
      sweep_first_access(release_at, 1 + step % 6, step % 5 >= 3);
    join_none
    sweep_pulse(kind);
  endtask

  // Barrier entry reads wait for their bank behind arrivals, so a reset can
  // meet the core half while it waits on the bank port.
  task automatic sweep_access(input int access, input int step);
    logic [31:0] data;
    bit acked;
    case (access)
      0: csr_access(1'b0, (step % 2 == 0) ? REG_ID : REG_STORE_COUNT, 32'h0, data, acked);
      1: csr_access(1'b1, REG_BARRIER_INDEX, 32'(rng_test.below(512)), data, acked);
      default: csr_access(1'b0, (step % 2 == 0) ? REG_BARRIER_LO : REG_BARRIER_HI, 32'h0, data, acked);
    endcase
  endtask

  // RESETS ACROSS A TRANSFER
  task automatic case_reset_sweep(input int kind, input int steps);
    case_start($sformatf("reset_sweep %s", sweep_reset_name(kind)));
    for (int step = 0; step < steps; step++) begin
      random_ready(rng_test.below(3));
      stim.sn_percent = 50;
      stim.wr_percent = 40;
      stim.arrive_percent = 20;
      traffic_on = 1'b1;
      idle(40 + rng_test.below(60));
      fork
        sweep_access((step + kind) % 3, step);
        sweep_reset_at(kind, step);
      join
      if (kind != SWEEP_PORT) begin
        stim.next_waiter_id = (stim.next_waiter_id + 8192) & 16'hFFFF;
        wait_init();
      end
      repeat (12) @(negedge csr_clk);
      while (csr_lock) @(negedge csr_clk);
      csr_check(REG_BARRIER_INDEX);
      csr_check(REG_CONTROL);
      if (step % 8 == 7) begin
        csr_check(REG_BARRIER_LO);
        drain();
      end
    end
    traffic_on = 1'b0;
    drain();
    check_reset_values();
    case_end();
  endtask

  // BANK TURN
  // Records are handed out from the banks in turn, so a run of registrations
  // to one line and a walk of a line registered the same way share no bank
  // for long, whatever the phase between them. Each gap moves that phase by
  // one cycle, and four gaps cover the four banks.
  task automatic bank_turn_at(input int slice, input int gap);
    logic [45:0] walked;
    logic [45:0] run;
    int listed[$];
    int appended[$];
    longint first_cycle;
    longint last_cycle;
    fresh();
    walked = flag_in(slice, 36, 'h4701, 0);
    run = flag_in(slice, 37, 'h4702, 0);
    for (int i = 0; i < 64; i++) listed.push_back(wait_on(walked, COND_ANY, 64'h0));
    wait_sent();
    idle(20 + gap);
    wait_accepted(store(walked, 64'h1));
    for (int i = 0; i < 96; i++) appended.push_back(wait_on(run | (46'(i % 8) << 3), COND_EQ, 64'h5));
    wait_sent();
    check_full_rate(appended[0], appended[$], 96,
                    $sformatf("registrations to one line during a walk in slice %0d, gap %0d", slice, gap));
    drain();
    first_cycle = -1;
    last_cycle = -1;
    foreach (listed[i]) begin
      stim.expect_woken(listed[i], $sformatf("walk beside a registration run, gap %0d", gap));
      if (model.is_woken(listed[i])) begin
        if (first_cycle < 0) first_cycle = model.regs[listed[i]].done_cycle;
        last_cycle = model.regs[listed[i]].done_cycle;
      end
    end
    if (first_cycle >= 0 && last_cycle - first_cycle > 2 * (listed.size() - 1))
      fail($sformatf("64 wakes took %0d cycles beside a registration run in slice %0d, gap %0d, one every two cycles expected",
                     last_cycle - first_cycle + 1, slice, gap));
    for (int w = 0; w < 8; w++) void'(store(run | (46'(w) << 3), 64'h5));
    drain();
    foreach (appended[i]) stim.expect_woken(appended[i], $sformatf("registration run, gap %0d", gap));
  endtask

  task automatic case_bank_turn();
    case_start("bank_turn");
    for (int slice = 0; slice < SLICES; slice++)
      for (int gap = 0; gap < 4; gap++) begin
        model.set_context($sformatf("bank_turn slice %0d gap %0d", slice, gap));
        bank_turn_at(slice, gap);
      end
    model.set_context("bank_turn");
    case_end();
  endtask

  task automatic test_sweeps(input int seed);
    int latency;
    int steps;
    stim.build_pools(seed);
    measure_access(latency);
    steps = int'(real'(latency + 1) * csr_period / clk_period) + 2;
    $display("sweeps: a register read takes %0d csr_clk cycles, %0d reset positions", latency, steps);
    case_reset_sweep(SWEEP_BOTH, steps);
    case_reset_sweep(SWEEP_CORE, steps);
    case_reset_sweep(SWEEP_PORT, steps);
    $display("sweeps: %0d register accesses acknowledged, %0d dropped or ignored", csr_acked, csr_unacked);
    case_bank_turn();
  endtask
