// Test of the register port under either reset in each cycle of a transfer, and of the first access after it.
module top_csr_reset_tb #(
  parameter int CLK_HALF = 588,     // ps, half period of clk
  parameter int CSR_HALF = 2500,    // ps, half period of csr_clk
  parameter int OFFSETS = 12,       // half csr_clk cycles swept over a transfer
  parameter int ACK_LIMIT = 16      // csr_clk cycles from a request to its acknowledge
);

  import fwe_pkg::*;

  // CLOCKS
  // Between cases one clk low phase is stretched, so that equal periods meet at many phases.
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  int   clk_stretch = 0;

  always begin
    #(CLK_HALF) clk = ~clk;
    if (!clk && clk_stretch != 0) begin
      #(clk_stretch);
      clk_stretch = 0;
    end
  end

  always #(CSR_HALF) csr_clk = ~csr_clk;

  // DESIGN
  logic        rst_n;
  logic        csr_rst_n;
  logic        csr_req;
  logic        csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        sn_ready;
  logic        wr_ready;
  logic        fs_valid;
  logic [45:0] fs_addr;
  logic [63:0] fs_data;
  logic [7:0]  fs_mask;
  logic        wk_valid [2];
  logic [15:0] wk_waiter [2];
  logic [1:0]  wk_reason [2];
  logic [7:0]  wk_seq [2];
  logic [19:0] scan_out;

  fwe_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .csr_clk    (csr_clk),
    .csr_rst_n  (csr_rst_n),
    .sn_valid   (1'b0),
    .sn_ready   (sn_ready),
    .sn_addr    (46'd0),
    .sn_data    (64'd0),
    .sn_mask    (8'd0),
    .sn_opcode  (2'd0),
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

  // ACKNOWLEDGE MONITOR
  // A reset takes effect at the third csr_clk edge after its fall, or the fourth when the fall is
  // close to an edge. From then until the next request after the release no acknowledge may come.
  int  edges_since_fall = 1000;
  int  acks = 0;
  bit  in_reset = 1'b0;
  bit  quiet = 1'b0;
  bit  started = 1'b0;

  always @(posedge csr_clk) begin
    edges_since_fall <= edges_since_fall + 1;
    if (csr_ack === 1'b1) begin
      acks <= acks + 1;
      if (quiet)
        fail($sformatf("acknowledge %0d edges after a reset fall", edges_since_fall));
    end
    if (started && csr_ack === 1'bx)
      fail("csr_ack unknown");
  end

  // ACCESS MONITOR
  // The core half may start an access only for a request that the port half took and that it has not
  // started yet. A request taken before a reset is cut once that reset has reached the core half, which
  // is later than the port half: until then the access may still start, as a write cut by a reset may
  // or may not take effect.
  int taken = 0;
  int cut_at_port = 0;
  int cut = 0;
  int served = 0;

  always @(posedge csr_clk) begin
    if (dut.csr_reset === 1'b1)
      cut_at_port = taken;
    else if (dut.u_csr.u_port.state_q == 2'd0 && csr_req === 1'b1 && csr_ack === 1'b0)
      taken++;
  end

  always @(posedge clk) begin
    if (dut.handshake_reset === 1'b1)
      cut = cut_at_port;
    if (dut.u_csr.start === 1'b1) begin
      if (taken <= cut || taken <= served)
        fail("the core half started an access that no request since the last reset asked for");
      served = taken;
    end
  end

  // SYNCHRONIZER UNCERTAINTY
  // A level that changes in the last quarter of a cycle may be taken by a first stage at the next
  // edge or only at the one after. Each such change picks one at random, so the resets and the
  // handshake levels reach their domains in every order that the hardware allows.
  realtime clk_edge = 0;
  realtime csr_edge = 0;
  int      late_count = 0;

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge csr_clk) csr_edge = $realtime;

`define LATE_STAGE(PATH, CLOCK, EDGE, HALF) \
  always @(PATH.d) begin \
    if (started && $realtime - EDGE > 1.5 * (HALF) && $urandom_range(1) == 1) begin \
      late_count++; \
      if (PATH.d == 1'b1) \
        force PATH.stage1_q = 1'b0; \
      else \
        force PATH.stage1_q = 1'b1; \
      @(posedge CLOCK); \
      #1; \
      release PATH.stage1_q; \
    end \
  end

  `LATE_STAGE(dut.u_core_reset_sync, clk, clk_edge, CLK_HALF)
  `LATE_STAGE(dut.u_csr_core_reset_sync, csr_clk, csr_edge, CSR_HALF)
  `LATE_STAGE(dut.u_csr_port_reset_sync, csr_clk, csr_edge, CSR_HALF)
  `LATE_STAGE(dut.u_handshake_reset_sync, clk, clk_edge, CLK_HALF)
  `LATE_STAGE(dut.u_csr.u_request_sync, clk, clk_edge, CLK_HALF)
  `LATE_STAGE(dut.u_csr.u_port.u_acknowledge_sync, csr_clk, csr_edge, CSR_HALF)

  // REGISTER PORT
  task automatic request(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    @(negedge csr_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    @(negedge csr_clk);
    csr_req = 1'b0;
  endtask

  int longest_access = 0;

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit acknowledged);
    int cycles;
    request(write, addr, wdata);
    cycles = 1;
    acknowledged = 1'b0;
    while (cycles <= 40 && !acknowledged) begin
      if (csr_ack === 1'b1) begin
        acknowledged = 1'b1;
        rdata = csr_rdata;
      end else begin
        @(negedge csr_clk);
        cycles++;
      end
    end
    if (acknowledged && cycles > longest_access)
      longest_access = cycles;
    if (acknowledged && cycles > ACK_LIMIT)
      fail($sformatf("acknowledge %0d csr_clk cycles after the request", cycles));
  endtask

  // RESET PULSE
  // The fall lands at a chosen offset into a csr_clk cycle, then the reset is held for the minimum.
  task automatic pulse(input bit core, input bit port, input int delay);
    #(delay);
    if (core)
      rst_n = 1'b0;
    if (port)
      csr_rst_n = 1'b0;
    edges_since_fall = 0;
    fork
      begin
        repeat (4) @(posedge csr_clk);
        #1;
        quiet = 1'b1;
      end
    join_none
    #(6 * CSR_HALF);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
  endtask

  logic [31:0] value;
  logic [31:0] previous;
  bit          acknowledged;
  int          acks_before;
  int          case_count = 0;

  initial begin
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    repeat (4) @(negedge csr_clk);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    repeat (80) @(negedge csr_clk);
    started = 1'b1;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        for (int phase = 0; phase < 5; phase++) begin
          // A write of a counter, cut by a reset after offset half-cycles and a phase within it.
          clk_stretch = 1 + (case_count * 397) % (2 * CLK_HALF);
          access(1'b1, 12'h024, 32'd5, value, acknowledged);
          if (!acknowledged)
            fail("setup write not acknowledged");
          access(1'b0, 12'h024, 32'd0, previous, acknowledged);
          acks_before = acks;
          fork
            request(1'b1, 12'h024, 32'h0000_1000 + 32'(case_count));
            begin
              #(offset * CSR_HALF + phase * (CSR_HALF * 9 / 50));
              pulse(kind != 1, kind != 0, 0);
            end
          join
          // A request at the fourth edge after the release must be served. An edge that
          // coincides with the release does not count.
          #1;
          repeat (2) @(posedge csr_clk);
          @(negedge csr_clk);
          quiet = 1'b0;
          access(1'b0, 12'h024, 32'd0, value, acknowledged);
          if (!acknowledged)
            fail($sformatf("kind %0d offset %0d phase %0d: first access after the release not acknowledged", kind, offset, phase));
          else if (kind != 1 && value != 32'd0)
            fail($sformatf("kind %0d offset %0d phase %0d: WAIT_COUNT 0x%08h after a core reset", kind, offset, phase, value));
          else if (kind == 1 && value != 32'd5 && value != 32'h0000_1000 + 32'(case_count))
            fail($sformatf("kind %0d offset %0d phase %0d: WAIT_COUNT 0x%08h after a port reset", kind, offset, phase, value));
          case_count++;
        end
      end
    end

    // Requests in the first two edges after the release are ignored.
    access(1'b1, 12'h024, 32'd9, value, acknowledged);
    pulse(1'b0, 1'b1, 1000);
    @(posedge csr_clk);
    #1;
    acks_before = acks;
    csr_req = 1'b1;
    csr_write = 1'b1;
    csr_addr = 12'h024;
    csr_wdata = 32'd77;
    @(posedge csr_clk);
    #1;
    csr_req = 1'b0;
    repeat (30) @(negedge csr_clk);
    if (acks != acks_before)
      fail("a request at the second edge after the release was acknowledged");
    quiet = 1'b0;
    access(1'b0, 12'h024, 32'd0, value, acknowledged);
    if (!acknowledged || value != 32'd9)
      fail($sformatf("an ignored request took effect, WAIT_COUNT 0x%08h", value));

    $display("%0d reset cases, %0d levels taken an edge late, longest access %0d cycles", case_count, late_count,
             longest_access);
    if (errors == 0)
      $display("PASS top_csr_reset_tb");
    else
      $error("top_csr_reset_tb: %0d errors", errors);
    $finish;
  end

endmodule
