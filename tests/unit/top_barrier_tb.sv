// Test of the barrier arrival rate by bank pattern, entry reads during an arrival stream, and count wrap.
module top_barrier_tb;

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
  logic        wr_ready;
  logic        fs_valid;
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
    .wr_valid   (1'b0),
    .wr_ready   (wr_ready),
    .wr_addr    (46'd0),
    .wr_value   (64'd0),
    .wr_cond    (2'd0),
    .wr_waiter  (16'd0),
    .fs_valid   (fs_valid),
    .fs_ready   (1'b1),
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

  task automatic read_entry(input logic [45:0] flag, output logic [63:0] entry);
    logic [31:0] word;
    csr_access(1'b1, 12'h040, {23'd0, barrier_index(flag)}, word);
    csr_access(1'b0, 12'h044, 32'd0, word);
    entry[31:0] = word;
    csr_access(1'b0, 12'h048, 32'd0, word);
    entry[63:32] = word;
  endtask

  task automatic write_entry(input logic [45:0] flag, input logic [63:0] entry);
    logic [31:0] word;
    csr_access(1'b1, 12'h040, {23'd0, barrier_index(flag)}, word);
    csr_access(1'b1, 12'h048, entry[63:32], word);
    csr_access(1'b1, 12'h044, entry[31:0], word);
  endtask

  task automatic read_count(input logic [45:0] flag, output logic [15:0] count);
    logic [31:0] low;
    csr_access(1'b1, 12'h040, {23'd0, barrier_index(flag)}, low);
    csr_access(1'b0, 12'h044, 32'd0, low);
    count = low[29:14];
  endtask

  // FLAG STORE MONITOR
  int flag_stores = 0;

  always @(posedge clk) begin
    if (fs_valid === 1'b1)
      flag_stores <= flag_stores + 1;
  end

  task automatic arrive(input logic [45:0] flag, input logic [15:0] expected, input logic [47:0] generation);
    @(negedge clk);
    sn_valid = 1'b1;
    sn_addr = flag;
    sn_data = {generation, expected};
    @(posedge clk);
    while (!sn_ready)
      @(posedge clk);
    @(negedge clk);
    sn_valid = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  // COUNT WRAP
  // The entry is loaded through the register port, then one arrival is judged by the count it
  // leaves behind: final only when the new count, modulo 2^16, reaches the arrival's own N.
  task automatic wrap_case(input logic [15:0] start_count, input logic [15:0] expected, input bit idle_other_tag);
    logic [45:0] flag;
    logic [33:0] tag;
    logic [33:0] start_tag;
    logic [15:0] new_count;
    logic [63:0] entry;
    int          stores_before;
    bit          final_expected;

    flag = 46'h0000_3400_4748;
    tag = flag[45:12];
    start_tag = idle_other_tag ? tag ^ 34'h1 : tag;
    new_count = (start_count == 16'd0) ? 16'd1 : start_count + 16'd1;
    final_expected = new_count >= expected;
    write_entry(flag, {start_tag, start_count, 14'h3FFF});
    stores_before = flag_stores;
    arrive(flag, expected, 48'd79);
    read_entry(flag, entry);
    if ((flag_stores - stores_before) != int'(final_expected))
      fail($sformatf("count 0x%04h, N %0d: %0d flag stores, expected %0d",
                     start_count, expected, flag_stores - stores_before, final_expected));
    if (entry != {tag, final_expected ? 16'd0 : new_count, final_expected ? 14'h0000 : 14'h3FFF})
      fail($sformatf("count 0x%04h, N %0d: entry %h after the arrival", start_count, expected, entry));
  endtask

  // ARRIVAL STREAM
  // N is 0xFFFF, so no arrival completes and every count is the number of arrivals.
  int accepted;
  int arrivals [3];

  task automatic stream(input logic [45:0] flags [3], input int pattern [4], input int total, output int cycles);
    int index;
    accepted = 0;
    cycles = 0;
    index = 0;
    @(negedge clk);
    sn_valid = 1'b1;
    sn_addr = flags[pattern[0]];
    sn_data = {48'd1, 16'hFFFF};
    while (accepted < total) begin
      @(posedge clk);
      cycles++;
      if (sn_ready) begin
        arrivals[pattern[index % 4]]++;
        accepted++;
        index++;
      end
      @(negedge clk);
      sn_addr = flags[pattern[index % 4]];
    end
    sn_valid = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  // WATCHDOG
  initial begin
    repeat (40000) @(posedge clk);
    $error("top_barrier_tb: no end after 40000 cycles");
    $finish;
  end

  logic [45:0] flags [3];
  int          cycles;
  logic [15:0] count;
  real         rate;

  initial begin
    rst_n = 1'b0;
    sn_valid = 1'b0;
    sn_addr = '0;
    sn_data = '0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    repeat (4) @(negedge csr_clk);
    rst_n = 1'b1;
    wait (dut.init_done === 1'b1);
    repeat (4) @(negedge clk);

    // Flags 0x0 and 0x10 are counters 0 and 2 in bank 0, flag 0x8 is counter 1 in bank 1.
    flags[0] = 46'h0;
    flags[1] = 46'h8;
    flags[2] = 46'h10;
    arrivals[0] = 0;
    arrivals[1] = 0;
    arrivals[2] = 0;

    stream(flags, '{0, 1, 0, 1}, 1000, cycles);
    rate = real'(accepted) / real'(cycles);
    $display("alternating banks: %0d arrivals in %0d cycles", accepted, cycles);
    if (rate < 0.98)
      fail($sformatf("alternating banks took %.3f arrivals per cycle", rate));

    stream(flags, '{0, 0, 0, 0}, 1000, cycles);
    rate = real'(accepted) / real'(cycles);
    $display("one counter: %0d arrivals in %0d cycles", accepted, cycles);
    if (rate < 0.98)
      fail($sformatf("one counter took %.3f arrivals per cycle", rate));

    stream(flags, '{0, 2, 0, 2}, 1000, cycles);
    rate = real'(accepted) / real'(cycles);
    $display("one bank, two counters: %0d arrivals in %0d cycles", accepted, cycles);
    if (rate < 0.48 || rate > 0.52)
      fail($sformatf("one bank with two counters took %.3f arrivals per cycle", rate));

    for (int f = 0; f < 3; f++) begin
      read_count(flags[f], count);
      if (count != 16'(arrivals[f]))
        fail($sformatf("flag %0d: count %0d after %0d arrivals", f, count, arrivals[f]));
    end

    // Entry reads of a counter in the bank that the arrivals keep busy
    fork
      stream(flags, '{0, 2, 0, 2}, 2000, cycles);
      begin
        for (int i = 0; i < 10; i++)
          read_count(flags[0], count);
      end
    join
    for (int f = 0; f < 3; f++) begin
      read_count(flags[f], count);
      if (count != 16'(arrivals[f]))
        fail($sformatf("flag %0d: count %0d after %0d arrivals", f, count, arrivals[f]));
    end

    // Count wrap and the expected counts 0 and 1
    wrap_case(16'hFFFF, 16'd3, 1'b0);
    wrap_case(16'hFFFF, 16'd1, 1'b0);
    wrap_case(16'hFFFF, 16'd0, 1'b0);
    wrap_case(16'hFFFE, 16'hFFFF, 1'b0);
    wrap_case(16'hFFFD, 16'hFFFF, 1'b0);
    wrap_case(16'd4, 16'd3, 1'b0);
    wrap_case(16'd0, 16'd0, 1'b1);
    wrap_case(16'd0, 16'd1, 1'b1);
    wrap_case(16'd0, 16'd2, 1'b1);

    if (errors == 0)
      $display("PASS top_barrier_tb");
    else
      $error("top_barrier_tb: %0d errors", errors);
    $finish;
  end

endmodule
