// Smoke test of the SRAM wrappers, the clock gate and the synchronizer models.
module top_macros_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;

  // REGISTER FILE
  logic        rf_read_enable = 1'b0;
  logic [6:0]  rf_read_addr = '0;
  logic [63:0] rf_read_data;
  logic        rf_write_enable = 1'b0;
  logic [6:0]  rf_write_addr = '0;
  logic [63:0] rf_write_data = '0;
  logic [63:0] rf_write_mask = '0;

  fwe_sram_rf128x64 u_rf (
    .clk          (clk),
    .read_enable  (rf_read_enable),
    .read_addr    (rf_read_addr),
    .read_data    (rf_read_data),
    .write_enable (rf_write_enable),
    .write_addr   (rf_write_addr),
    .write_data   (rf_write_data),
    .write_mask   (rf_write_mask)
  );

  // SINGLE-PORT RAM
  logic        ram_enable = 1'b0;
  logic        ram_write = 1'b0;
  logic [7:0]  ram_addr = '0;
  logic [63:0] ram_write_data = '0;
  logic [63:0] ram_read_data;

  fwe_sram_256x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  logic         wide_enable = 1'b0;
  logic         wide_write = 1'b0;
  logic [7:0]   wide_addr = '0;
  logic [127:0] wide_write_data = '0;
  logic [127:0] wide_read_data;

  fwe_sram_256x128 u_wide (
    .clk        (clk),
    .enable     (wide_enable),
    .write      (wide_write),
    .addr       (wide_addr),
    .write_data (wide_write_data),
    .read_data  (wide_read_data)
  );

  // CLOCK GATE AND SYNCHRONIZER
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   edges_before;

  fwe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) gated_edges <= gated_edges + 1;

  logic sync_clear = 1'b1;
  logic sync_d = 1'b0;
  logic sync_q;

  fwe_sync u_sync (
    .clk   (clk),
    .clear (sync_clear),
    .d     (sync_d),
    .q     (sync_q)
  );

  task automatic expect64(input logic [63:0] seen, input logic [63:0] want, input string what);
    if (seen !== want) begin
      $display("FAIL %s: %h, expected %h", what, seen, want);
      errors++;
    end
  endtask

  initial begin
    // Regfile: write, masked write, read-before-write, hold.
    @(negedge clk);
    rf_write_enable = 1'b1;
    rf_write_addr = 7'd5;
    rf_write_data = 64'h1111_2222_3333_4444;
    rf_write_mask = '1;
    @(negedge clk);
    rf_write_data = 64'hAAAA_BBBB_CCCC_DDDD;
    rf_write_mask = 64'h0000_0000_FFFF_0000;
    rf_read_enable = 1'b1;
    rf_read_addr = 7'd5;
    @(negedge clk);
    expect64(rf_read_data, 64'h1111_2222_3333_4444, "regfile read before write");
    rf_write_enable = 1'b0;
    @(negedge clk);
    expect64(rf_read_data, 64'h1111_2222_CCCC_4444, "regfile masked write");
    rf_read_enable = 1'b0;
    rf_read_addr = 7'd6;
    @(negedge clk);
    expect64(rf_read_data, 64'h1111_2222_CCCC_4444, "regfile hold");

    // RAM: whole-word write, read-before-write, hold.
    ram_enable = 1'b1;
    ram_write = 1'b1;
    ram_addr = 8'd200;
    ram_write_data = 64'h0123_4567_89AB_CDEF;
    wide_enable = 1'b1;
    wide_write = 1'b1;
    wide_addr = 8'd3;
    wide_write_data = {64'h5555_6666_7777_8888, 64'h9999_AAAA_BBBB_CCCC};
    @(negedge clk);
    ram_write_data = 64'h0000_0000_0000_00FF;
    wide_write = 1'b0;
    @(negedge clk);
    expect64(ram_read_data, 64'h0123_4567_89AB_CDEF, "ram read before write");
    expect64(wide_read_data[127:64], 64'h5555_6666_7777_8888, "wide ram read high");
    expect64(wide_read_data[63:0], 64'h9999_AAAA_BBBB_CCCC, "wide ram read low");
    ram_write = 1'b0;
    @(negedge clk);
    expect64(ram_read_data, 64'h0000_0000_0000_00FF, "ram whole-word write");
    ram_enable = 1'b0;
    ram_addr = 8'd0;
    @(negedge clk);
    expect64(ram_read_data, 64'h0000_0000_0000_00FF, "ram hold");

    // Clock gate: closed, open, test enable.
    edges_before = gated_edges;
    repeat (3) @(negedge clk);
    expect64(64'(gated_edges - edges_before), 64'd0, "gate closed");
    gate_enable = 1'b1;
    repeat (3) @(negedge clk);
    expect64(64'(gated_edges - edges_before), 64'd3, "gate open");
    gate_enable = 1'b0;
    gate_test = 1'b1;
    repeat (2) @(negedge clk);
    expect64(64'(gated_edges - edges_before), 64'd5, "gate test enable");
    gate_test = 1'b0;

    // Synchronizer: two edges of delay, clear.
    sync_clear = 1'b0;
    sync_d = 1'b1;
    @(negedge clk);
    expect64(64'(sync_q), 64'd0, "sync after one edge");
    @(negedge clk);
    expect64(64'(sync_q), 64'd1, "sync after two edges");
    sync_clear = 1'b1;
    @(negedge clk);
    expect64(64'(sync_q), 64'd0, "sync clear");

    if (errors == 0)
      $display("PASS top_macros_tb");
    else
      $error("top_macros_tb: %0d errors", errors);
    $finish;
  end

endmodule
