// Registration issue rate of one slice with free records to spare, with four left and with none.
module slice_rate_tb;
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
  int cycle = 0;

  always @(posedge clk)
    cycle++;

  // CREDITS
  int credits = 0;

  always @(posedge clk)
    if (rst_n && op_credit)
      credits++;

  always @(negedge clk)
    wk_credit <= rst_n;

  // WAKES
  int woken_count = 0;
  int refused_count = 0;

  always @(posedge clk)
    if (rst_n && wk_valid) begin
      if (wk_reason == REASON_WOKEN)
        woken_count++;
      else
        refused_count++;
    end

  // ISSUE TIMES
  bit measuring = 1'b0;
  int issued_at [$];

  always @(posedge clk)
    if (rst_n && measuring && dut.issue)
      issued_at.push_back(cycle);

  // OP DRIVER
  task automatic send(input logic [1:0] kind, input logic [6:0] set, input logic [30:0] tag, input logic [2:0] offset,
                      input logic [15:0] waiter);
    while (credits == 0)
      @(negedge clk);
    credits--;
    op_valid <= 1'b1;
    op_kind <= kind;
    op_set <= set;
    op_tag <= tag;
    op_offset <= offset;
    op_data <= 64'd1;
    op_cond <= COND_EQ;
    op_waiter <= waiter;
    @(negedge clk);
    op_valid <= 1'b0;
  endtask

  task automatic restart();
    rst_n <= 1'b0;
    repeat (4)
      @(negedge clk);
    credits = 0;
    rst_n <= 1'b1;
    wait (credits == 8);
    @(negedge clk);
  endtask

  // One line watched per set and way, one waiter each, two records per line.
  task automatic fill(input int lines);
    for (int i = 0; i < lines; i++)
      send(OP_WAIT, 7'(i % 128), 31'(i / 128), 3'd1, 16'(i));
    repeat (200)
      @(negedge clk);
  endtask

  // A run of registrations sent back to back, each to a line that is already watched, or each to a new line
  // when allocate is set. The issue cycles are compared with the expected offsets from the run's first issue.
  task automatic run(input string name, input int length, input bit allocate, input int expected [$]);
    string got;
    string want;
    bit    wrong;
    issued_at.delete();
    measuring = 1'b1;
    for (int k = 0; k < length; k++)
      if (allocate)
        send(OP_WAIT, 7'(64 + k), 31'd7, 3'd2, 16'(5000 + k));
      else
        send(OP_WAIT, 7'd0, 31'd0, 3'd2, 16'(5000 + k));
    repeat (50)
      @(negedge clk);
    measuring = 1'b0;
    got = "";
    foreach (issued_at[i])
      got = {got, $sformatf(" %0d", issued_at[i] - issued_at[0])};
    want = "";
    foreach (expected[i])
      want = {want, $sformatf(" %0d", expected[i])};
    wrong = issued_at.size() != expected.size();
    foreach (expected[i])
      if (!wrong && issued_at[i] - issued_at[0] != expected[i])
        wrong = 1'b1;
    $display("%s: %0d registrations issued at cycles%s", name, issued_at.size(), got);
    if (wrong) begin
      $display("ERROR %s: expected cycles%s", name, want);
      errors++;
    end
    repeat (50)
      @(negedge clk);
  endtask

  // TEST
  initial begin
    int every_cycle [$];
    int four_free [$];
    int none_free [$];
    for (int k = 0; k < 16; k++)
      every_cycle.push_back(k);
    four_free = '{0, 1, 3, 5, 7, 9, 11, 13};
    for (int k = 0; k < 8; k++)
      none_free.push_back(2 * k);

    // Records to spare: one per cycle, to a watched line and to new lines
    restart();
    fill(1);
    run("records to spare, watched line", 16, 1'b0, every_cycle);
    run("records to spare, new lines", 16, 1'b1, every_cycle);

    // Four free records, the last of each bank, all prefetched. The first four registrations take them and
    // the other four are refused.
    restart();
    fill(510);
    if (dut.free_count != 11'd4 || dut.u_free_map.pool_count_q != 3'd4) begin
      $display("ERROR %0d records free and %0d prefetched after the fill, expected 4 and 4", dut.free_count,
               dut.u_free_map.pool_count_q);
      errors++;
    end
    for (int j = 0; j < 4; j++)
      if (dut.u_free_map.pool_q[j][9:8] != 2'(j)) begin
        $display("ERROR prefetched record %0d is not in bank %0d", dut.u_free_map.pool_q[j], j);
        errors++;
      end
    refused_count = 0;
    run("four free records", 8, 1'b0, four_free);
    if (refused_count != 4 || dut.free_count != 11'd0) begin
      $display("ERROR %0d refusals and %0d records free after the run, expected 4 and 0", refused_count,
               dut.free_count);
      errors++;
    end

    // No free record: every registration is refused
    refused_count = 0;
    run("no free record", 8, 1'b0, none_free);
    if (refused_count != 8) begin
      $display("ERROR %0d refusals with no free record, expected 8", refused_count);
      errors++;
    end

    if (errors == 0)
      $display("PASS slice_rate_tb");
    else
      $display("FAIL slice_rate_tb (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL slice_rate_tb (time-out)");
    $finish;
  end

endmodule
