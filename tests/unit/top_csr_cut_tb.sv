module top_csr_cut_tb #(
  parameter int FIRST_OFFSET = -4,   // csr_clk cycles from the request edge to the reset fall
  parameter int LAST_OFFSET = 14,
  parameter int VARIANTS = 4         // cases per offset, alternately early and late in the cycle
);

  import fwe_pkg::*;

  // CLOCKS
  // Each case stretches one clk low phase by an even amount. The first stretch is odd, and the
  // periods share a factor of 8 ps, so no clk edge ever meets a csr_clk edge.
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  int   clk_stretch = 1;

  always begin
    #588 clk = ~clk;
    if (!clk && clk_stretch != 0) begin
      #(clk_stretch);
      clk_stretch = 0;
    end
  end

  always #2500 csr_clk = ~csr_clk;

  // DESIGN
  logic        rst_n;
  logic        csr_rst_n;
  logic        sn_valid;
  logic        sn_ready;
  logic [45:0] sn_addr;
  logic [63:0] sn_data;
  logic [1:0]  sn_opcode;
  logic        wr_valid;
  logic        wr_ready;
  logic [45:0] wr_addr;
  logic [15:0] wr_waiter;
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
    .csr_rst_n  (csr_rst_n),
    .sn_valid   (sn_valid),
    .sn_ready   (sn_ready),
    .sn_addr    (sn_addr),
    .sn_data    (sn_data),
    .sn_mask    (8'hFF),
    .sn_opcode  (sn_opcode),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_addr    (wr_addr),
    .wr_value   (64'hDEAD),
    .wr_cond    (COND_EQ),
    .wr_waiter  (wr_waiter),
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

  int    errors = 0;
  string label = "setup";

  task automatic fail(input string what);
    if (errors < 200)
      $display("FAIL %s: %s", label, what);
    errors++;
  endtask

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] TOP_STICKY = 12'h00C;
  localparam logic [11:0] SLICE_STICKY = 12'h010;
  localparam logic [11:0] COUNTER [5] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h030};
  localparam logic [11:0] BARRIER_INDEX = 12'h040;
  localparam logic [11:0] BARRIER_LO = 12'h044;
  localparam logic [11:0] BARRIER_HI = 12'h048;

  localparam int STORES = 0;
  localparam int WAITS = 1;
  localparam int ARRIVALS = 2;
  localparam int WAKES = 3;
  localparam int FLAGS = 4;

  // Flags 0x8 and 0x18 are counters 1 and 3, in the bank of counter 5. Flag 0x48 is counter 9.
  localparam logic [45:0] TRAFFIC_FLAG [2] = '{46'h8, 46'h18};
  localparam logic [45:0] CARRY_FLAG = 46'h48;
  localparam logic [45:0] CARRY_STORE = 46'h0000_0040_0100;
  localparam logic [45:0] CARRY_WAIT = 46'h0000_0040_0200;

  // MODEL
  logic [31:0] counter_model [5];
  int          arrivals [512];
  int          arrive_count = 0;
  int          store_count = 0;
  int          wait_count = 0;

  // PORT MONITOR
  realtime sn_time = 0;
  realtime store_time = 0;
  realtime wr_time = 0;
  realtime clk_rise = 0;

  always @(posedge clk) begin
    clk_rise = $realtime;
    if (sn_valid === 1'b1 && sn_ready === 1'b1) begin
      sn_time = $realtime;
      if (sn_opcode == OPCODE_ARRIVE) begin
        arrivals[barrier_index(sn_addr)]++;
        arrive_count++;
      end else begin
        store_time = $realtime;
        store_count++;
      end
    end
    if (wr_valid === 1'b1 && wr_ready === 1'b1) begin
      wr_time = $realtime;
      wait_count++;
    end
    if (fs_valid === 1'b1)
      fail($sformatf("flag store %h to %h, no arrival here completes", fs_data, fs_addr));
    if (wk_valid[0] === 1'b1 || wk_valid[1] === 1'b1)
      fail("a wake, no registration here is woken or refused");
  end

  // HELD ACCESS MONITOR
  // From the clk edge where the clk half could start the held access, or has started it, until its
  // acknowledge is set or its handshake reset is active, the held fields must keep their values.
  bit          cut_window = 1'b0;       // set around the access that a case cuts
  bit          use_open = 1'b0;
  bit          use_cut = 1'b0;          // the use is of the access that the case cuts
  bit          reset_edge_seen = 1'b0;  // a csr_clk edge applied the port reset inside the use
  bit          cut_counted = 1'b0;
  logic        ref_write;
  logic [9:0]  ref_word;
  logic [31:0] ref_wdata;
  logic [2:0]  reported;
  realtime     use_began;
  int          use_busy_edges;
  int          uses_cut = 0;
  int          uses_reset_inside = 0;
  int          uses_carry = 0;
  int          uses_bank_wait = 0;
  int          violations = 0;

  task automatic violation(input string field, input logic [31:0] was, input logic [31:0] now);
    violations++;
    fail($sformatf("%0t ps: %s changed from %h to %h while the clk half used the access (use from %0t ps)", $realtime,
                   field, was, now, use_began));
  endtask

  always @(posedge clk) begin
    bit using;
    using = ((dut.u_csr.request_sync === 1'b1 && dut.u_csr.armed_q === 1'b1) || dut.u_csr.busy_q === 1'b1)
            && dut.u_csr.acknowledge_q !== 1'b1 && dut.u_csr.handshake_reset !== 1'b1;
    if (using && !use_open) begin
      use_open = 1'b1;
      use_cut = cut_window;
      reset_edge_seen = 1'b0;
      cut_counted = 1'b0;
      use_began = $realtime;
      use_busy_edges = 0;
      reported = 3'b000;
      ref_write = dut.u_csr.u_port.held_write;
      ref_word = dut.u_csr.u_port.held_word;
      ref_wdata = dut.u_csr.u_port.held_wdata;
      if (use_cut) begin
        uses_cut++;
        if (dut.u_csr.carry_q != 5'd0)
          uses_carry++;
      end
    end else if (using) begin
      // One report per field and use
      if (dut.u_csr.u_port.held_write !== ref_write && !reported[0]) begin
        violation("held_write", 32'(ref_write), 32'(dut.u_csr.u_port.held_write));
        reported[0] = 1'b1;
      end
      if (dut.u_csr.u_port.held_word !== ref_word && !reported[1]) begin
        violation("held_word", 32'(ref_word), 32'(dut.u_csr.u_port.held_word));
        reported[1] = 1'b1;
      end
      if (dut.u_csr.u_port.held_wdata !== ref_wdata && !reported[2]) begin
        violation("held_wdata", ref_wdata, dut.u_csr.u_port.held_wdata);
        reported[2] = 1'b1;
      end
      if (use_cut && reset_edge_seen && !cut_counted) begin
        uses_reset_inside++;
        cut_counted = 1'b1;
      end
    end else begin
      use_open = 1'b0;
    end
    if (using && dut.u_csr.busy_q === 1'b1 && dut.u_csr.entry_request === 1'b1) begin
      use_busy_edges++;
      if (use_cut && use_busy_edges == 2)
        uses_bank_wait++;
    end
  end

  always @(posedge csr_clk) begin
    if (use_open && dut.u_csr.csr_reset === 1'b1)
      reset_edge_seen = 1'b1;
  end

  // ACKNOWLEDGE MONITOR
  // From the edge where the reset takes effect, the third after the fall or the fourth when the
  // fall is close to an edge, no acknowledge comes until the next request after the release.
  int edges_since_fall = 1000;
  int acks = 0;
  bit quiet = 1'b0;

  always @(posedge csr_clk) begin
    edges_since_fall++;
    if (csr_ack === 1'b1) begin
      acks++;
      if (quiet && edges_since_fall >= 5)
        fail($sformatf("acknowledge %0d csr_clk edges after the reset fall", edges_since_fall));
    end
  end

  // REGISTER PORT
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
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
    while (csr_ack !== 1'b1 && waited < 40) begin
      @(negedge csr_clk);
      waited++;
    end
    rdata = csr_rdata;
    if (csr_ack !== 1'b1) begin
      fail($sformatf("%s 0x%03h not acknowledged", write ? "write" : "read", addr));
      rdata = 'x;
    end else if (waited > 16) begin
      fail($sformatf("%s 0x%03h acknowledged after %0d csr_clk cycles", write ? "write" : "read", addr, waited));
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    access(1'b1, addr, wdata, ignored);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  task automatic write_entry(input int index, input logic [63:0] entry);
    write(BARRIER_INDEX, 32'(index));
    write(BARRIER_HI, entry[63:32]);
    write(BARRIER_LO, entry[31:0]);
  endtask

  task automatic read_entry(input int index, output logic [63:0] entry);
    logic [31:0] word;
    write(BARRIER_INDEX, 32'(index));
    access(1'b0, BARRIER_LO, 32'd0, word);
    entry[31:0] = word;
    access(1'b0, BARRIER_HI, 32'd0, word);
    entry[63:32] = word;
  endtask

  // ARRIVAL TRAFFIC
  // Arrivals alternate between counters 1 and 3 with N = 0xFFFF, so the bank of counter 5 is busy
  // every cycle and no arrival completes.
  bit traffic_on = 1'b0;

  task automatic traffic();
    int turn;
    turn = 0;
    sn_opcode = OPCODE_ARRIVE;
    sn_data = {48'd0, 16'hFFFF};
    sn_addr = TRAFFIC_FLAG[0];
    while (traffic_on) begin
      sn_valid = 1'b1;
      @(negedge clk);
      if (sn_time == $realtime - 588) begin
        turn ^= 1;
        sn_addr = TRAFFIC_FLAG[turn];
      end
    end
    sn_valid = 1'b0;
  endtask

  // COUNTER CARRIES
  // One carry delays the start by a single clk cycle, which at these periods never spans a csr_clk
  // edge. A STORE, an ARRIVE and a registration at three successive clk edges carry out of three
  // preloaded counters in turn, so the start waits three cycles after the request is seen.
  task automatic carries(input realtime take_edge);
    realtime first_edge;
    first_edge = clk_rise;
    while (first_edge + 1176 < take_edge)
      first_edge += 1176;
    while ($realtime + 588 < first_edge)
      @(negedge clk);
    sn_valid = 1'b1;
    sn_opcode = OPCODE_STORE;
    sn_addr = CARRY_STORE;
    sn_data = 64'h1;
    @(negedge clk);
    sn_opcode = OPCODE_ARRIVE;
    sn_addr = CARRY_FLAG;
    sn_data = {48'd0, 16'hFFFF};
    @(negedge clk);
    sn_valid = 1'b0;
    wr_valid = 1'b1;
    wr_addr = CARRY_WAIT;
    wr_waiter = wr_waiter + 16'd1;
    @(negedge clk);
    wr_valid = 1'b0;
    if (store_time != first_edge || sn_time != first_edge + 1176 || wr_time != first_edge + 2352)
      fail($sformatf("bench: carry events at %0t, %0t and %0t ps, planned from %0t ps", store_time, sn_time, wr_time,
                     first_edge));
  endtask

  // CUT CASE
  // The cut request is driven at a csr_clk falling edge and taken at the rising edge after it.
  // csr_rst_n falls offset cycles from that edge, early or late in the cycle, and stays low for
  // three csr_clk periods. Offsets up to -3 put the request inside the reset, where it is ignored.
  int      case_count = 0;
  realtime lead_least;
  realtime lead_most;

  typedef struct {
    int cases;
    int acked;
    int ignored;
    int open;
    int performed;                // cut writes that took effect
  } tally_t;

  tally_t tally [3];

  function automatic string sweep_name(input int sweep);
    return (sweep == 0) ? "a" : (sweep == 1) ? "b" : "c";
  endfunction

  task automatic cut_case(input int sweep, input int offset, input int variant);
    logic [31:0] old_low;
    logic [31:0] old_high;
    logic [31:0] new_high;
    logic [31:0] cut_data;
    logic [11:0] cut_addr;
    logic [31:0] value;
    logic [63:0] entry;
    realtime     take_edge;
    realtime     clk_lead;
    int          acks_before;
    bit          acked;
    bit          ignored;
    bit          done;
    int          fall_delay;

    label = $sformatf("sweep %s offset %0d variant %0d", sweep_name(sweep), offset, variant);
    clk_stretch = 2 * ((case_count * 211 + variant * 293) % 588);
    fall_delay = (variant % 2 == 0) ? 1000 : 3500;
    old_high = 32'h1100_0000 | 32'(case_count);
    old_low = 32'h2200_0000 | 32'(case_count);
    new_high = 32'h3300_0000 | 32'(case_count);

    // SETUP
    write_entry(5, {old_high, old_low});
    case (sweep)
      0: begin
        write(BARRIER_HI, new_high);
        cut_addr = BARRIER_LO;
        cut_data = 32'hFFFF_FFFF;
      end
      1: begin
        cut_addr = BARRIER_HI;
        cut_data = new_high;
      end
      default: begin
        for (int c = STORES; c <= ARRIVALS; c++) begin
          write(COUNTER[c], 32'h0000_FFFF);
          counter_model[c] = 32'h0000_FFFF;
        end
        counter_model[FLAGS] = 32'h0F00_0000 | 32'(case_count);
        write(COUNTER[FLAGS], counter_model[FLAGS]);
        cut_addr = COUNTER[FLAGS];
        cut_data = 32'h5A00_A500 | 32'(case_count);
      end
    endcase
    store_count = 0;
    wait_count = 0;
    arrive_count = 0;
    if (sweep != 2) begin
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
    end

    // CUT
    @(negedge csr_clk);
    take_edge = $realtime + 5 * 5000 + 2500;
    clk_lead = clk_rise;
    while (clk_lead + 1176 < take_edge)
      clk_lead += 1176;
    clk_lead = take_edge - clk_lead;
    label = $sformatf("%s (clk edge %0t ps before the request edge)", label, clk_lead);
    if (clk_lead < lead_least)
      lead_least = clk_lead;
    if (clk_lead > lead_most)
      lead_most = clk_lead;
    acks_before = acks;
    cut_window = 1'b1;
    fork
      begin
        repeat (5) @(negedge csr_clk);
        csr_req = 1'b1;
        csr_write = 1'b1;
        csr_addr = cut_addr;
        csr_wdata = cut_data;
        @(negedge csr_clk);
        csr_req = 1'b0;
      end
      begin
        #(take_edge + offset * 5000 + fall_delay - $realtime);
        csr_rst_n = 1'b0;
        edges_since_fall = 0;
        quiet = 1'b1;
        #15000;
        csr_rst_n = 1'b1;
      end
      if (sweep == 2)
        carries(take_edge);
    join

    // RECOVERY
    // The first request from the fourth csr_clk edge after the release must be served.
    #1;
    repeat (3) @(posedge csr_clk);
    acked = acks != acks_before;
    ignored = offset <= -3;
    if (acked && ignored)
      fail("a request made inside the reset was acknowledged");
    quiet = 1'b0;
    cut_window = 1'b0;
    write(BARRIER_INDEX, 32'd5);
    traffic_on = 1'b0;
    repeat (4) @(negedge clk);

    // OUTCOME
    // Whole or not at all. An acknowledged write has taken effect and an ignored one has not.
    case (sweep)
      0: begin
        access(1'b0, BARRIER_LO, 32'd0, value);
        entry[31:0] = value;
        access(1'b0, BARRIER_HI, 32'd0, value);
        entry[63:32] = value;
        done = entry === {new_high, cut_data};
        if (!done && entry !== {old_high, old_low})
          fail($sformatf("entry 5 is %h, neither %h before nor %h after the write", entry, {old_high, old_low},
                         {new_high, cut_data}));
      end
      1: begin
        expect_read(BARRIER_LO, old_low, "entry 5 low word after a holding register write");
        expect_read(BARRIER_HI, old_high, "entry 5 high word after a holding register write");
        write(BARRIER_LO, 32'h4400_0000 | 32'(case_count));
        access(1'b0, BARRIER_HI, 32'd0, value);
        done = value === cut_data;
        if (!done && value !== old_high)
          fail($sformatf("holding register is %h, neither %h before nor %h after the write", value, old_high,
                         cut_data));
        expect_read(BARRIER_LO, 32'h4400_0000 | 32'(case_count), "entry 5 low word after the probe write");
      end
      default: begin
        access(1'b0, COUNTER[FLAGS], 32'd0, value);
        done = value === cut_data;
        if (!done && value !== counter_model[FLAGS])
          fail($sformatf("FLAG_COUNT is %h, neither %h before nor %h after the write", value, counter_model[FLAGS],
                         cut_data));
        if (done)
          counter_model[FLAGS] = cut_data;
      end
    endcase
    if (acked && !done)
      fail("the write was acknowledged but did not take effect");
    if (ignored && done)
      fail("a write made inside the reset took effect");

    // OTHER REGISTERS
    counter_model[STORES] += 32'(store_count);
    counter_model[WAITS] += 32'(wait_count);
    counter_model[ARRIVALS] += 32'(arrive_count);
    expect_read(ID, 32'h4657_0041, "ID");
    expect_read(CONTROL, 32'd1, "CONTROL");
    expect_read(TOP_STICKY, 32'd0, "TOP_STICKY");
    for (int k = 0; k < 4; k++)
      expect_read(SLICE_STICKY + 12'(4 * k), 32'd0, $sformatf("SLICE_STICKY[%0d]", k));
    for (int c = 0; c < 5; c++)
      expect_read(COUNTER[c], counter_model[c], $sformatf("counter 0x%03h", COUNTER[c]));
    expect_read(BARRIER_INDEX, 32'd5, "BARRIER_INDEX");
    foreach (TRAFFIC_FLAG[t]) begin
      read_entry(int'(barrier_index(TRAFFIC_FLAG[t])), entry);
      if (entry !== {34'd0, 16'(arrivals[barrier_index(TRAFFIC_FLAG[t])]), 14'd0})
        fail($sformatf("entry %0d is %h after %0d arrivals", barrier_index(TRAFFIC_FLAG[t]), entry,
                       arrivals[barrier_index(TRAFFIC_FLAG[t])]));
    end
    read_entry(int'(barrier_index(CARRY_FLAG)), entry);
    if (entry !== {34'd0, 16'(arrivals[barrier_index(CARRY_FLAG)]), 14'd0})
      fail($sformatf("entry %0d is %h after %0d arrivals", barrier_index(CARRY_FLAG), entry,
                     arrivals[barrier_index(CARRY_FLAG)]));
    read_entry(4, entry);
    if (entry !== 64'h4444_4444_0404_0404)
      fail($sformatf("entry 4 is %h", entry));
    read_entry(7, entry);
    if (entry !== 64'h7777_7777_0707_0707)
      fail($sformatf("entry 7 is %h", entry));

    tally[sweep].cases++;
    tally[sweep].acked += int'(acked);
    tally[sweep].ignored += int'(ignored);
    tally[sweep].open += int'(!acked && !ignored);
    tally[sweep].performed += int'(!acked && !ignored && done);
    case_count++;
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $error("top_csr_cut_tb: no end after 2 ms");
    $finish;
  end

  int uses_cut_before;
  int uses_reset_inside_before;
  int uses_carry_before;
  int uses_bank_wait_before;
  int violations_before;

  initial begin
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    sn_valid = 1'b0;
    sn_addr = '0;
    sn_data = '0;
    sn_opcode = OPCODE_ARRIVE;
    wr_valid = 1'b0;
    wr_addr = '0;
    wr_waiter = '0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    repeat (4) @(negedge csr_clk);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    wait (sn_ready === 1'b1 && wr_ready === 1'b1);
    repeat (80) @(negedge csr_clk);

    for (int c = 0; c < 5; c++)
      counter_model[c] = 32'd0;
    write_entry(4, 64'h4444_4444_0404_0404);
    write_entry(7, 64'h7777_7777_0707_0707);

    for (int sweep = 0; sweep < 3; sweep++) begin
      uses_cut_before = uses_cut;
      uses_reset_inside_before = uses_reset_inside;
      uses_carry_before = uses_carry;
      uses_bank_wait_before = uses_bank_wait;
      violations_before = violations;
      tally[sweep] = '{0, 0, 0, 0, 0};
      lead_least = 1176;
      lead_most = 0;
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        for (int variant = 0; variant < VARIANTS; variant++)
          cut_case(sweep, offset, variant);
      label = $sformatf("sweep %s", sweep_name(sweep));
      $display("sweep %s: %0d cases, %0d acknowledged, %0d ignored, %0d cut, clk edge %0t ps to %0t ps before request",
               sweep_name(sweep), tally[sweep].cases, tally[sweep].acked, tally[sweep].ignored, tally[sweep].open,
               lead_least, lead_most);
      $display("sweep %s: %0d uses of the cut access, %0d with a port reset edge inside, %0d waited for the bank",
               sweep_name(sweep), uses_cut - uses_cut_before, uses_reset_inside - uses_reset_inside_before,
               uses_bank_wait - uses_bank_wait_before);
      $display("sweep %s: %0d cut writes took effect, %0d uses started behind a carry, %0d held field changes",
               sweep_name(sweep), tally[sweep].performed, uses_carry - uses_carry_before,
               violations - violations_before);
      if (tally[sweep].open == 0 || tally[sweep].acked == 0)
        fail("no case of the sweep was cut, or none was acknowledged");
      if (sweep != 1 && uses_reset_inside == uses_reset_inside_before)
        fail("no port reset edge fell inside a use of the held access");
      if (sweep == 0 && uses_bank_wait == uses_bank_wait_before)
        fail("the barrier write never waited for its bank");
      if (sweep == 2 && uses_carry - uses_carry_before != uses_cut - uses_cut_before)
        fail("a use of the cut write started with no carry pending");
    end

    label = "end";
    if (errors == 0)
      $display("PASS top_csr_cut_tb");
    else
      $error("top_csr_cut_tb: %0d errors", errors);
    $finish;
  end

endmodule
