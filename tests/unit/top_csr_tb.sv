// Test of the register block with the slices' status registers: sticky bits and their clears, counters across their
// half-word carry, and a request level left high when the core reset ends before the port reset reaches the core half.
module top_csr_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic csr_clk = 1'b0;

  always #588 clk = ~clk;
  always #2500 csr_clk = ~csr_clk;

  // DESIGN
  logic        reset;
  logic        handshake_reset;
  logic        handshake_live;
  logic        csr_reset;
  logic        csr_req;
  logic        csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        accept;
  logic [7:0]  st_flags [4];
  logic [7:0]  st_clear [4];
  logic [7:0]  driven_flags [4];
  logic [7:0]  slice_flags [4];
  bit          from_slices = 1'b1;
  logic        store_accepted;
  logic        wait_accepted;
  logic        arrive_accepted;
  logic [1:0]  wake_sent;
  logic        flag_sent;
  logic        entry_request;
  logic        entry_write;
  logic [8:0]  entry_index;
  logic [63:0] entry_write_data;

  fwe_csr dut (
    .clk              (clk),
    .reset            (reset),
    .handshake_reset  (handshake_reset),
    .handshake_live   (handshake_live),
    .scan_en          (1'b0),
    .csr_clk          (csr_clk),
    .csr_reset        (csr_reset),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .accept           (accept),
    .init_done        (1'b1),
    .collision        (1'b0),
    .bad_opcode       (1'b0),
    .st_flags         (st_flags),
    .st_clear         (st_clear),
    .store_accepted   (store_accepted),
    .wait_accepted    (wait_accepted),
    .arrive_accepted  (arrive_accepted),
    .wake_sent        (wake_sent),
    .flag_sent        (flag_sent),
    .entry_request    (entry_request),
    .entry_write      (entry_write),
    .entry_index      (entry_index),
    .entry_write_data (entry_write_data),
    .entry_done       (1'b0),
    .entry_read_data  (64'd0)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string what);
    if (errors < 20)
      $display("FAIL %s", what);
    errors++;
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
    if (csr_ack !== 1'b1 || waited > 16)
      fail($sformatf("register access 0x%03h: acknowledge after %0d cycles", addr, waited));
    rdata = csr_rdata;
  endtask

  // CORE HALF STATUS
  // The core half's reset state reaches the port half through two csr_clk flops.
  logic [1:0] live_q = 2'b00;

  always @(posedge csr_clk)
    live_q <= {live_q[0], ~handshake_reset};

  assign handshake_live = live_q[1];

  // ACCESS MONITOR
  int starts = 0;

  always @(posedge clk)
    if (dut.start)
      starts <= starts + 1;

  // SLICE STATUS
  // The slices' own wake output registers give the flags, with refusals of both reasons setting bits 1 and 0.
  // The testbench drives them instead while from_slices is low. Each slice gets its 64 wake credits after the
  // reset and then one back for every wake it sends.
  logic       refuse_valid = 1'b0;
  logic [1:0] refuse_reason = 2'd0;
  bit         slice_clear_seen [4];

  for (genvar k = 0; k < 4; k++) begin : gen_slice
    logic wk_valid;
    int   credits_given = 0;

    always @(posedge clk)
      if (!reset && credits_given < fwe_pkg::WAKE_CREDITS)
        credits_given <= credits_given + 1;

    fwe_wake_output u_wake_output (
      .clk                (clk),
      .rst_n              (!reset),
      .port_rst_n         (!reset),
      .wk_valid           (wk_valid),
      .wk_waiter          (),
      .wk_reason          (),
      .wk_seq             (),
      .wk_credit          (wk_valid || (!reset && credits_given < fwe_pkg::WAKE_CREDITS)),
      .st_flags           (slice_flags[k]),
      .st_clear           (st_clear[k]),
      .loop_valid         (refuse_valid),
      .loop_refuse        (refuse_valid),
      .loop_refuse_reason (refuse_reason),
      .loop_refuse_waiter (16'(k)),
      .refusal_count      (),
      .grant_request      (1'b0),
      .grant              (),
      .wake_valid         (1'b0),
      .wake_waiter        (16'd0),
      .wake_seq           (8'd0)
    );

    always @(posedge clk)
      if (u_wake_output.clear_q[2])
        slice_clear_seen[k] <= 1'b1;
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      st_flags[k] = from_slices ? slice_flags[k] : driven_flags[k];
  end

  task automatic refuse(input logic [1:0] reason);
    @(negedge clk);
    refuse_valid = 1'b1;
    refuse_reason = reason;
    @(negedge clk);
    refuse_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // CLEAR MONITOR
  logic [7:0] clear_seen [4];

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (st_clear[k] !== 8'd0)
        clear_seen[k] <= clear_seen[k] | st_clear[k];
  end

  // EVENT STREAM
  // Every counted event fires in every cycle while the stream runs, wakes two at a time.
  bit streaming = 1'b0;

  always @(negedge clk) begin
    store_accepted <= streaming;
    wait_accepted <= streaming;
    arrive_accepted <= streaming;
    wake_sent <= {2{streaming}};
    flag_sent <= streaming;
  end

  // COUNTER ACROSS THE CARRY
  // The counter is loaded below the half-word boundary and read while events run. Each read must
  // lie between the loaded value and the events since, which a late carry into bits 31:16 misses.
  task automatic carry_case(input int counter, input logic [31:0] start);
    logic [31:0] value;
    logic [31:0] unused;
    int          step;
    int          load_cycle;
    step = (counter == 3) ? 2 : 1;
    csr_access(1'b1, 12'h020 + 12'(4 * counter), start, unused);
    load_cycle = cycle;
    streaming = 1'b1;
    csr_access(1'b0, 12'h020 + 12'(4 * counter), 32'd0, value);
    streaming = 1'b0;
    if (value - start > 32'(step * (cycle - load_cycle + 2)) || value - start < 32'(step))
      fail($sformatf("counter %0d loaded 0x%08h read 0x%08h after %0d cycles", counter, start, value, cycle - load_cycle));
  endtask

  // WATCHDOG
  initial begin
    repeat (400000) @(posedge clk);
    $error("top_csr_tb: no end after 400000 cycles");
    $finish;
  end

  logic [31:0] value;
  logic [31:0] unused;

  initial begin
    reset = 1'b1;
    handshake_reset = 1'b1;
    csr_reset = 1'b1;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    for (int k = 0; k < 4; k++) begin
      driven_flags[k] = 8'd0;
      clear_seen[k] = 8'd0;
      slice_clear_seen[k] = 1'b0;
    end
    repeat (4) @(negedge csr_clk);
    reset = 1'b0;
    csr_reset = 1'b0;
    repeat (2) @(negedge csr_clk);
    handshake_reset = 1'b0;
    repeat (4) @(negedge csr_clk);

    // Slice flags after reset
    for (int k = 0; k < 4; k++) begin
      csr_access(1'b0, 12'h010 + 12'(4 * k), 32'd0, value);
      if (value != 32'h0)
        fail($sformatf("SLICE_STICKY[%0d] 0x%08h after reset", k, value));
    end

    // Slice flags: bits 7, 1 and 0 are carried, read back and cleared
    from_slices = 1'b0;
    for (int k = 0; k < 4; k++) begin
      driven_flags[k] = 8'hFF;
      repeat (2) @(negedge clk);
      csr_access(1'b0, 12'h010 + 12'(4 * k), 32'd0, value);
      if (value != 32'h83)
        fail($sformatf("SLICE_STICKY[%0d] 0x%08h with every slice flag high", k, value));
      csr_access(1'b1, 12'h010 + 12'(4 * k), 32'hFFFF_FFFF, unused);
      if (clear_seen[k] != 8'h83)
        fail($sformatf("st_clear[%0d] pulsed 0x%02h", k, clear_seen[k]));
      for (int j = 0; j < 4; j++)
        if (j != k && clear_seen[j] != 8'h00)
          fail($sformatf("st_clear[%0d] pulsed by a write of SLICE_STICKY[%0d]", j, k));
      clear_seen[k] = 8'd0;
      driven_flags[k] = 8'd0;
    end
    repeat (2) @(negedge clk);
    from_slices = 1'b1;
    for (int k = 0; k < 4; k++)
      slice_clear_seen[k] = 1'b0;

    // Counters across the carry into the upper half
    for (int counter = 0; counter < 5; counter++)
      for (int below = 1; below <= 64; below++)
        carry_case(counter, 32'h0001_0000 - 32'(below));
    for (int below = 1; below <= 64; below++)
      carry_case(0, 32'h0000_0000 - 32'(below));

    // Revision A flags after traffic
    // Refusals set bits 1 and 0 in every slice. Bit 7 has no set term in revision A and must read 0. A write
    // of 1 to bit 7 alone must be taken, reach that slice's clear register and leave bits 1 and 0 set.
    for (int round = 0; round < 8; round++) begin
      refuse(fwe_pkg::REASON_REFUSED_FULL);
      refuse(fwe_pkg::REASON_REFUSED_RECORDS);
    end
    repeat (8) @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      csr_access(1'b0, 12'h010 + 12'(4 * k), 32'd0, value);
      if (value != 32'h3)
        fail($sformatf("SLICE_STICKY[%0d] 0x%08h after refusals of both reasons", k, value));
      csr_access(1'b1, 12'h010 + 12'(4 * k), 32'h80, unused);
      repeat (4) @(negedge clk);
      if (clear_seen[k] != 8'h80)
        fail($sformatf("st_clear[%0d] pulsed 0x%02h by a write of bit 7", k, clear_seen[k]));
      if (!slice_clear_seen[k])
        fail($sformatf("slice %0d did not register the clear of bit 7", k));
      for (int j = 0; j < 4; j++)
        if (j != k && (clear_seen[j] != 8'h00 || slice_clear_seen[j]))
          fail($sformatf("st_clear[%0d] pulsed by a write of SLICE_STICKY[%0d] bit 7", j, k));
      csr_access(1'b0, 12'h010 + 12'(4 * k), 32'd0, value);
      if (value != 32'h3)
        fail($sformatf("SLICE_STICKY[%0d] 0x%08h after a write of bit 7", k, value));
      csr_access(1'b1, 12'h010 + 12'(4 * k), 32'h3, unused);
      csr_access(1'b0, 12'h010 + 12'(4 * k), 32'd0, value);
      if (value != 32'h0)
        fail($sformatf("SLICE_STICKY[%0d] 0x%08h after a write of bits 1 and 0", k, value));
      clear_seen[k] = 8'd0;
      slice_clear_seen[k] = 1'b0;
    end

    // Core reset ending before the port reset reaches the core half
    // A write is taken while the core reset holds the core half. The port reset then drops the
    // request, and the core reset ends while the core half still sees the old request level.
    csr_access(1'b1, 12'h024, 32'd7, unused);
    @(negedge csr_clk);
    csr_req = 1'b1;
    csr_write = 1'b1;
    csr_addr = 12'h024;
    csr_wdata = 32'h55;
    @(negedge clk);
    reset = 1'b1;
    @(negedge csr_clk);
    csr_req = 1'b0;
    repeat (2) @(negedge csr_clk);
    csr_reset = 1'b1;
    @(posedge csr_clk);
    #1;
    if (dut.request_sync !== 1'b1)
      fail("the request level did not reach the core half before the port reset");
    @(negedge clk);
    reset = 1'b0;
    value = starts;
    repeat (8) @(negedge clk);
    handshake_reset = 1'b1;
    if (starts != value)
      fail($sformatf("%0d accesses started on a request level that the port reset had cut", starts - value));
    repeat (12) @(negedge csr_clk);
    csr_reset = 1'b0;
    repeat (3) @(negedge csr_clk);
    handshake_reset = 1'b0;
    csr_access(1'b0, 12'h024, 32'd0, value);
    if (value != 32'd0)
      fail($sformatf("WAIT_COUNT 0x%08h after the core reset", value));

    if (errors == 0)
      $display("PASS top_csr_tb");
    else
      $error("top_csr_tb: %0d errors", errors);
    $finish;
  end

endmodule
