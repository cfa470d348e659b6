// Smoke test of the top: reset, register port, a woken registration, a barrier and the sticky bits.
module top_smoke_tb;

  import fwe_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic csr_clk = 1'b0;

  always #588 clk = ~clk;
  always #2500 csr_clk = ~csr_clk;

  // DESIGN
  logic        rst_n;
  logic        csr_rst_n;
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
  logic        wk_valid [2];
  logic        wk_ready [2];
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

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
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
    waited = 0;
    while (!csr_ack && waited < 200) begin
      @(negedge csr_clk);
      waited++;
    end
    check(csr_ack === 1'b1, $sformatf("acknowledge of 0x%03h", addr));
    rdata = csr_rdata;
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] rdata);
    csr_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic csr_write_word(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    csr_access(1'b1, addr, wdata, unused);
  endtask

  // An address whose line hashes to h
  function automatic logic [45:0] line_in_set(input logic [30:0] tag, input logic [8:0] h);
    return {tag, h ^ fold9(tag), 6'd0};
  endfunction

  // STREAM DRIVERS
  task automatic send_store(input logic [1:0] opcode, input logic [45:0] addr, input logic [63:0] data);
    @(negedge clk);
    sn_valid = 1'b1;
    sn_opcode = opcode;
    sn_addr = addr;
    sn_data = data;
    sn_mask = 8'hFF;
    @(posedge clk);
    while (!sn_ready)
      @(posedge clk);
    @(negedge clk);
    sn_valid = 1'b0;
  endtask

  task automatic send_wait(input logic [45:0] addr, input logic [63:0] value, input logic [1:0] cond,
                           input logic [15:0] waiter);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_addr = addr;
    wr_value = value;
    wr_cond = cond;
    wr_waiter = waiter;
    @(posedge clk);
    while (!wr_ready)
      @(posedge clk);
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  // WAKE MONITOR
  int        wakes_seen = 0;
  logic [15:0] last_waiter;
  logic [1:0]  last_reason;
  int        last_wake_cycle;

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (wk_valid[l] === 1'b1 && wk_ready[l]) begin
        wakes_seen <= wakes_seen + 1;
        last_waiter <= wk_waiter[l];
        last_reason <= wk_reason[l];
        last_wake_cycle <= cycle;
      end
    end
  end

  int flags_seen = 0;
  logic [45:0] last_fs_addr;
  logic [63:0] last_fs_data;

  always @(posedge clk) begin
    if (fs_valid === 1'b1 && fs_ready) begin
      flags_seen <= flags_seen + 1;
      last_fs_addr <= fs_addr;
      last_fs_data <= fs_data;
    end
  end

  // SEQUENCE
  logic [31:0] value;
  logic [45:0] flag_addr;
  int          store_cycle;

  initial begin
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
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
    wk_ready[0] = 1'b1;
    wk_ready[1] = 1'b1;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    repeat (4) @(negedge csr_clk);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;

    // Reset state and identity
    repeat (3) @(negedge csr_clk);
    check(sn_ready === 1'b0 && wr_ready === 1'b0, "ready low during the bank clear");
    check(csr_ack === 1'b0, "no acknowledge after reset");
    csr_read(12'h000, value);
    check(value == 32'h4657_0041, $sformatf("ID read 0x%08h", value));
    repeat (80) @(negedge csr_clk);
    csr_read(12'h008, value);
    check(value[0] == 1'b1, "INIT_DONE after the bank clear");
    @(negedge clk);
    check(sn_ready === 1'b1 && wr_ready === 1'b1, "ready high after INIT_DONE");

    // Registration, then a store that satisfies it
    send_wait(46'h0000_1234_5640, 64'd7, COND_EQ, 16'hBEEF);
    repeat (4) @(negedge clk);
    send_store(OPCODE_STORE, 46'h0000_1234_5640, 64'd6);
    repeat (20) @(negedge clk);
    check(wakes_seen == 0, "no wake for a value that does not match");
    send_store(OPCODE_STORE, 46'h0000_1234_5640, 64'd7);
    store_cycle = cycle;
    repeat (20) @(negedge clk);
    check(wakes_seen == 1 && last_waiter == 16'hBEEF && last_reason == REASON_WOKEN, "registration woken");
    $display("first wake %0d cycles after the store handshake", last_wake_cycle - store_cycle);

    // Barrier with an expected count of 2, waited on by one registration
    flag_addr = 46'h0012_3456_7808;
    send_wait(flag_addr, 64'd5, COND_EQ, 16'h0042);
    send_store(OPCODE_ARRIVE, flag_addr, {48'h5, 16'd2});
    repeat (10) @(negedge clk);
    check(flags_seen == 0, "no flag store after the first of two arrivals");
    send_store(OPCODE_ARRIVE, flag_addr, {48'h5, 16'd2});
    repeat (30) @(negedge clk);
    check(flags_seen == 1, "flag store after the final arrival");
    check(last_fs_addr == {flag_addr[45:3], 3'b000} && last_fs_data == 64'd5 && fs_mask == 8'hFF, "flag store content");
    check(wakes_seen == 2 && last_waiter == 16'h0042, "flag store woke its waiter");

    // Barrier entry through the register port
    csr_write_word(12'h040, {23'd0, barrier_index(flag_addr)});
    csr_read(12'h044, value);
    check(value[29:14] == 16'd0 && value[13:0] == 14'd1, $sformatf("entry after completion 0x%08h", value));
    csr_read(12'h048, value);
    check(value == flag_addr[45:14], $sformatf("entry tag 0x%08h", value));

    // Collision and bad opcode
    send_store(OPCODE_ARRIVE, flag_addr, {48'h6, 16'd3});
    send_store(OPCODE_ARRIVE, flag_addr ^ (46'h1 << 20) ^ (46'h1 << 11), {48'h6, 16'd3});
    send_store(2'd2, 46'd0, 64'd0);
    repeat (20) @(negedge clk);
    csr_read(12'h00C, value);
    check(value[1:0] == 2'b11, $sformatf("TOP_STICKY 0x%08h", value));
    csr_write_word(12'h00C, 32'h1);
    csr_read(12'h00C, value);
    check(value[1:0] == 2'b10, "TOP_STICKY cleared by writing 1");

    // A fifth line in one set is refused, and the slice's sticky bit reads through the top
    for (int t = 1; t <= 5; t++)
      send_wait(line_in_set(31'(t), 9'h0A5), 64'd1, COND_EQ, 16'(16'h0100 + t));
    repeat (30) @(negedge clk);
    check(wakes_seen == 3 && last_waiter == 16'h0105 && last_reason == REASON_REFUSED_FULL, "fifth line refused");
    csr_read(12'h010 + 12'(4 * (9'h0A5 >> 7)), value);
    check(value == 32'h1, $sformatf("SLICE_STICKY 0x%08h after a full set", value));
    csr_write_word(12'h010 + 12'(4 * (9'h0A5 >> 7)), 32'h1);
    csr_read(12'h010 + 12'(4 * (9'h0A5 >> 7)), value);
    check(value == 32'h0, "SLICE_STICKY cleared by writing 1");

    // Counters
    csr_read(12'h020, value);
    check(value == 32'd2, $sformatf("STORE_COUNT %0d", value));
    csr_read(12'h024, value);
    check(value == 32'd7, $sformatf("WAIT_COUNT %0d", value));
    csr_read(12'h028, value);
    check(value == 32'd4, $sformatf("ARRIVE_COUNT %0d", value));
    csr_read(12'h02C, value);
    check(value == 32'd3, $sformatf("WAKE_COUNT %0d", value));
    csr_read(12'h030, value);
    check(value == 32'd1, $sformatf("FLAG_COUNT %0d", value));
    csr_write_word(12'h020, 32'd100);
    csr_read(12'h020, value);
    check(value == 32'd100, "STORE_COUNT load");

    // ACCEPT
    csr_write_word(12'h004, 32'd0);
    repeat (2) @(negedge clk);
    check(sn_ready === 1'b0 && wr_ready === 1'b0, "ready low with ACCEPT clear");
    csr_write_word(12'h004, 32'd1);
    repeat (2) @(negedge clk);
    check(sn_ready === 1'b1 && wr_ready === 1'b1, "ready high with ACCEPT set");

    if (errors == 0)
      $display("PASS top_smoke_tb");
    else
      $error("top_smoke_tb: %0d errors", errors);
    $finish;
  end

endmodule
