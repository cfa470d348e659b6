`timescale 1ns / 1ps

module fwe_tb;
  import fwe_pkg::*;
  import fwe_tb_pkg::*;
  import fwe_model_pkg::*;

  // CLOCKS
  real clk_period = 1.176;
  real csr_period = 5.0;
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) clk_period = value;
    #(clk_period / 2.0);
    forever begin
      clk = ~clk;
      #(clk_period / 2.0);
    end
  end

  // The register clock starts off the core clock's grid so that edges of the
  // two rarely coincide.
  initial begin
    #1.3;
    forever begin
      csr_clk = ~csr_clk;
      #(csr_period / 2.0);
    end
  end

  // DESIGN
  logic sn_valid = 1'b0;
  logic sn_ready;
  logic [45:0] sn_addr = '0;
  logic [63:0] sn_data = '0;
  logic [7:0] sn_mask = '0;
  logic [1:0] sn_opcode = '0;
  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [45:0] wr_addr = '0;
  logic [63:0] wr_value = '0;
  logic [1:0] wr_cond = '0;
  logic [15:0] wr_waiter = '0;
  logic fs_valid;
  logic fs_ready = 1'b1;
  logic [45:0] fs_addr;
  logic [63:0] fs_data;
  logic [7:0] fs_mask;
  logic wk0_valid;
  logic wk0_ready = 1'b1;
  logic [15:0] wk0_waiter;
  logic [1:0] wk0_reason;
  logic [7:0] wk0_seq;
  logic wk1_valid;
  logic wk1_ready = 1'b1;
  logic [15:0] wk1_waiter;
  logic [1:0] wk1_reason;
  logic [7:0] wk1_seq;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // OUTPUT SAMPLES
  // Outputs are sampled at the falling edge, where a netlist with zero-delay
  // cell models has settled, and used at the next rising edge.
  logic sn_ready_s = 1'b0;
  logic wr_ready_s = 1'b0;
  logic fs_valid_s = 1'b0;
  logic [45:0] fs_addr_s = '0;
  logic [63:0] fs_data_s = '0;
  logic [7:0] fs_mask_s = '0;
  logic wk_valid_s[2] = '{1'b0, 1'b0};
  logic [15:0] wk_waiter_s[2] = '{16'h0, 16'h0};
  logic [1:0] wk_reason_s[2] = '{2'h0, 2'h0};
  logic [7:0] wk_seq_s[2] = '{8'h0, 8'h0};
  logic [19:0] scan_out_s = '0;
  logic csr_ack_s = 1'b0;
  logic [31:0] csr_rdata_s = '0;

  // BENCH STATE
  fwe_model model = new();
  fwe_stimulus stim = new(model, 2);
  fwe_random rng_drive = new(1);
  fwe_random rng_test = new(3);
  longint cycle = 0;
  longint csr_edge = 0;
  string test_name = "";
  string case_name = "";
  int case_errors = 0;
  int cases_failed = 0;
  bit finished = 1'b0;
  longint trace_from = -1;
  longint trace_to = -1;
  string corrupt_field = "";
  int corrupt_at = 50;
  int corrupt_seen = 0;

  function automatic void fail(input string message);
    model.fail(message);
  endfunction

  bit traffic_on = 1'b0;
  bit csr_background = 1'b0;

  // DRIVERS
  sn_item_t sn_current = '0;
  wr_item_t wr_current = '0;
  int sn_gap_percent = 0;
  int wr_gap_percent = 0;
  longint accept_cycle[int];
  longint sn_accepts = 0;
  longint wr_accepts = 0;
  longint sn_accepts_by_slice[SLICES] = '{0, 0, 0, 0};
  longint last_sn_accept = -100;
  longint wakes_seen = 0;
  longint flags_seen = 0;

  // READY PATTERNS
  // Mode 0 always ready, 1 random with the given percentage, 2 a rotating
  // 32-bit pattern, 3 never ready.
  int wk_ready_mode[2] = '{0, 0};
  int wk_ready_percent[2] = '{100, 100};
  logic [31:0] wk_ready_pattern[2] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
  int fs_ready_mode = 0;
  int fs_ready_percent = 100;
  logic [31:0] fs_ready_pattern = 32'hFFFF_FFFF;

  function automatic logic next_ready(input int mode, input int percent, input logic [31:0] pattern);
    case (mode)
      0: return 1'b1;
      1: return rng_drive.chance(percent);
      2: return pattern[0];
      default: return 1'b0;
    endcase
  endfunction

  function automatic void all_ready();
    wk_ready_mode[0] = 0;
    wk_ready_mode[1] = 0;
    fs_ready_mode = 0;
  endfunction

  // RESET TRACKING
  // A reset takes effect at the third or fourth rising edge after it falls.
  // Transfers up to the fourth edge are judged against the old state, which
  // is then dropped; from the fifth edge every output must show the reset.
  int core_age = 0;                 // edges since rst_n fell, counting on after its release
  logic rst_n_last = 1'b1;
  longint core_release_cycle = -1000;
  longint init_seen_cycle = -1;
  longint since_core_release = 1000000;
  bit monitor_on = 1'b0;
  bit control_accept = 1'b1;
  longint accept_off_cycle = -1;
  bit wk_hold[2] = '{1'b0, 1'b0};
  logic [25:0] wk_held[2];
  bit fs_hold = 1'b0;
  logic [117:0] fs_held;

  // REGISTER PORT
  bit csr_lock = 1'b0;
  real csr_timed_at = 0.0;
  bit csr_timed_pending = 1'b0;
  bit csr_command_pending = 1'b0;
  bit csr_command_write = 1'b0;
  logic [11:0] csr_command_addr = '0;
  logic [31:0] csr_command_wdata = '0;
  bit csr_raw_pending = 1'b0;
  bit csr_raw_write = 1'b0;
  logic [11:0] csr_raw_addr = '0;
  logic [31:0] csr_raw_wdata = '0;
  int csr_token = 0;
  bit csr_result_acked = 1'b0;
  logic [31:0] csr_result_data = '0;
  bit csr_driving_command = 1'b0;

  bit csr_outstanding = 1'b0;
  bit csr_out_command = 1'b0;
  bit csr_out_may_ignore = 1'b0;
  bit csr_out_must_ignore = 1'b0;
  bit csr_out_stale = 1'b0;
  bit csr_out_write = 1'b0;
  logic [11:0] csr_out_addr = '0;
  logic [31:0] csr_out_wdata = '0;
  longint csr_out_edge = 0;
  longint csr_out_cycle = 0;
  longint csr_out_processed = 0;
  longint csr_prev_cycle = 0;
  bit csr_any_reset_last = 1'b0;
  int csr_reset_age = 0;            // csr_clk edges since a reset fell, counting on after the release
  longint csr_since_release = 1000000;
  bit csr_monitor_on = 1'b0;
  bit csr_rdata_zero = 1'b0;
  int csr_ignored = 0;
  int csr_acked = 0;
  int csr_unacked = 0;
  int csr_timeout = 16;

  // Register state that the bench tracks on its own.
  logic [8:0] barrier_index_options[$];
  logic [31:0] barrier_hold = '0;

  function automatic void csr_reset_registers();
    barrier_index_options.delete();
    barrier_index_options.push_back(9'h0);
    barrier_hold = '0;
  endfunction

  function automatic void csr_complete(input bit acked, input logic [31:0] data, input longint ack_cycle);
    if (acked && !csr_out_stale)
      csr_effect(csr_out_write, csr_out_addr, csr_out_wdata, data, csr_out_cycle, ack_cycle, csr_out_processed);
    else if (!acked && csr_out_write && !csr_out_stale)
      csr_lost_write(csr_out_addr, csr_out_wdata);
    if (acked && csr_out_stale && !csr_out_write && {csr_out_addr[11:2], 2'b00} == REG_ID && data !== ID_REVISION_A)
      fail($sformatf("ID reads %08h", data));
    if (acked) csr_acked++;
    else csr_unacked++;
    if (csr_out_command) begin
      csr_result_acked = acked;
      csr_result_data = data;
      csr_token++;
    end
    csr_outstanding = 1'b0;
    csr_out_stale = 1'b0;
  endfunction

  always @(posedge csr_clk) begin
    bit any_reset;
    csr_edge++;
    any_reset = !rst_n || !csr_rst_n;
    if (any_reset) begin
      csr_reset_age = csr_any_reset_last ? csr_reset_age + 1 : 1;
      csr_since_release = 0;
    end else begin
      if (csr_reset_age > 0 && csr_reset_age < 1000) csr_reset_age++;
      csr_since_release++;
    end
    csr_any_reset_last = any_reset;

    // REQUEST SAMPLED AT THIS EDGE
    if (csr_req) begin
      if (!csr_outstanding) begin
        csr_outstanding = 1'b1;
        csr_out_command = csr_driving_command;
        csr_out_write = csr_write;
        csr_out_addr = csr_addr;
        csr_out_wdata = csr_wdata;
        csr_out_edge = csr_edge;
        csr_out_cycle = cycle;
        csr_out_processed = model.barrier.processed;
        csr_out_stale = 1'b0;
        csr_out_must_ignore = !any_reset && csr_since_release <= 2;
        if (csr_write && {csr_addr[11:2], 2'b00} == REG_CONTROL && csr_wdata[0]) accept_off_cycle = -1;
        csr_out_may_ignore = any_reset || csr_since_release <= 3 || (csr_reset_age > 0 && csr_reset_age <= 5);
      end else begin
        csr_ignored++;
      end
      csr_driving_command = 1'b0;
    end

    // ACKNOWLEDGE
    if (csr_monitor_on) begin
      if ($isunknown(csr_ack_s)) fail("csr_ack unknown");
      if (csr_ack_s === 1'b1) begin
        if (!csr_outstanding || csr_out_edge == csr_edge) begin
          fail("csr_ack without an outstanding request");
        end else if (csr_out_must_ignore) begin
          fail("csr_ack for a request in the first two csr_clk edges after a reset release");
          csr_complete(1'b0, '0, cycle);
        end else begin
          if (csr_edge - csr_out_edge > csr_timeout)
            fail($sformatf("csr_ack %0d cycles after the request", csr_edge - csr_out_edge));
          if ($isunknown(csr_rdata_s)) fail("csr_rdata unknown in an acknowledge");
          if (csr_out_write && csr_rdata_s !== 32'h0) fail($sformatf("csr_rdata %08h on a write acknowledge", csr_rdata_s));
          csr_rdata_zero = 1'b0;
          csr_complete(1'b1, csr_rdata_s, csr_prev_cycle);
        end
      end
      if (csr_rdata_zero && csr_rdata_s !== 32'h0) begin
        fail($sformatf("csr_rdata %08h after a reset and before the first acknowledge", csr_rdata_s));
        csr_rdata_zero = 1'b0;
      end
      if (csr_outstanding && csr_edge - csr_out_edge > csr_timeout + 4) begin
        if (!csr_out_may_ignore)
          fail($sformatf("no csr_ack for the %s of %03h", csr_out_write ? "write" : "read", csr_out_addr));
        csr_complete(1'b0, '0, cycle);
      end
    end

    // RESET TAKES EFFECT
    if (csr_reset_age == 4) begin
      if (csr_outstanding) csr_complete(1'b0, '0, cycle);
      csr_rdata_zero = 1'b1;
      csr_monitor_on = 1'b1;
    end

    // DRIVE
    if (csr_req) begin
      csr_req <= 1'b0;
      csr_write <= rng_drive.chance(50);
      csr_addr <= rng_drive.word64();
      csr_wdata <= rng_drive.word64();
    end else if (csr_raw_pending) begin
      csr_raw_pending = 1'b0;
      csr_req <= 1'b1;
      csr_write <= csr_raw_write;
      csr_addr <= csr_raw_addr;
      csr_wdata <= csr_raw_wdata;
    end else if ((csr_command_pending && !csr_outstanding) ||
                 (csr_timed_pending && !csr_outstanding && $realtime + csr_period > csr_timed_at)) begin
      csr_command_pending = 1'b0;
      csr_timed_pending = 1'b0;
      csr_driving_command = 1'b1;
      csr_req <= 1'b1;
      csr_write <= csr_command_write;
      csr_addr <= csr_command_addr;
      csr_wdata <= csr_command_wdata;
    end
    csr_prev_cycle = cycle;
  end

  // REGISTER EXPECTATIONS
  function automatic int counter_of(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_STORE_COUNT: return COUNT_STORE;
      REG_WAIT_COUNT: return COUNT_WAIT;
      REG_ARRIVE_COUNT: return COUNT_ARRIVE;
      REG_WAKE_COUNT: return COUNT_WAKE;
      REG_FLAG_COUNT: return COUNT_FLAG;
      default: return -1;
    endcase
  endfunction

  function automatic bit init_done_certain(input longint request_cycle);
    return init_seen_cycle > core_release_cycle && request_cycle > init_seen_cycle;
  endfunction

  function automatic bit init_done_impossible(input longint ack_cycle);
    return ack_cycle < core_release_cycle + INIT_CYCLES;
  endfunction

  function automatic void check_sticky_bit(input string name, input logic value, fwe_sticky sticky,
                                           input longint request_cycle, input longint ack_cycle);
    if (value === 1'b0 && sticky.must_be_set(request_cycle)) fail($sformatf("%s reads 0, its event came before the read", name));
    if (value === 1'b1 && !sticky.may_be_set(ack_cycle)) fail($sformatf("%s reads 1 with no event since its clear", name));
    if ($isunknown(value)) fail($sformatf("%s unknown", name));
  endfunction

  function automatic void csr_effect(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [31:0] data,
                                     input longint request_cycle, input longint ack_cycle, input longint processed);
    logic [11:0] offset;
    int counter;
    offset = {addr[11:2], 2'b00};
    counter = counter_of(addr);
    if (write) begin
      if (offset == REG_CONTROL) begin
        control_accept = wdata[0];
        accept_off_cycle = wdata[0] ? -1 : ack_cycle;
      end else if (offset == REG_TOP_STICKY) begin
        if (wdata[0]) model.top_collision.cleared(request_cycle, ack_cycle);
        if (wdata[1]) model.top_bad_opcode.cleared(request_cycle, ack_cycle);
      end else if (offset >= REG_SLICE_STICKY && offset < REG_SLICE_STICKY + 16) begin
        if (wdata[0]) model.slice_full[offset[3:2]].cleared(request_cycle, ack_cycle);
        if (wdata[1]) model.slice_records[offset[3:2]].cleared(request_cycle, ack_cycle);
      end else if (counter >= 0) begin
        model.counters[counter].write(wdata, request_cycle, ack_cycle);
      end else if (offset == REG_BARRIER_INDEX) begin
        barrier_index_options.delete();
        barrier_index_options.push_back(wdata[8:0]);
      end else if (offset == REG_BARRIER_HI) begin
        barrier_hold = wdata;
      end else if (offset == REG_BARRIER_LO) begin
        if (barrier_index_options.size() != 1) fail("bench: barrier entry write with an unknown index");
        else if (init_done_certain(request_cycle))
          model.barrier.write_entry(int'(barrier_index_options[0]), {barrier_hold, wdata});
        else if (!init_done_impossible(ack_cycle)) fail("bench: barrier entry write while INIT_DONE is uncertain");
      end
      return;
    end

    case (offset)
      REG_ID: if (data !== ID_REVISION_A) fail($sformatf("ID reads %08h, expected %08h", data, ID_REVISION_A));
      REG_CONTROL: if (data !== {31'h0, control_accept}) fail($sformatf("CONTROL reads %08h, expected %08h", data, control_accept));
      REG_STATUS: begin
        if (data[31:1] !== 0) fail($sformatf("STATUS reads %08h, reserved bits set", data));
        if (data[0] === 1'b1 && init_done_impossible(ack_cycle))
          fail($sformatf("STATUS.INIT_DONE set %0d cycles after the reset release", ack_cycle - core_release_cycle));
        if (data[0] === 1'b0 && request_cycle > core_release_cycle + 300 + 8)
          fail($sformatf("STATUS.INIT_DONE still 0 %0d cycles after the reset release", request_cycle - core_release_cycle));
        if (data[0] === 1'b0 && init_done_certain(request_cycle)) fail("STATUS.INIT_DONE 0 after the ports were ready");
        if (data[0] === 1'b1 && init_seen_cycle < core_release_cycle) init_seen_cycle = ack_cycle;
      end
      REG_TOP_STICKY: begin
        if (data[31:2] !== 0) fail($sformatf("TOP_STICKY reads %08h, reserved bits set", data));
        check_sticky_bit("TOP_STICKY.BARRIER_COLLISION", data[0], model.top_collision, request_cycle, ack_cycle);
        check_sticky_bit("TOP_STICKY.BAD_OPCODE", data[1], model.top_bad_opcode, request_cycle, ack_cycle);
      end
      REG_BARRIER_INDEX: begin
        bit found;
        found = 1'b0;
        foreach (barrier_index_options[i]) if (data === {23'h0, barrier_index_options[i]}) found = 1'b1;
        if (!found) fail($sformatf("BARRIER_INDEX reads %08h, expected %03h", data, barrier_index_options[0]));
        else begin
          barrier_index_options.delete();
          barrier_index_options.push_back(data[8:0]);
        end
      end
      REG_BARRIER_LO, REG_BARRIER_HI: begin
        bit high;
        bit fits;
        int index;
        high = (offset == REG_BARRIER_HI);
        index = int'(barrier_index_options[0]);
        fits = 1'b0;
        if (init_done_impossible(ack_cycle)) begin
          fits = (data === 32'h0);
        end else begin
          fwe_entry_history history;
          history = model.barrier.history[index];
          for (int i = 0; i < history.value.size(); i++) begin
            longint from;
            longint to;
            logic [31:0] half;
            from = history.arrival[i];
            to = (i + 1 < history.value.size()) ? history.arrival[i + 1] - 1 : model.barrier.arrivals;
            half = high ? history.value[i][63:32] : history.value[i][31:0];
            if (to >= processed && half === data) fits = 1'b1;
          end
          if (!init_done_certain(request_cycle) && data === 32'h0) fits = 1'b1;
        end
        if (barrier_index_options.size() != 1) fits = 1'b1;
        if (!fits)
          fail($sformatf("BARRIER_%s of counter %03h reads %08h, entry now %016h", high ? "HI" : "LO", index, data,
                         model.barrier.entry[index]));
      end
      default: begin
        if (offset >= REG_SLICE_STICKY && offset < REG_SLICE_STICKY + 16) begin
          int slice;
          slice = int'(offset[3:2]);
          if (data[31:2] !== 0) fail($sformatf("SLICE_STICKY[%0d] reads %08h, reserved bits set", slice, data));
          check_sticky_bit($sformatf("SLICE_STICKY[%0d].REFUSED_FULL", slice), data[0], model.slice_full[slice], request_cycle, ack_cycle);
          check_sticky_bit($sformatf("SLICE_STICKY[%0d].REFUSED_RECORDS", slice), data[1], model.slice_records[slice], request_cycle, ack_cycle);
        end else if (counter >= 0) begin
          logic [31:0] low;
          logic [31:0] high;
          if (!model.counters[counter].read_fits(data, request_cycle, ack_cycle, low, high))
            fail($sformatf("counter at %03h reads %08h, expected %08h..%08h", offset, data, low, high));
        end else if (data !== 32'h0) begin
          fail($sformatf("unmapped address %03h reads %08h", addr, data));
        end
      end
    endcase
  endfunction

  function automatic void csr_lost_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [11:0] offset;
    offset = {addr[11:2], 2'b00};
    if (offset == REG_BARRIER_INDEX) barrier_index_options.push_back(wdata[8:0]);
    else if (offset != REG_ID && offset != REG_STATUS) fail($sformatf("bench: lost write to %03h leaves its register unknown", offset));
  endfunction

  // REGISTER ACCESS SERVICE
  // Accesses from every caller are queued and served by one process, so that
  // the simulator does not copy the handshake into each caller.
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit timed;
    real at;
  } csr_request_t;

  csr_request_t csr_requests[$];
  int csr_requested = 0;
  int csr_served = 0;
  logic [31:0] csr_served_data[int];
  bit csr_served_acked[int];

  initial forever begin
    csr_request_t request;
    int token;
    while (csr_requests.size() == 0) @(negedge csr_clk);
    request = csr_requests.pop_front();
    @(negedge csr_clk);
    while (csr_lock) @(negedge csr_clk);
    csr_lock = 1'b1;
    while (csr_command_pending || csr_outstanding || csr_timed_pending) @(negedge csr_clk);
    csr_command_write = request.write;
    csr_command_addr = request.addr;
    csr_command_wdata = request.wdata;
    token = csr_token;
    if (request.timed) begin
      csr_timed_at = request.at;
      csr_timed_pending = 1'b1;
    end else begin
      csr_command_pending = 1'b1;
    end
    while (csr_token == token) @(negedge csr_clk);
    csr_served_data[csr_served] = csr_result_data;
    csr_served_acked[csr_served] = csr_result_acked;
    csr_served++;
    csr_lock = 1'b0;
  end

  task automatic csr_request(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit timed, input real at,
                             output logic [31:0] rdata, output bit acked);
    csr_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.timed = timed;
    request.at = at;
    ticket = csr_requested++;
    csr_requests.push_back(request);
    while (csr_served <= ticket) @(negedge csr_clk);
    rdata = csr_served_data[ticket];
    acked = csr_served_acked[ticket];
    csr_served_data.delete(ticket);
    csr_served_acked.delete(ticket);
  endtask

  task automatic csr_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    csr_request(write, addr, wdata, 1'b0, 0.0, rdata, acked);
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data);
    bit acked;
    csr_access(1'b0, addr, 32'h0, data, acked);
  endtask

  task automatic csr_write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    csr_access(1'b1, addr, data, unused, acked);
  endtask

  task automatic csr_check(input logic [11:0] addr);
    logic [31:0] data;
    csr_read(addr, data);
  endtask

  // TRAFFIC HELPERS
  function automatic int wait_on(input logic [45:0] addr, input logic [1:0] cond, input logic [63:0] value);
    return stim.wait_on(addr, cond, value);
  endfunction

  function automatic int push_wait(input logic [45:0] addr, input logic [1:0] cond, input logic [63:0] value,
                                   input logic [15:0] waiter);
    return stim.push_wait(addr, cond, value, waiter);
  endfunction

  function automatic int push_sn(input logic [45:0] addr, input logic [63:0] data, input logic [7:0] mask, input logic [1:0] opcode);
    return stim.push_sn(addr, data, mask, opcode);
  endfunction

  function automatic int store(input logic [45:0] addr, input logic [63:0] data);
    return stim.store(addr, data);
  endfunction

  function automatic int arrive(input logic [45:0] addr, input int expected, input logic [47:0] generation);
    return stim.arrive(addr, expected, generation);
  endfunction

  function automatic logic [45:0] flag_in(input int slice, input int set, input int tag, input int word);
    return line_address(slice, set, 31'(tag), word);
  endfunction

  function automatic logic [45:0] barrier_flag(input int index, input int slice, input int seed);
    return stim.barrier_flag(index, slice, seed);
  endfunction

  function automatic bit ops_pending();
    return stim.sn_queue.size() != 0 || stim.wr_queue.size() != 0 || sn_valid || wr_valid;
  endfunction

  function automatic bit outputs_busy();
    return wk_valid_s[0] === 1'b1 || wk_valid_s[1] === 1'b1 || fs_valid_s === 1'b1;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_sent_body(input int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (ops_pending()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ops not accepted within %0d cycles (sn queue %0d, wr queue %0d)", limit, stim.sn_queue.size(), stim.wr_queue.size()));
        stim.sn_queue.delete();
        stim.wr_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_accepted(input int uid, input int limit = 20000);
    int waited;
    waited = 0;
    while (!accept_cycle.exists(uid)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("op uid %0d not accepted within %0d cycles", uid, limit));
        return;
      end
    end
  endtask

  task automatic wait_done(input int uid, input int limit = 20000);
    int waited;
    waited = 0;
    while (!model.is_done(uid)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("registration uid %0d not woken or refused within %0d cycles", uid, limit));
        return;
      end
    end
  endtask

  // Stop traffic, let every walk finish and check the quiescent state.

  task automatic drain_body();
    bit saved_traffic;
    int saved_wk_mode[2];
    int saved_fs_mode;
    int quiet;
    int limit;
    int waited;
    saved_traffic = traffic_on;
    traffic_on = 1'b0;
    saved_wk_mode = wk_ready_mode;
    saved_fs_mode = fs_ready_mode;
    all_ready();
    wait_sent_body(20000);
    limit = 0;
    for (int s = 0; s < SLICES; s++) if (model.walk_work(s) > limit) limit = model.walk_work(s);
    limit = 200 + 2 * limit;
    if (limit > 8192 + 200) limit = 8192 + 200;
    quiet = 0;
    waited = 0;
    while (quiet < limit) begin
      @(negedge clk);
      waited++;
      quiet = outputs_busy() ? 0 : quiet + 1;
      if (waited > 40000) begin
        fail("outputs still busy 40000 cycles into a drain");
        break;
      end
    end
    model.drain();
    wk_ready_mode = saved_wk_mode;
    fs_ready_mode = saved_fs_mode;
    traffic_on = saved_traffic;
  endtask

  // Draining and waiting for the drivers are served by one process each, for
  // the same reason as register accesses.
  int drain_requested = 0;
  int drain_served = 0;
  int sent_requested = 0;
  int sent_served = 0;
  int sent_limit = 20000;

  initial forever begin
    while (drain_requested <= drain_served) @(negedge clk);
    drain_body();
    drain_served++;
  end

  initial forever begin
    while (sent_requested <= sent_served) @(negedge clk);
    wait_sent_body(sent_limit);
    sent_served++;
  end

  task automatic drain();
    int ticket;
    ticket = drain_requested++;
    while (drain_served <= ticket) @(negedge clk);
  endtask

  task automatic wait_sent(input int limit = 20000);
    int ticket;
    sent_limit = limit;
    ticket = sent_requested++;
    while (sent_served <= ticket) @(negedge clk);
  endtask

  // RESETS

  task automatic pulse_core_reset(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_csr_reset(input real length);
    csr_rst_n = 1'b0;
    #(length);
    csr_rst_n = 1'b1;
  endtask

  // Core reset at the minimum length, then wait for the RAM clear.
  task automatic core_reset();
    #(0.37);
    pulse_core_reset(3.0 * csr_period);
    wait_init();
  endtask

  task automatic wait_init();
    int waited;
    logic [31:0] status;
    waited = 0;
    while (!rst_n || !csr_rst_n) @(negedge clk);
    repeat (INIT_CYCLES) @(negedge clk);
    status = 0;
    while (status[0] !== 1'b1) begin
      csr_read(REG_STATUS, status);
      waited++;
      if (waited > 40) begin
        fail("INIT_DONE never set");
        break;
      end
    end
  endtask

  // CASE REPORTS
  task automatic case_start(input string name);
    case_name = name;
    model.set_context(name);
    case_errors = model.errors;
  endtask

  task automatic case_end();
    drain();
    if (model.errors == case_errors) $display("CASE %s PASS", case_name);
    else begin
      $display("CASE %s FAIL (%0d errors)", case_name, model.errors - case_errors);
      cases_failed++;
    end
    model.set_context(test_name);
  endtask

  function automatic void random_ready(input int style);
    case (style)
      0: all_ready();
      1: begin
        wk_ready_mode[0] = 1;
        wk_ready_mode[1] = 1;
        fs_ready_mode = 1;
        wk_ready_percent[0] = 30 + rng_test.below(70);
        wk_ready_percent[1] = 30 + rng_test.below(70);
        fs_ready_percent = 30 + rng_test.below(70);
      end
      2: begin
        wk_ready_mode[0] = 2;
        wk_ready_mode[1] = 2;
        fs_ready_mode = 2;
        wk_ready_pattern[0] = rng_test.word64();
        wk_ready_pattern[1] = rng_test.word64();
        fs_ready_pattern = rng_test.word64();
      end
      default: begin
        wk_ready_mode[0] = 3;
        wk_ready_mode[1] = 1;
        wk_ready_percent[1] = 10;
        fs_ready_mode = 3;
      end
    endcase
  endfunction

  // Background register reads of counters and sticky bits during traffic.

  task automatic csr_background_reads();
    logic [11:0] addresses[10];
    addresses = '{REG_STORE_COUNT, REG_WAIT_COUNT, REG_ARRIVE_COUNT, REG_WAKE_COUNT, REG_FLAG_COUNT,
                  REG_TOP_STICKY, REG_SLICE_STICKY, REG_SLICE_STICKY + 4, REG_SLICE_STICKY + 8, REG_SLICE_STICKY + 12};
    while (csr_background) begin
      csr_check(addresses[rng_test.below(10)]);
      repeat (rng_test.below(4)) @(negedge csr_clk);
    end
  endtask

  // TEST: RANDOM
  task automatic test_random(input int seed, input int cycles);
    stim.build_pools(seed);
    stim.slice0_percent = 40;
    csr_background = 1'b1;
    fork
      csr_background_reads();
    join_none
    for (int phase = 0; phase * 2000 < cycles; phase++) begin
      stim.sn_percent = 30 + rng_test.below(70);
      stim.wr_percent = 20 + rng_test.below(60);
      stim.arrive_percent = rng_test.below(15);
      stim.slice0_percent = 40;
      stim.lasting_percent = 0;

      // One phase mostly registers to slice 0, to run its records out.
      if (phase == 6) begin
        stim.sn_percent = 0;
        stim.wr_percent = 100;
        stim.arrive_percent = 0;
        stim.slice0_percent = 95;
        stim.lasting_percent = 90;
        wr_gap_percent = 0;
      end
      sn_gap_percent = rng_test.below(3) == 0 ? 0 : rng_test.below(30);
      wr_gap_percent = rng_test.below(30);
      random_ready(phase == 6 ? 0 : rng_test.below(4));
      traffic_on = 1'b1;
      idle(1800);
      if (trace_to >= 0)
        $display("random: phase %0d at %0d, %0d registrations, %0d waiting in slice 0, %0d..%0d records free", phase, cycle, wr_accepts, model.pending_in_slice(0),
                  model.records_free_low(0), model.records_free_high(0));
      if (phase % 2 == 1) drain();
      else begin
        traffic_on = 1'b0;
        all_ready();
        idle(200);
      end
    end
    traffic_on = 1'b0;
    csr_background = 1'b0;
    sn_gap_percent = 0;
    wr_gap_percent = 0;
    drain();
    for (int addr = 12'h020; addr <= 12'h030; addr += 4) csr_check(12'(addr));
    $display("random: %0d wakes, %0d refusals (%0d full, %0d records), %0d flag stores, %0d ignored register requests",
             model.woken, model.refusals_full + model.refusals_records, model.refusals_full, model.refusals_records,
             model.flag_stores_seen, csr_ignored);
    $display("random: %0d pairs of wakes from two walks in a known order", model.walk_pairs);
  endtask

  // TEST: MIXED
  // Each slice has four watched lines, three in a hot set and one in a second
  // set, and six lines that nobody registers on: two in the hot set, one in
  // the second set, one eight sets away and two anywhere. Most stores go to
  // the unwatched lines.
  localparam int MIXED_WATCHED = 4;
  localparam int MIXED_UNWATCHED = 6;
  localparam int MIXED_PROBE_LIMIT = 400;
  logic [45:0] mixed_watched[SLICES][MIXED_WATCHED];
  logic [45:0] mixed_unwatched[SLICES][MIXED_UNWATCHED];
  logic [45:0] mixed_probe[SLICES];
  int mixed_sn_percent;
  int mixed_wr_percent;
  int mixed_unwatched_percent;   // of sn_ ops
  int mixed_watched_percent;     // of sn_ ops, arrivals take the rest
  int mixed_partial_percent;     // of stores
  int mixed_hot_percent;         // of the ops on a pool, to its first line
  int mixed_flag_wait_percent;   // of registrations
  int mixed_sent[string];
  bit mixed_probing = 1'b0;

  function automatic void mixed_pools(input int seed);
    for (int s = 0; s < SLICES; s++) begin
      int hot_set;
      int other_set;
      hot_set = stim.rng.below(SETS);
      other_set = (hot_set + 1 + stim.rng.below(SETS - 1)) % SETS;
      for (int i = 0; i < MIXED_WATCHED; i++)
        mixed_watched[s][i] = line_address(s, i < 3 ? hot_set : other_set, 31'h3000_0000 + 31'(seed * 64 + s * 8 + i), 0);
      for (int i = 0; i < MIXED_UNWATCHED; i++) begin
        int set;
        case (i)
          0, 1: set = hot_set;
          2: set = other_set;
          3: set = hot_set ^ 8;
          default: set = stim.rng.below(SETS);
        endcase
        mixed_unwatched[s][i] = line_address(s, set, 31'h5000_0000 + 31'(seed * 64 + s * 8 + i), 0);
      end
      mixed_probe[s] = line_address(s, (hot_set + 64) % SETS, 31'h6000_0000 + 31'(seed * 4 + s), 0);
    end
  endfunction

  function automatic int mixed_slot(input int size);
    if (stim.rng.chance(mixed_hot_percent)) return 0;
    return stim.rng.below(size);
  endfunction

  function automatic void mixed_count(input string kind);
    mixed_sent[kind] = mixed_sent[kind] + 1;
  endfunction

  function automatic logic [7:0] mixed_mask();
    logic [7:0] mask;
    if (!stim.rng.chance(mixed_partial_percent)) return 8'hFF;
    mask = 8'(stim.rng.word64());
    if (mask != 8'hFF) mixed_count("partial");
    return mask;
  endfunction

  function automatic void mixed_ops();
    int slice;
    int kind;
    logic [45:0] word;
    if (stim.sn_queue.size() < 2 && stim.rng.chance(mixed_sn_percent)) begin
      slice = stim.pick_slice();
      word = 46'(stim.rng.below(8)) << 3;
      kind = stim.rng.below(100);
      if (kind < mixed_unwatched_percent) begin
        void'(push_sn(mixed_unwatched[slice][mixed_slot(MIXED_UNWATCHED)] | word, stim.pick_value(), mixed_mask(), OPCODE_STORE));
        mixed_count("unwatched");
      end else if (kind < mixed_unwatched_percent + mixed_watched_percent) begin
        void'(push_sn(mixed_watched[slice][mixed_slot(MIXED_WATCHED)] | word, stim.pick_value(), mixed_mask(), OPCODE_STORE));
        mixed_count("watched");
      end else if (kind < 99) begin
        void'(arrive(stim.pool_flag[stim.rng.below(8)], stim.rng.below(4), 48'(1 + stim.rng.below(8))));
        mixed_count("arrival");
      end else begin
        void'(push_sn(mixed_unwatched[slice][0] | word, stim.rng.word64(), 8'hFF, 2'(2 + stim.rng.below(2))));
        mixed_count("reserved");
      end
    end
    if (stim.wr_queue.size() < 2 && stim.rng.chance(mixed_wr_percent)) begin
      if (stim.rng.chance(mixed_flag_wait_percent))
        void'(wait_on(stim.pool_flag[stim.rng.below(8)], 2'(stim.rng.below(4)), 64'(1 + stim.rng.below(8))));
      else
        void'(wait_on(mixed_watched[stim.pick_slice()][mixed_slot(MIXED_WATCHED)] | (46'(stim.rng.below(8)) << 3),
                      2'(stim.rng.below(4)), stim.rng.chance(stim.lasting_percent) ? stim.rng.word64() : stim.pick_value()));
      mixed_count("registration");
    end
  endfunction

  // Ops of a slice are matched in accept order, so once its probe
  // registration is woken or refused every op sent to the slice before it
  // has been issued.
  task automatic mixed_probe_slices(input int phase, output bit stopped);
    int probe[SLICES];
    int waited;
    stopped = 1'b0;
    for (int s = 0; s < SLICES; s++) probe[s] = wait_on(mixed_probe[s], COND_EQ, {32'h0B5E_0000, 8'(phase), 8'(s), 16'h1});
    wait_sent(2000);
    for (int s = 0; s < SLICES; s++) void'(store(mixed_probe[s], {32'h0B5E_0000, 8'(phase), 8'(s), 16'h1}));
    wait_sent(2000);
    mixed_probing = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      waited = 0;
      while (!model.is_done(probe[s]) && waited < MIXED_PROBE_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (!model.is_done(probe[s])) begin
        fail($sformatf("slice %0d stopped: its probe registration (uid %0d) after phase %0d was neither woken nor refused within %0d cycles",
                       s, probe[s], phase, MIXED_PROBE_LIMIT));
        stopped = 1'b1;
      end
    end
    mixed_probing = 1'b0;
  endtask

  task automatic test_mixed(input int seed, input int phases, input int phase_cycles);
    bit stopped;
    stim.build_pools(seed);
    mixed_pools(seed);
    mixed_sent = '{"unwatched": 0, "watched": 0, "partial": 0, "arrival": 0, "reserved": 0, "registration": 0};
    csr_background = 1'b1;
    fork
      csr_background_reads();
    join_none
    for (int phase = 0; phase < phases; phase++) begin
      mixed_sn_percent = 50 + rng_test.below(51);
      mixed_wr_percent = 20 + rng_test.below(71);
      mixed_unwatched_percent = 40 + rng_test.below(56);
      mixed_watched_percent = rng_test.chance(50) ? rng_test.below(4) : rng_test.below(100 - mixed_unwatched_percent);
      stim.lasting_percent = 25 * rng_test.below(5);
      mixed_partial_percent = 50 * rng_test.below(3);
      mixed_hot_percent = 50 + rng_test.below(46);
      mixed_flag_wait_percent = 10 + rng_test.below(31);
      stim.slice0_percent = rng_test.chance(50) ? 25 : 70;
      sn_gap_percent = rng_test.below(20);
      wr_gap_percent = rng_test.below(20);
      random_ready(rng_test.below(4));
      repeat (phase_cycles) begin
        @(negedge clk);
        mixed_ops();
      end
      drain();
      all_ready();
      mixed_probe_slices(phase, stopped);
      if (stopped) begin
        $display("mixed: stopped after phase %0d at cycle %0d", phase, cycle);
        finish_run();
      end
    end
    csr_background = 1'b0;
    sn_gap_percent = 0;
    wr_gap_percent = 0;
    drain();
    for (int addr = 12'h020; addr <= 12'h030; addr += 4) csr_check(12'(addr));
    $display("mixed: %0d stores to unwatched lines, %0d to watched lines, %0d partial masks, %0d arrivals, %0d registrations",
             mixed_sent["unwatched"], mixed_sent["watched"], mixed_sent["partial"], mixed_sent["arrival"], mixed_sent["registration"]);
    $display("mixed: %0d wakes, %0d refusals (%0d full, %0d records), %0d flag stores, %0d cycles",
             model.woken, model.refusals_full + model.refusals_records, model.refusals_full, model.refusals_records,
             model.flag_stores_seen, cycle);
  endtask

  // FINISH
  function automatic void finish_run();
    finished = 1'b1;
    $display("checked: %0d registrations, %0d ops on sn_, %0d wakes, %0d flag stores, %0d register accesses",
             wr_accepts, sn_accepts, wakes_seen, flags_seen, csr_acked);
    if (model.errors == 0 && cases_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d cases failed", model.errors, cases_failed);
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  endfunction

  // DIRECTED CASES
  task automatic fresh();
    core_reset();
    stim.next_waiter_id = (stim.next_waiter_id + 4096) & 16'hFFFF;
  endtask

  task automatic case_conditions();
    logic [45:0] line;
    int u[8];
    case_start("conditions");
    fresh();
    line = flag_in(0, 20, 'h2001, 0);
    u[0] = wait_on(line, COND_EQ, 64'h8000_0000_0000_0000);
    u[1] = wait_on(line, COND_NE, 64'h5);
    u[2] = wait_on(line, COND_GE, 64'h8000_0000_0000_0001);
    u[3] = wait_on(line, COND_ANY, 64'h0);
    u[4] = wait_on(line, COND_GE, 64'hFFFF_FFFF_FFFF_FFFF);
    u[5] = wait_on(line, COND_EQ, 64'h0);
    u[6] = wait_on(line | (46'd1 << 3), COND_ANY, 64'h0);
    u[7] = wait_on(line | (46'd7 << 3), COND_GE, 64'h0);
    wait_sent();
    idle(20);
    void'(store(line, 64'h5));
    drain();
    stim.expect_woken(u[3], "ANY after a store of 5");
    for (int i = 0; i < 8; i++) if (i != 3) stim.expect_waiting(u[i], "store of 5");
    void'(store(line, 64'h8000_0000_0000_0000));
    drain();
    stim.expect_woken(u[0], "EQ 8000..0");
    stim.expect_woken(u[1], "NE 5");
    stim.expect_waiting(u[2], "GE is unsigned and 8000..0 < 8000..1");
    stim.expect_waiting(u[4], "GE ffff..f");
    void'(store(line | (46'd2 << 3), 64'hFFFF_FFFF_FFFF_FFFF));
    drain();
    stim.expect_waiting(u[2], "a store to word 2 leaves word 0");
    stim.expect_waiting(u[6], "a store to word 2 leaves word 1");
    void'(store(line, 64'hFFFF_FFFF_FFFF_FFFF));
    void'(store(line | (46'd1 << 3), 64'h0));
    void'(store(line | (46'd7 << 3), 64'h0));
    drain();
    stim.expect_woken(u[2], "GE 8000..1");
    stim.expect_woken(u[4], "GE ffff..f");
    stim.expect_woken(u[6], "ANY on word 1");
    stim.expect_woken(u[7], "GE 0 on word 7");
    stim.expect_waiting(u[5], "EQ 0 on word 0");
    void'(store(line, 64'h0));
    drain();
    stim.expect_woken(u[5], "EQ 0");
    case_end();
  endtask

  // Back-to-back stores to one line must be taken one per cycle.
  task automatic check_full_rate(input int first_uid, input int last_uid, input int ops, input string what);
    longint span;
    if (!accept_cycle.exists(first_uid) || !accept_cycle.exists(last_uid)) return;
    span = accept_cycle[last_uid] - accept_cycle[first_uid] + 1;
    if (span != ops) fail($sformatf("%s: %0d ops took %0d cycles", what, ops, span));
  endtask

  task automatic case_r1_back_to_back_stores();
    logic [45:0] line;
    int u[$];
    int v[$];
    int first;
    int last;
    case_start("r1_back_to_back_stores");
    fresh();
    line = flag_in(0, 10, 'h3001, 0);
    for (int i = 0; i < 8; i++) u.push_back(wait_on(line, COND_EQ, 64'h5));
    wait_sent();
    idle(20);
    first = store(line, 64'd100);
    for (int k = 1; k < 300; k++) void'(store(line, 64'(100 + k)));
    void'(store(line, 64'h5));
    for (int k = 0; k < 100; k++) last = store(line, 64'(1000 + k));
    wait_sent();
    check_full_rate(first, last, 401, "stores to a line with a list of 8");
    drain();
    foreach (u[i]) stim.expect_woken(u[i], "waiter of the line");
    stim.expect_order(u, "one walk");

    for (int i = 0; i < 8; i++) v.push_back(wait_on(line | (46'(i) << 3), COND_EQ, 64'h5));
    wait_sent();
    idle(20);
    first = store(line, 64'h5);
    for (int k = 1; k < 400; k++) last = store(line | (46'(k % 8) << 3), (k % 2 == 0) ? 64'h5 : 64'h6);
    for (int w = 0; w < 8; w++) last = store(line | (46'(w) << 3), 64'h5);
    wait_sent();
    check_full_rate(first, last, 408, "alternating stores to a walked line");
    drain();
    foreach (v[i]) stim.expect_woken(v[i], "waiter on each word");
    case_end();
  endtask

  task automatic case_r2a_double_store_one_waiter();
    logic [45:0] line;
    logic [45:0] other;
    logic [45:0] busy;
    int w[5];
    case_start("r2a_double_store_one_waiter");
    fresh();
    line = flag_in(1, 11, 'h3101, 0);
    other = flag_in(1, 12, 'h3102, 0);
    busy = flag_in(1, 13, 'h3103, 0);
    w[0] = wait_on(line, COND_EQ, 64'h1);
    wait_sent();
    idle(10);
    void'(store(line, 64'h1));
    void'(store(line, 64'h1));
    drain();
    stim.expect_woken(w[0], "one waiter, two stores");
    w[1] = wait_on(other, COND_EQ, 64'h1);
    wait_sent();
    void'(store(other, 64'h2));
    drain();
    stim.expect_waiting(w[1], "record reused on another line");
    w[2] = wait_on(line, COND_EQ, 64'h1);
    wait_sent();
    repeat (3) void'(store(line, 64'h1));
    drain();
    stim.expect_woken(w[2], "line allocated again");

    // The same with the walker busy, so both stores queue behind a long walk.
    for (int i = 0; i < 40; i++) void'(wait_on(busy, COND_ANY, 64'h0));
    w[3] = wait_on(line, COND_EQ, 64'h1);
    wait_sent();
    void'(store(busy, 64'h9));
    void'(store(line, 64'h1));
    void'(store(line, 64'h1));
    void'(store(other, 64'h1));
    drain();
    stim.expect_woken(w[3], "two stores behind a busy walker");
    stim.expect_woken(w[1], "other line");
    case_end();
  endtask

  task automatic case_r2b_unlink_tail_then_register();
    logic [45:0] line;
    int w[8];
    case_start("r2b_unlink_tail_then_register");
    fresh();
    line = flag_in(2, 13, 'h3201, 0);
    w[1] = wait_on(line, COND_EQ, 64'h1);
    w[2] = wait_on(line, COND_EQ, 64'h2);
    wait_sent();
    idle(10);
    void'(store(line, 64'h2));
    drain();
    stim.expect_woken(w[2], "tail");
    stim.expect_waiting(w[1], "head");
    w[3] = wait_on(line, COND_EQ, 64'h3);
    wait_sent();
    void'(store(line, 64'h3));
    drain();
    stim.expect_woken(w[3], "registered after the tail was unlinked");
    void'(store(line, 64'h1));
    drain();
    stim.expect_woken(w[1], "head");

    w[4] = wait_on(line, COND_EQ, 64'h4);
    w[5] = wait_on(line, COND_EQ, 64'h5);
    w[6] = wait_on(line, COND_EQ, 64'h6);
    wait_sent();
    void'(store(line, 64'h5));
    drain();
    stim.expect_woken(w[5], "middle");
    w[7] = wait_on(line, COND_EQ, 64'h6);
    wait_sent();
    void'(store(line, 64'h6));
    drain();
    stim.expect_woken(w[6], "after the middle");
    stim.expect_woken(w[7], "appended after an unlink");
    stim.expect_order('{w[6], w[7]}, "registration order");
    void'(store(line, 64'h4));
    drain();
    stim.expect_woken(w[4], "last left");
    case_end();
  endtask

  task automatic case_r2c_append_and_unlink();
    logic [45:0] line;
    int u[$];
    int even[$];
    int odd[$];
    int v[$];
    case_start("r2c_append_and_unlink");
    fresh();
    line = flag_in(3, 14, 'h3301, 0);
    for (int i = 0; i < 24; i++) begin
      u.push_back(wait_on(line, COND_EQ, (i % 2 == 0) ? 64'h7 : 64'h8));
      if (i % 2 == 0) even.push_back(u[i]);
      else odd.push_back(u[i]);
    end
    wait_sent();
    idle(10);

    // Appends while the walk unlinks every other record.
    void'(store(line, 64'h7));
    for (int j = 0; j < 12; j++) v.push_back(wait_on(line, COND_EQ, 64'h7));
    wait_sent();
    idle(60);
    void'(store(line, 64'h7));
    void'(wait_on(line | (46'd1 << 3), COND_ANY, 64'h0));
    idle(30);
    void'(store(line, 64'h8));
    void'(store(line | (46'd1 << 3), 64'h8));
    drain();
    foreach (u[i]) stim.expect_woken(u[i], "first list");
    foreach (v[i]) stim.expect_woken(v[i], "appended during the walk");
    stim.expect_order(even, "EQ 7 in registration order");
    stim.expect_order(odd, "EQ 8 in registration order");
    stim.expect_order(v, "appended in registration order");
    case_end();
  endtask

  task automatic read_entry_of(input logic [45:0] flag);
    csr_write_reg(REG_BARRIER_INDEX, 32'(barrier_index(flag)));
    csr_check(REG_BARRIER_LO);
    csr_check(REG_BARRIER_HI);
  endtask

  task automatic case_r3_two_barriers_one_line();
    logic [45:0] first;
    logic [45:0] second;
    int a[2];
    int b[2];
    case_start("r3_two_barriers_one_line");
    fresh();
    first = flag_in(0, 30, 'h3401, 0);
    second = first | (46'd1 << 3);
    a[0] = wait_on(first, COND_EQ, 64'd11);
    b[0] = wait_on(second, COND_EQ, 64'd12);
    wait_sent();
    idle(10);
    void'(arrive(first, 2, 48'd11));
    void'(arrive(first, 2, 48'd11));
    void'(arrive(second, 2, 48'd12));
    void'(arrive(second, 2, 48'd12));
    drain();
    stim.expect_woken(a[0], "flag 0x..00");
    stim.expect_woken(b[0], "flag 0x..08");
    a[1] = wait_on(first, COND_EQ, 64'd21);
    b[1] = wait_on(second, COND_EQ, 64'd22);
    wait_sent();
    void'(arrive(first, 2, 48'd21));
    void'(arrive(second, 2, 48'd22));
    void'(arrive(first, 2, 48'd21));
    void'(arrive(second, 2, 48'd22));
    drain();
    stim.expect_woken(a[1], "interleaved flag 0x..00");
    stim.expect_woken(b[1], "interleaved flag 0x..08");
    if (model.barrier.completions != 4) fail($sformatf("%0d completions, expected 4", model.barrier.completions));
    read_entry_of(first);
    read_entry_of(second);
    case_end();
  endtask

  task automatic case_r3_colliding_arrival();
    logic [45:0] first;
    logic [45:0] second;
    logic [31:0] sticky;
    int wa;
    int wb;
    case_start("r3_colliding_arrival");
    fresh();
    first = barrier_flag(77, 0, 1);
    second = barrier_flag(77, 1, 2);
    wa = wait_on(first, COND_EQ, 64'd5);
    wb = wait_on(second, COND_EQ, 64'd6);
    wait_sent();
    idle(30);
    void'(arrive(first, 2, 48'd5));
    idle(30);
    void'(arrive(second, 1, 48'd6));
    idle(12);
    csr_read(REG_TOP_STICKY, sticky);
    if (sticky[0] !== 1'b1) fail("BARRIER_COLLISION not set after a dropped arrival");
    read_entry_of(first);
    stim.expect_waiting(wb, "dropped arrival");
    void'(arrive(first, 2, 48'd5));
    void'(arrive(second, 1, 48'd6));
    drain();
    stim.expect_woken(wa, "first barrier");
    stim.expect_woken(wb, "second barrier once the counter was idle");
    read_entry_of(second);
    csr_write_reg(REG_TOP_STICKY, 32'h1);
    csr_read(REG_TOP_STICKY, sticky);
    if (sticky[0] !== 1'b0) fail("BARRIER_COLLISION not cleared");
    case_end();
  endtask

  task automatic case_r3_expected_count_0_and_1();
    logic [45:0] first;
    logic [45:0] second;
    int w[4];
    case_start("r3_expected_count_0_and_1");
    fresh();
    first = barrier_flag(100, 2, 3);
    second = barrier_flag(101, 3, 4);
    w[0] = wait_on(first, COND_GE, 64'd3);
    w[1] = wait_on(second, COND_EQ, 64'd5);
    w[2] = wait_on(first, COND_EQ, 64'd8);
    wait_sent();
    idle(10);
    void'(arrive(first, 0, 48'd1));
    void'(arrive(first, 1, 48'd2));
    void'(arrive(first, 0, 48'd3));
    void'(arrive(second, 1, 48'd4));
    void'(arrive(second, 0, 48'd5));
    drain();
    if (model.barrier.completions != 5) fail($sformatf("%0d completions, expected 5", model.barrier.completions));
    stim.expect_woken(w[0], "GE 3");
    stim.expect_woken(w[1], "EQ 5");
    void'(arrive(first, 3, 48'd7));
    void'(arrive(first, 0, 48'd8));
    drain();
    stim.expect_woken(w[2], "N = 0 on a busy counter completes it");
    read_entry_of(first);
    read_entry_of(second);
    case_end();
  endtask

  task automatic case_r3_store_races_final_arrival();
    logic [45:0] flag;
    int ge;
    int eq;
    int other;
    int late;
    case_start("r3_store_races_final_arrival");
    fresh();
    flag = barrier_flag(200, 1, 5);
    ge = wait_on(flag, COND_GE, 64'd10);
    eq = wait_on(flag, COND_EQ, 64'd10);
    other = wait_on(flag, COND_EQ, 64'd20);
    wait_sent();
    idle(10);
    void'(arrive(flag, 1, 48'd10));
    void'(store(flag, 64'd20));
    drain();
    stim.expect_woken(ge, "GE 10 with 10 and 20 stored");
    ge = wait_on(flag, COND_GE, 64'd30);
    late = wait_on(flag, COND_EQ, 64'd40);
    wait_sent();
    void'(store(flag, 64'd30));
    void'(arrive(flag, 1, 48'd40));
    drain();
    stim.expect_woken(ge, "GE 30 with 30 and 40 stored");
    stim.expect_woken(late, "the flag store is the last store");
    case_end();
  endtask

  // Fills the walk queue of a slice whose lane is stopped.
  task automatic block_slice(input int slice, input int lane, input int tag);
    logic [45:0] head;
    head = flag_in(slice, 40, tag, 0);
    for (int i = 0; i < 200; i++) void'(wait_on(head, COND_ANY, 64'h0));
    for (int k = 0; k < 8; k++) void'(wait_on(flag_in(slice, 41 + k, tag + 1 + k, 0), COND_ANY, 64'h0));
    wait_sent();
    idle(20);
    wk_ready_mode[lane] = 3;
    void'(store(head, 64'h1));
    idle(300);
    for (int k = 0; k < 8; k++) void'(store(flag_in(slice, 41 + k, tag + 1 + k, 0), 64'h1));
    idle(60);
  endtask

  task automatic case_r6_registration_behind_blocked_slice();
    int held[$];
    int free[$];
    int stores[$];
    int tried;
    case_start("r6_registration_behind_blocked_slice");
    fresh();
    block_slice(2, 1, 'h3600);
    tried = 0;
    for (int k = 0; k < 24; k++) begin
      int waited;
      int r;
      held.push_back(wait_on(flag_in(2, 60, 'h3620, k % 8), COND_EQ, 64'd12345));
      r = wait_on(flag_in(0, 60 + k, 'h3630 + k, 0), COND_ANY, 64'h0);
      free.push_back(r);
      waited = 0;
      while (!accept_cycle.exists(r) && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (!accept_cycle.exists(r)) break;
      stores.push_back(store(flag_in(0, 60 + k, 'h3630 + k, 0), 64'h1));
      tried++;
    end
    if (tried == 24) fail("registration port never blocked, the case did not reach its condition");
    idle(50);
    wk_ready_mode[1] = 0;
    drain();
    foreach (stores[i])
      if (accept_cycle.exists(stores[i]) && accept_cycle[free[i]] <= accept_cycle[stores[i]])
        stim.expect_woken(free[i], "registration accepted before its store");
    case_end();
  endtask

  task automatic case_r8_refusal_under_saturated_lane();
    logic [45:0] walked[2];
    int head_waiters[$];
    int refused;
    int first;
    int last;
    case_start("r8_refusal_under_saturated_lane");
    fresh();
    walked[0] = flag_in(0, 70, 'h3801, 0);
    walked[1] = flag_in(1, 70, 'h3802, 0);
    for (int i = 0; i < 400; i++) begin
      head_waiters.push_back(wait_on(walked[0], COND_ANY, 64'h0));
      void'(wait_on(walked[1], COND_ANY, 64'h0));
    end
    for (int k = 0; k < 4; k++) void'(wait_on(flag_in(0, 71, 'h3810 + k, 0), COND_EQ, 64'd999));
    wait_sent();
    idle(20);
    wk_ready_mode[0] = 1;
    wk_ready_percent[0] = 60;
    void'(store(walked[0], 64'h1));
    void'(store(walked[1], 64'h1));
    idle(150);
    refused = wait_on(flag_in(0, 71, 'h3814, 0), COND_EQ, 64'd5);
    first = store(flag_in(0, 72, 'h3820, 0), 64'h1);
    for (int k = 1; k < 200; k++) last = store(flag_in(0, 72 + k % 50, 'h3820 + k, 0), 64'h1);
    wait_done(refused, 1000);
    if (model.is_refused(refused)) begin
      stim.expect_refused(refused, REASON_REFUSED_FULL, "fifth line in a set");
      if (model.is_woken(head_waiters[$]) && model.regs[head_waiters[$]].done_cycle < model.regs[refused].done_cycle)
        fail("refusal waited behind the whole walk");
    end
    wait_sent();
    if (accept_cycle.exists(first) && accept_cycle.exists(last) && accept_cycle[last] - accept_cycle[first] > 220)
      fail($sformatf("200 stores to slice 0 took %0d cycles while its lane was saturated", accept_cycle[last] - accept_cycle[first]));
    drain();
    case_end();
  endtask

  task automatic case_r10_cross_walk_order();
    logic [45:0] line;
    logic [45:0] busy;
    logic [45:0] first_line;
    logic [45:0] second_line;
    int a;
    int b;
    int merged[$];
    int first[$];
    int second[$];
    case_start("r10_cross_walk_order");
    fresh();
    line = flag_in(0, 80, 'h3a01, 0);
    busy = flag_in(0, 81, 'h3a02, 0);
    first_line = flag_in(0, 82, 'h3a10, 0);
    second_line = flag_in(0, 83, 'h3a11, 0);

    // A later registration on another word can wake first.
    a = wait_on(line, COND_EQ, 64'd5);
    b = wait_on(line | (46'd1 << 3), COND_EQ, 64'd6);
    wait_sent();
    idle(10);
    void'(store(line | (46'd1 << 3), 64'd6));
    idle(60);
    void'(store(line, 64'd5));
    drain();
    stim.expect_woken(a, "word 0");
    stim.expect_woken(b, "word 1");
    stim.expect_order('{b, a}, "separate walks in store order");

    // One merged walk wakes in registration order across words.
    for (int i = 0; i < 40; i++) void'(wait_on(busy, COND_ANY, 64'h0));
    merged.push_back(wait_on(line | (46'd2 << 3), COND_ANY, 64'h0));
    merged.push_back(wait_on(line | (46'd3 << 3), COND_ANY, 64'h0));
    merged.push_back(wait_on(line | (46'd2 << 3), COND_ANY, 64'h0));
    merged.push_back(wait_on(line | (46'd3 << 3), COND_ANY, 64'h0));
    wait_sent();
    idle(10);
    void'(store(busy, 64'h1));
    void'(store(line | (46'd3 << 3), 64'h1));
    void'(store(line | (46'd2 << 3), 64'h1));
    drain();
    foreach (merged[i]) stim.expect_woken(merged[i], "merged walk");
    stim.expect_order(merged, "merged walk in registration order");

    // Walks of one slice in store order.
    for (int i = 0; i < 10; i++) first.push_back(wait_on(first_line, COND_ANY, 64'h0));
    for (int i = 0; i < 3; i++) second.push_back(wait_on(second_line, COND_ANY, 64'h0));
    wait_sent();
    idle(10);
    void'(store(first_line, 64'h1));
    void'(store(second_line, 64'h1));
    drain();
    stim.expect_before(first, second, "first store first");
    first.delete();
    second.delete();
    for (int i = 0; i < 10; i++) first.push_back(wait_on(first_line, COND_ANY, 64'h0));
    for (int i = 0; i < 3; i++) second.push_back(wait_on(second_line, COND_ANY, 64'h0));
    wait_sent();
    idle(10);
    void'(store(second_line, 64'h1));
    void'(store(first_line, 64'h1));
    drain();
    stim.expect_before(second, first, "second line stored first");

    // A merged walk keeps the place of the store that created it.
    first.delete();
    second.delete();
    for (int i = 0; i < 40; i++) void'(wait_on(busy, COND_ANY, 64'h0));
    for (int i = 0; i < 6; i++) first.push_back(wait_on(first_line, COND_ANY, 64'h0));
    for (int i = 0; i < 3; i++) second.push_back(wait_on(second_line, COND_ANY, 64'h0));
    wait_sent();
    idle(10);
    void'(store(busy, 64'h1));
    void'(store(first_line | (46'd1 << 3), 64'h1));
    void'(store(second_line, 64'h1));
    first.push_back(wait_on(first_line, COND_ANY, 64'h0));
    wait_sent();
    void'(store(first_line, 64'h1));
    drain();
    foreach (first[i]) stim.expect_woken(first[i], "merged walk");
    stim.expect_before(first, second, "merged walk created first");
    case_end();
  endtask

  task automatic case_c1_flag_store_after_registration();
    logic [45:0] flag;
    int waiters[$];
    int arrival;
    int accepted_first;
    int stalled;
    longint last_accepts;
    case_start("c1_flag_store_after_registration");
    fresh();
    flag = barrier_flag(300, 1, 7);
    block_slice(1, 0, 'h3c00);
    for (int k = 0; k < 16; k++) waiters.push_back(wait_on(flag, COND_EQ, 64'd6));

    // Arrive once the registration port has stopped taking them.
    stalled = 0;
    last_accepts = wr_accepts;
    while (stalled < 40 && stim.wr_queue.size() > 0) begin
      @(negedge clk);
      if (wr_accepts != last_accepts) stalled = 0;
      else stalled++;
      last_accepts = wr_accepts;
    end
    arrival = arrive(flag, 1, 48'd6);
    wait_accepted(arrival, 200);
    idle(50);
    wk_ready_mode[0] = 0;
    drain();
    accepted_first = 0;
    foreach (waiters[i])
      if (accept_cycle.exists(waiters[i]) && accept_cycle.exists(arrival) && accept_cycle[waiters[i]] <= accept_cycle[arrival]) begin
        accepted_first++;
        stim.expect_woken(waiters[i], "registration accepted before the final arrival");
      end
    if (accepted_first == 0 || accepted_first == waiters.size())
      fail($sformatf("%0d of %0d registrations before the arrival, the case did not reach its condition", accepted_first, waiters.size()));
    case_end();
  endtask

  task automatic case_c2_hot_line_walker_progress();
    logic [45:0] hot;
    logic [45:0] cold[3];
    int waiters[$];
    int first;
    int last;
    int cold_store;
    longint span;
    case_start("c2_hot_line_walker_progress");
    fresh();
    hot = flag_in(0, 5, 'h3d01, 0);
    cold[0] = flag_in(0, 9, 'h3d02, 0);
    cold[1] = flag_in(0, 5, 'h3d03, 0);
    cold[2] = flag_in(0, 6, 'h3d04, 0);
    void'(wait_on(hot, COND_EQ, 64'hDEAD));
    for (int i = 0; i < 30; i++) waiters.push_back(wait_on(cold[i % 3], COND_ANY, 64'h0));
    wait_sent();
    idle(20);
    first = store(hot, 64'd1);
    for (int k = 1; k < 100; k++) void'(store(hot | (46'(k % 8) << 3), 64'(k)));
    cold_store = store(cold[0], 64'h1);
    void'(store(cold[1], 64'h1));
    void'(store(cold[2], 64'h1));
    for (int k = 0; k < 1500; k++) last = store(hot | (46'(k % 8) << 3), 64'(200 + k));
    wait_sent();
    // Between two walks of the cold lines at most one walk of the hot line
    // runs, which tests one record and wakes none: 6 + 1 + 6 + 3 cycles.
    stim.expect_gaps(waiters, 16, "walker under a hot line");
    foreach (waiters[i]) begin
      stim.expect_woken(waiters[i], "walker progress under a hot line");
      if (model.is_woken(waiters[i]) && accept_cycle.exists(cold_store) &&
          model.regs[waiters[i]].done_cycle > accept_cycle[cold_store] + 30 * 8 + 40)
        fail($sformatf("uid %0d woken %0d cycles after its store", waiters[i], model.regs[waiters[i]].done_cycle - accept_cycle[cold_store]));
    end
    if (accept_cycle.exists(first) && accept_cycle.exists(last)) begin
      span = accept_cycle[last] - accept_cycle[first] + 1;
      if (span > 1603 + 2 * 30 + 10) fail($sformatf("1603 stores took %0d cycles", span));
    end
    drain();
    case_end();
  endtask

  task automatic case_c3_merged_walk_boundary();
    logic [45:0] busy;
    logic [45:0] line;
    int late[3];
    int sent;
    case_start("c3_merged_walk_boundary");
    fresh();
    busy = flag_in(0, 100, 'h3e01, 0);
    line = flag_in(0, 101, 'h3e02, 0);
    for (int i = 0; i < 60; i++) void'(wait_on(busy, COND_ANY, 64'h0));
    void'(wait_on(line | (46'd2 << 3), COND_EQ, 64'hBAD));
    wait_sent();
    idle(10);
    void'(store(busy, 64'h1));
    sent = store(line, 64'h1);
    wait_accepted(sent);
    late[0] = wait_on(line, COND_ANY, 64'h0);
    late[1] = wait_on(line, COND_GE, 64'h1);
    late[2] = wait_on(line, COND_EQ, 64'h1);
    wait_accepted(late[2]);
    void'(store(line | (46'd1 << 3), 64'h2));
    void'(store(line | (46'd3 << 3), 64'h1));
    drain();
    foreach (late[i]) stim.expect_waiting(late[i], "registered after the store to its word");
    void'(store(line, 64'h1));
    drain();
    foreach (late[i]) stim.expect_woken(late[i], "store after the registration");
    case_end();
  endtask

  task automatic case_c4_generation_from_arrival();
    logic [45:0] first;
    logic [45:0] second;
    int w[4];
    case_start("c4_generation_from_arrival");
    fresh();
    first = barrier_flag(400, 2, 11);
    second = barrier_flag(400, 3, 12);
    w[0] = wait_on(first, COND_EQ, 64'd5);
    wait_sent();
    void'(arrive(first, 2, 48'd5));
    void'(arrive(first, 2, 48'd5));
    drain();
    stim.expect_woken(w[0], "generation 5");
    w[1] = wait_on(second, COND_EQ, 64'h1234_5678_9ABC);
    wait_sent();
    void'(arrive(second, 1, 48'h1234_5678_9ABC));
    drain();
    stim.expect_woken(w[1], "other barrier on the same counter");
    w[2] = wait_on(first, COND_EQ, 64'd6);
    w[3] = wait_on(first, COND_GE, 64'hFFFF_FFFF_FFFF);
    wait_sent();
    void'(arrive(first, 2, 48'd6));
    void'(arrive(first, 2, 48'd6));
    drain();
    stim.expect_woken(w[2], "generation 6 after another barrier used the counter");
    stim.expect_waiting(w[3], "GE ffff_ffff_ffff");
    void'(arrive(first, 0, 48'hFFFF_FFFF_FFFF));
    drain();
    stim.expect_woken(w[3], "largest generation");
    read_entry_of(first);
    case_end();
  endtask

  task automatic case_c6_partial_store_revision_a();
    logic [45:0] line;
    logic [45:0] busy;
    int whole;
    int merged;
    case_start("c6_partial_store_revision_a");
    fresh();
    line = flag_in(0, 110, 'h3f01, 0);
    busy = flag_in(0, 111, 'h3f02, 0);
    whole = wait_on(line, COND_EQ, 64'h0000_0001_0000_0005);
    wait_sent();
    idle(10);
    void'(push_sn(line, 64'h0000_0000_0000_0005, 8'h0F, OPCODE_STORE));
    drain();
    stim.expect_waiting(whole, "partial store compared on all 64 bits");
    void'(push_sn(line, 64'h0000_0001_0000_0005, 8'hF0, OPCODE_STORE));
    drain();
    stim.expect_woken(whole, "whole word as sent");

    // Two partial stores merged into one walk replace the word, never combine bytes.
    for (int i = 0; i < 60; i++) void'(wait_on(busy, COND_ANY, 64'h0));
    merged = wait_on(line | (46'd1 << 3), COND_EQ, 64'h0000_0002_0000_0003);
    void'(wait_on(line | (46'd4 << 3), COND_EQ, 64'hBAD));
    wait_sent();
    idle(10);
    void'(store(busy, 64'h1));
    void'(push_sn(line | (46'd1 << 3), 64'h0000_0000_0000_0003, 8'h0F, OPCODE_STORE));
    void'(push_sn(line | (46'd1 << 3), 64'h0000_0002_0000_0000, 8'hF0, OPCODE_STORE));
    drain();
    stim.expect_waiting(merged, "bytes of two partial stores");
    case_end();
  endtask

  task automatic case_refusal_full();
    logic [45:0] lines[5];
    int w[5];
    int again;
    logic [31:0] sticky;
    case_start("refusal_full");
    fresh();
    for (int k = 0; k < 5; k++) lines[k] = flag_in(3, 3, 'h4100 + k, 0);
    for (int k = 0; k < 4; k++) w[k] = wait_on(lines[k], COND_EQ, 64'h1);
    wait_sent();
    idle(10);
    w[4] = wait_on(lines[4], COND_EQ, 64'h1);
    wait_done(w[4], 200);
    stim.expect_refused(w[4], REASON_REFUSED_FULL, "fifth line");
    csr_read(REG_SLICE_STICKY + 12, sticky);
    if (sticky[0] !== 1'b1) fail("SLICE_STICKY[3].REFUSED_FULL not set after the refusal left");
    void'(wait_on(lines[1], COND_EQ, 64'h2));
    void'(store(lines[0], 64'h1));
    drain();
    stim.expect_woken(w[0], "line of the set");
    again = wait_on(lines[4], COND_EQ, 64'h4);
    wait_sent();
    void'(store(lines[4], 64'h4));
    drain();
    stim.expect_woken(again, "way freed");
    csr_write_reg(REG_SLICE_STICKY + 12, 32'h1);
    csr_check(REG_SLICE_STICKY + 12);
    case_end();
  endtask

  task automatic case_refusal_records();
    logic [45:0] big;
    logic [45:0] set_lines[5];
    int refused[$];
    int spare;
    int taken;
    int extra;
    logic [31:0] sticky;
    case_start("refusal_records");
    fresh();
    big = flag_in(2, 120, 'h4201, 0);
    for (int k = 0; k < 5; k++) set_lines[k] = flag_in(2, 121, 'h4210 + k, 0);

    // Lines allocated and freed many times first, so that a record lost or
    // freed twice on the way shows at the limit. A second store follows the
    // one that empties each list by a growing gap, to meet the line's free.
    for (int k = 0; k < 40; k++) begin
      logic [45:0] line;
      line = flag_in(2, 60 + k % 16, 'h4240 + k, k % 8);
      void'(wait_on(line, COND_ANY, 64'h0));
      wait_sent();
      idle(4);
      void'(store(line, 64'h1));
      idle(k / 2);
      void'(store(line, 64'h2));
    end
    drain();

    // Four lines with a waiter each use 8 records, the big line 1 + 1015.
    for (int k = 0; k < 4; k++) void'(wait_on(set_lines[k], COND_EQ, 64'h1));
    for (int i = 0; i < 1015; i++) void'(wait_on(big | (46'(i % 8) << 3), COND_EQ, (i == 0) ? 64'h8 : 64'h7));
    wait_sent();
    idle(20);
    if (model.records_free_low(2) != 0 || model.records_free_high(2) != 0)
      fail($sformatf("bench: %0d..%0d records free, expected 0", model.records_free_low(2), model.records_free_high(2)));
    refused.push_back(wait_on(big, COND_EQ, 64'h7));
    refused.push_back(wait_on(flag_in(2, 122, 'h4220, 0), COND_ANY, 64'h0));
    refused.push_back(wait_on(set_lines[4], COND_ANY, 64'h0));
    foreach (refused[i]) wait_done(refused[i], 300);
    stim.expect_refused(refused[0], REASON_REFUSED_RECORDS, "watched line, no free record");
    stim.expect_refused(refused[1], REASON_REFUSED_RECORDS, "new line, no free record");
    stim.expect_refused(refused[2], REASON_REFUSED_FULL, "full set goes ahead of records");
    csr_read(REG_SLICE_STICKY + 8, sticky);
    if (sticky[1:0] !== 2'b11) fail($sformatf("SLICE_STICKY[2] reads %08h after both refusals", sticky));

    // One record back: a watched line takes it, a new line needs two.
    void'(store(big, 64'h8));
    drain();
    spare = wait_on(flag_in(2, 123, 'h4230, 0), COND_ANY, 64'h0);
    wait_sent();
    taken = wait_on(big, COND_EQ, 64'h7);
    wait_sent();
    extra = wait_on(big, COND_EQ, 64'h7);
    wait_sent();
    drain();
    stim.expect_refused(spare, REASON_REFUSED_RECORDS, "new line with one free record");
    stim.expect_waiting(taken, "watched line with one free record");
    stim.expect_refused(extra, REASON_REFUSED_RECORDS, "watched line with no free record");
    void'(store(big, 64'h7));
    for (int w = 1; w < 8; w++) void'(store(big | (46'(w) << 3), 64'h7));
    drain();
    spare = wait_on(flag_in(2, 123, 'h4230, 0), COND_ANY, 64'h0);
    wait_sent();
    void'(store(flag_in(2, 123, 'h4230, 0), 64'h1));
    drain();
    stim.expect_woken(spare, "records back after the walk");
    csr_write_reg(REG_SLICE_STICKY + 8, 32'hFF);
    csr_check(REG_SLICE_STICKY + 8);
    case_end();
  endtask

  // Table updates of walks that end while registrations to two other lines of
  // the same way take its write port in every cycle. The second walk of a line
  // can meet the first walk's update still waiting for the port, and an update
  // that waits must still be written, by holding an op, before the walker
  // can hand the next update over.
  task automatic update_stream(input logic [45:0] others[2], input int length, ref int stream[$]);
    for (int i = 0; i < length; i++) stream.push_back(wait_on(others[i % 2], COND_EQ, 64'hDEAD));
  endtask

  task automatic update_behind_update_in(input int slice);
    logic [45:0] line;
    logic [45:0] walked[2];
    logic [45:0] others[2];
    int listed[$];
    int kept[$];
    int stream[$];
    int first;
    longint last_cycle;
    longint first_cycle;
    fresh();
    line = flag_in(slice, 70, 'h4d01, 0);
    walked[0] = flag_in(slice, 73, 'h4d04, 0);
    walked[1] = flag_in(slice, 74, 'h4d05, 0);
    others[0] = flag_in(slice, 71, 'h4d02, 0);
    others[1] = flag_in(slice, 72, 'h4d03, 0);

    // The first walk empties the line, the second finds it empty.
    for (int gap = 0; gap < 8; gap++) begin
      listed.delete();
      for (int i = 0; i < 1 + gap % 3; i++) listed.push_back(wait_on(line, COND_ANY, 64'h0));
      wait_sent();
      idle(10);
      update_stream(others, 40, stream);
      idle(12);
      void'(store(line, 64'h1));
      idle(gap);
      void'(store(line, 64'h2));
      drain();
      foreach (listed[i]) stim.expect_woken(listed[i], $sformatf("walk beside a busy way, gap %0d", gap));
    end

    // Both walks keep every record, so neither update moves the head.
    for (int gap = 0; gap < 8; gap++) begin
      kept.delete();
      for (int i = 0; i < 1 + gap % 2; i++) kept.push_back(wait_on(line, COND_EQ, 64'h5));
      wait_sent();
      idle(10);
      update_stream(others, 40, stream);
      idle(12);
      void'(store(line, 64'h1));
      idle(gap);
      void'(store(line, 64'h2));
      drain();
      void'(store(line, 64'h5));
      drain();
      foreach (kept[i]) stim.expect_woken(kept[i], $sformatf("records kept by two walks, gap %0d", gap));
    end

    // Three walks that each move their head, behind a long stream. The third
    // walk may start only when the second's update is taken, which needs the
    // first's written.
    listed.delete();
    first = wait_on(line, COND_EQ, 64'h1);
    listed.push_back(wait_on(walked[0], COND_EQ, 64'h1));
    void'(wait_on(walked[0], COND_EQ, 64'h9));
    for (int i = 0; i < 3; i++) listed.push_back(wait_on(walked[1], COND_ANY, 64'h0));
    wait_sent();
    idle(10);
    update_stream(others, 120, stream);
    idle(12);
    void'(store(line, 64'h1));
    void'(store(walked[0], 64'h1));
    void'(store(walked[1], 64'h1));
    wait_sent();
    drain();
    stim.expect_woken(first, "first walk behind the stream");
    foreach (listed[i]) stim.expect_woken(listed[i], "walks behind the stream");
    // From the second walk's wake, passing one record, to the third's first:
    // 6 + 1 cycles, and 4 for each of the two bank accesses the stream can
    // hold off.
    stim.expect_gaps(listed, 15, "walk after two waiting table updates");
    if (model.is_woken(listed[0]) && model.is_woken(listed[1]))
      $display("update_behind_update: slice %0d, %0d cycles from the second walk's wake to the third's", slice,
               model.regs[listed[1]].done_cycle - model.regs[listed[0]].done_cycle);

    for (int w = 0; w < 2; w++) void'(store(others[w], 64'hDEAD));
    void'(store(walked[0], 64'h9));
    drain();
    foreach (stream[i]) stim.expect_woken(stream[i], "registrations of the stream");
  endtask

  task automatic case_update_behind_update();
    case_start("update_behind_update");
    for (int slice = 0; slice < SLICES; slice++) begin
      model.set_context($sformatf("update_behind_update slice %0d", slice));
      update_behind_update_in(slice);
    end
    model.set_context("update_behind_update");
    case_end();
  endtask

  // A walk that moves its head writes the table at the edge at which the next
  // store to the line reads it, so that store must take the head from the last
  // write. A walk of another line that keeps its record runs just before and
  // leaves the walker update's head bit clear. A last write that took a stale
  // head bit would start the second walk at the woken record and wake its
  // waiter twice. The write meets the read at gap 6.
  //
  // Every way has its own last-write register, so the line is walked in each
  // way of its set. The line's entry is freed when its list empties, and a
  // line held in the way below moves it up one way at a time.
  task automatic head_write_behind_kept_walk_in(input int slice);
    logic [45:0] line;
    logic [45:0] kept_line;
    logic [45:0] lower[3];
    int kept;
    int held[3];
    int stores[2];
    int first[$];
    int second[$];
    fresh();
    line = flag_in(slice, 40, 'h4e01, 0);
    kept_line = flag_in(slice, 41, 'h4e02, 0);
    kept = wait_on(kept_line, COND_EQ, 64'hDEAD);

    for (int way = 0; way < WAYS; way++) begin
      if (way > 0) begin
        lower[way - 1] = flag_in(slice, 40, 'h4e10 + way, 0);
        held[way - 1] = wait_on(lower[way - 1], COND_EQ, 64'hDEAD);
      end

      for (int gap = 4; gap <= 8; gap++) begin
        first.push_back(wait_on(line, COND_GE, 64'h1));
        second.push_back(wait_on(line, COND_EQ, 64'h2));
        wait_sent();
        idle(10);
        void'(store(kept_line, 64'h1));
        idle(20);
        stores[0] = store(line, 64'h1);
        idle(gap);
        stores[1] = store(line, 64'h2);
        expect_apart(stores[0], stores[1], gap, $sformatf("slice %0d way %0d, stores to the line", slice, way));
        idle(30);
      end
    end

    void'(store(kept_line, 64'hDEAD));
    foreach (lower[i]) void'(store(lower[i], 64'hDEAD));
    drain();
    foreach (first[i])
      stim.expect_woken(first[i], $sformatf("slice %0d way %0d, GE 1 at gap %0d", slice, i / 5, 4 + i % 5));
    foreach (second[i])
      stim.expect_woken(second[i], $sformatf("slice %0d way %0d, EQ 2 at gap %0d", slice, i / 5, 4 + i % 5));
    stim.expect_woken(kept, $sformatf("slice %0d, record kept by every walk", slice));
    foreach (held[i]) stim.expect_woken(held[i], $sformatf("slice %0d, line kept in way %0d", slice, i));
  endtask

  task automatic case_head_write_behind_kept_walk();
    case_start("head_write_behind_kept_walk");
    for (int slice = 0; slice < SLICES; slice++) begin
      model.set_context($sformatf("head_write_behind_kept_walk slice %0d", slice));
      head_write_behind_kept_walk_in(slice);
    end
    model.set_context("head_write_behind_kept_walk");
    case_end();
  endtask

  // Every data bit of a store and of an operand decides an EQ wake. Waiter b
  // waits on word b % 8 for 1 << b, so each store of a single bit must wake
  // exactly its own waiter, and stores of 0 none.
  task automatic case_data_bits();
    logic [45:0] line;
    int waiters[64];
    case_start("data_bits");
    fresh();
    line = flag_in(1, 25, 'h4c01, 0);
    for (int b = 0; b < 64; b++) waiters[b] = wait_on(line | (46'(b % 8) << 3), COND_EQ, 64'h1 << b);
    wait_sent();
    idle(10);
    for (int w = 0; w < 8; w++) void'(store(line | (46'(w) << 3), 64'h0));
    drain();
    foreach (waiters[b]) stim.expect_waiting(waiters[b], "store of 0");
    for (int b = 0; b < 64; b++) begin
      void'(store(line | (46'(b % 8) << 3), 64'h1 << b));
      if (b % 8 == 7) drain();
    end
    foreach (waiters[b]) stim.expect_woken(waiters[b], $sformatf("store of bit %0d", b));
    case_end();
  endtask

  task automatic case_duplicate_waiter_ids();
    logic [45:0] first;
    logic [45:0] second;
    int a;
    int b;
    int c;
    case_start("duplicate_waiter_ids");
    fresh();
    first = flag_in(0, 90, 'h4301, 0);
    second = flag_in(1, 90, 'h4302, 0);
    a = push_wait(first, COND_EQ, 64'h1, 16'h7777);
    b = push_wait(second, COND_EQ, 64'h2, 16'h7777);
    c = push_wait(first, COND_EQ, 64'h3, 16'h7777);
    wait_sent();
    idle(10);
    void'(store(second, 64'h2));
    drain();
    stim.expect_woken(b, "second line");
    stim.expect_waiting(a, "first line");
    void'(store(first, 64'h3));
    void'(store(first, 64'h1));
    drain();
    stim.expect_woken(a, "first line EQ 1");
    stim.expect_woken(c, "first line EQ 3");
    case_end();
  endtask

  // Both slices of lane 0 send in the same cycles while the lane is stopped.
  task automatic case_f1_same_cycle_wakes();
    logic [45:0] walked;
    int refused[$];
    int listed[$];
    case_start("f1_same_cycle_wakes");
    fresh();
    walked = flag_in(1, 30, 'h4401, 0);
    for (int i = 0; i < 120; i++) listed.push_back(wait_on(walked, COND_ANY, 64'h0));
    for (int k = 0; k < 4; k++) void'(wait_on(flag_in(0, 31, 'h4410 + k, 0), COND_EQ, 64'd999));
    wait_sent();
    idle(20);
    wk_ready_mode[0] = 3;
    void'(store(walked, 64'h1));
    for (int k = 0; k < 90; k++) refused.push_back(wait_on(flag_in(0, 31, 'h4420 + k, 0), COND_EQ, 64'h1));
    idle(300);
    wk_ready_mode[0] = 0;
    drain();
    foreach (refused[i]) stim.expect_refused(refused[i], REASON_REFUSED_FULL, "fifth line while the lane was stopped");
    foreach (listed[i]) stim.expect_woken(listed[i], "walked while the lane was stopped");
    stim.expect_order(refused, "refusals of one slice");
    stim.expect_order(listed, "one walk");
    case_end();
  endtask

  // A run of registrations to one line and a walk in the same slice, both at full rate.
  task automatic case_f3_bank_rotation();
    logic [45:0] walked;
    logic [45:0] run;
    int listed[$];
    int appended[$];
    longint first_cycle;
    longint last_cycle;
    case_start("f3_bank_rotation");
    for (int slice = 0; slice < SLICES; slice++) begin
      fresh();
      listed.delete();
      appended.delete();
      walked = flag_in(slice, 32, 'h4501, 0);
      run = flag_in(slice, 33, 'h4502, 0);
      for (int i = 0; i < 100; i++) listed.push_back(wait_on(walked, COND_ANY, 64'h0));
      wait_sent();
      idle(20);
      wait_accepted(store(walked, 64'h1));
      for (int i = 0; i < 150; i++) appended.push_back(wait_on(run | (46'(i % 8) << 3), COND_EQ, 64'h5));
      wait_sent();
      check_full_rate(appended[0], appended[$], 150, $sformatf("registrations to one line during a walk in slice %0d", slice));
      drain();
      first_cycle = -1;
      last_cycle = -1;
      foreach (listed[i]) begin
        stim.expect_woken(listed[i], "walk beside the registrations");
        if (model.is_woken(listed[i])) begin
          if (first_cycle < 0) first_cycle = model.regs[listed[i]].done_cycle;
          last_cycle = model.regs[listed[i]].done_cycle;
        end
      end
      $display("f3_bank_rotation: slice %0d, 150 registrations in %0d cycles, 100 wakes in %0d cycles", slice,
               accept_cycle[appended[$]] - accept_cycle[appended[0]] + 1, last_cycle - first_cycle + 1);
      if (first_cycle >= 0 && last_cycle - first_cycle > 2 * (listed.size() - 1))
        fail($sformatf("100 wakes took %0d cycles beside a run of registrations in slice %0d, one every two cycles expected",
                       last_cycle - first_cycle, slice));
      for (int w = 0; w < 8; w++) void'(store(run | (46'(w) << 3), 64'h5));
      drain();
      foreach (appended[i]) stim.expect_woken(appended[i], "the registration run");
    end

    // Records are handed out from the banks in turn, so the waiters of one
    // line sit in banks 0, 1, 2, 3, 0 and so on. Waking every fourth one leaves
    // free records in one bank only. A line registered then has its records
    // there, and registrations to another line write that bank in every
    // cycle while the first line is walked. The walker must still wake at
    // least once every 5 cycles.
    for (int slice = 0; slice < SLICES; slice++) begin
      longint widest;
      fresh();
      listed.delete();
      appended.delete();
      walked = flag_in(slice, 32, 'h4501, 0);
      run = flag_in(slice, 33, 'h4502, 0);
      for (int i = 0; i < 1022; i++) void'(wait_on(walked | (46'(i % 8) << 3), COND_EQ, (i % 4 == 3) ? 64'd77 : 64'(1000 + i)));
      wait_sent();
      for (int w = 0; w < 8; w++) void'(store(walked | (46'(w) << 3), 64'd77));
      drain();
      for (int i = 0; i < 40; i++) listed.push_back(wait_on(run, COND_ANY, 64'h0));
      wait_sent();
      idle(20);
      wait_accepted(store(run, 64'h1));
      for (int i = 0; i < 120; i++) appended.push_back(wait_on(flag_in(slice, 35, 'h4511, i % 8), COND_EQ, 64'h6));
      wait_sent();
      drain();
      foreach (listed[i]) stim.expect_woken(listed[i], "walk with registrations on its bank");
      // One cycle per record tested and up to 4 more for the bank access that
      // the registrations hold off.
      stim.expect_gaps(listed, 5, $sformatf("walk with registrations on its bank in slice %0d", slice));
      widest = 0;
      for (int i = 1; i < listed.size(); i++)
        if (model.is_woken(listed[i]) && model.is_woken(listed[i - 1]) &&
            model.regs[listed[i]].done_cycle - model.regs[listed[i - 1]].done_cycle > widest)
          widest = model.regs[listed[i]].done_cycle - model.regs[listed[i - 1]].done_cycle;
      $display("f3_bank_rotation: slice %0d, one bank free, 120 registrations in %0d cycles, widest gap between wakes %0d cycles",
               slice, accept_cycle[appended[$]] - accept_cycle[appended[0]] + 1, widest);
    end
    case_end();
  endtask

  // Stores to lines with waiting walks keep the walked line's way busy; the
  // walker must still test one record per cycle. The stores themselves may be
  // held while the walks and the stores in the loop count four.
  task automatic case_f4_hot_stream_other_lines();
    logic [45:0] walked;
    logic [45:0] others[2];
    int listed[$];
    int first;
    int last;
    longint span;
    case_start("f4_hot_stream_other_lines");
    fresh();
    walked = flag_in(0, 40, 'h4601, 0);
    others[0] = flag_in(0, 41, 'h4602, 0);
    others[1] = flag_in(0, 42, 'h4603, 0);
    for (int i = 0; i < 200; i++) listed.push_back(wait_on(walked, COND_ANY, 64'h0));
    void'(wait_on(others[0], COND_EQ, 64'hDEAD));
    void'(wait_on(others[1], COND_EQ, 64'hDEAD));
    wait_sent();
    idle(20);
    void'(store(walked, 64'h1));
    first = store(others[0], 64'd1);
    for (int k = 1; k < 400; k++) last = store(others[k % 2] | (46'(k % 8) << 3), 64'(k));
    wait_sent();
    span = accept_cycle.exists(first) && accept_cycle.exists(last) ? accept_cycle[last] - accept_cycle[first] + 1 : 0;
    $display("f4_hot_stream_other_lines: 400 stores took %0d cycles", span);
    drain();
    foreach (listed[i]) stim.expect_woken(listed[i], "walked beside a stream of stores");
    stim.expect_gaps(listed, 1, "one walk beside a stream of stores");
    case_end();
  endtask

  // Refusals back up while the lane is stopped; nothing is lost or reordered.
  task automatic case_f5_refusal_backlog();
    logic [45:0] walked;
    int refused[$];
    int later[$];
    case_start("f5_refusal_backlog");
    fresh();
    walked = flag_in(0, 50, 'h4701, 0);
    for (int i = 0; i < 100; i++) void'(wait_on(walked, COND_ANY, 64'h0));
    for (int k = 0; k < 4; k++) void'(wait_on(flag_in(0, 51, 'h4710 + k, 0), COND_EQ, 64'd999));
    wait_sent();
    idle(20);
    wk_ready_mode[0] = 3;
    void'(store(walked, 64'h1));
    idle(200);
    for (int k = 0; k < 12; k++) refused.push_back(wait_on(flag_in(0, 51, 'h4720 + k, 0), COND_ANY, 64'h0));
    for (int k = 0; k < 20; k++) void'(store(flag_in(0, 52 + k, 'h4740 + k, 0), 64'(k)));
    for (int k = 0; k < 8; k++) later.push_back(wait_on(flag_in(1, 52 + k, 'h4760 + k, 0), COND_ANY, 64'h0));
    for (int k = 0; k < 8; k++) void'(store(flag_in(1, 52 + k, 'h4760 + k, 0), 64'h1));
    idle(200);
    wk_ready_mode[0] = 0;
    drain();
    foreach (refused[i]) stim.expect_refused(refused[i], REASON_REFUSED_FULL, "refusal backlog");
    stim.expect_order(refused, "refusals of one slice");
    foreach (later[i]) stim.expect_woken(later[i], "behind the backlog");
    case_end();
  endtask

  // LANE ROWS
  // Two wakes that reach a lane in one cycle leave lower slice first. A walker
  // wake in one slice of a lane and a refusal in the other are each timed
  // alone, from the op to the wake on the lane, and then placed to reach the
  // lane a cycle apart either way and in the same cycle.
  localparam int ROW_WAKE = 0;
  localparam int ROW_REFUSAL = 1;

  int row_latency[SLICES][2];
  int row_trial = 0;

  // Arms the wk_row and wk_walks self-checks, which swap two wakes on a lane.
  bit swap_armed = 1'b0;
  bit swap_second = 1'b0;
  int swap_lane = 0;
  logic [25:0] swap_payload[2];

  function automatic void arm_swap(input string field, input int lane, input int first, input int second, input logic [7:0] seqs[2]);
    if (corrupt_field != field || !model.regs.exists(first) || !model.regs.exists(second)) return;
    swap_armed = 1'b1;
    swap_second = 1'b0;
    swap_lane = lane;
    swap_payload[0] = {model.regs[first].waiter, model.regs[first].may_full ? REASON_REFUSED_FULL : REASON_WOKEN, seqs[0]};
    swap_payload[1] = {model.regs[second].waiter, model.regs[second].may_full ? REASON_REFUSED_FULL : REASON_WOKEN, seqs[1]};
  endfunction

  function automatic string row_name(input int kind);
    if (kind == ROW_WAKE) return "wake";
    return "refusal";
  endfunction

  function automatic logic [45:0] row_line(input int slice, input int kind);
    if (kind == ROW_WAKE) return flag_in(slice, 61, 'h4a80 + slice, 0);
    return flag_in(slice, 60, 'h4a40 + 64 * slice + row_trial, 0);
  endfunction

  // Registers the waiter that a row wake needs.
  task automatic row_prepare(input int slice, input int kind);
    if (kind == ROW_WAKE) void'(wait_on(row_line(slice, kind), COND_EQ, 64'h1));
  endtask

  function automatic int row_op(input int slice, input int kind);
    if (kind == ROW_WAKE) return store(row_line(slice, kind), 64'h1);
    return wait_on(row_line(slice, kind), COND_EQ, 64'h1);
  endfunction

  function automatic int row_uid(input int slice, input int kind, input int op);
    if (kind == ROW_REFUSAL) return op;
    foreach (model.regs[uid])
      if (model.regs[uid].key == line_key(row_line(slice, kind)) && !model.is_done(uid)) return uid;
    return -1;
  endfunction

  task automatic row_time(input int slice, input int kind, output int latency);
    int op;
    int uid;
    row_trial++;
    row_prepare(slice, kind);
    wait_sent();
    idle(20);
    uid = row_uid(slice, kind, 0);
    @(negedge clk);
    op = row_op(slice, kind);
    if (kind == ROW_REFUSAL) uid = op;
    wait_accepted(op, 200);
    wait_done(uid, 200);
    latency = -1;
    if (model.is_done(uid)) latency = int'(model.regs[uid].done_cycle - accept_cycle[op]);
    idle(10);
  endtask

  task automatic row_pair(input int low, input int low_kind, input int offset, input bit swap);
    int high;
    int high_kind;
    int spacing;
    int ops[2];
    int uids[2];
    int first;
    logic [7:0] seqs[2];
    string what;
    high = low + 1;
    high_kind = 1 - low_kind;
    what = $sformatf("slice %0d %s and slice %0d %s reaching the lane %0d cycle(s) apart", low, row_name(low_kind),
                     high, row_name(high_kind), offset);
    row_trial++;
    row_prepare(low, low_kind);
    row_prepare(high, high_kind);
    wait_sent();
    idle(20);
    uids[0] = row_uid(low, low_kind, 0);
    uids[1] = row_uid(high, high_kind, 0);

    // The high slice's op goes spacing cycles after the low slice's.
    spacing = offset + row_latency[low][low_kind] - row_latency[high][high_kind];
    @(negedge clk);
    if (spacing >= 0) begin
      ops[0] = row_op(low, low_kind);
      idle(spacing);
      ops[1] = row_op(high, high_kind);
    end else begin
      ops[1] = row_op(high, high_kind);
      idle(-spacing);
      ops[0] = row_op(low, low_kind);
    end
    if (low_kind == ROW_REFUSAL) uids[0] = ops[0];
    else uids[1] = ops[1];
    expect_apart(ops[0], ops[1], spacing, what);
    seqs[0] = low_kind == ROW_WAKE ? 8'd1 : 8'd0;
    seqs[1] = high_kind == ROW_WAKE ? 8'd1 : 8'd0;
    if (swap) arm_swap("wk_row", low / 2, uids[0], uids[1], seqs);
    wait_done(uids[0], 200);
    wait_done(uids[1], 200);
    idle(10);
    if (!model.is_done(uids[0]) || !model.is_done(uids[1])) return;

    // The first to leave must have left at its own latency.
    first = offset < 0 ? 1 : 0;
    if (model.regs[uids[first]].done_cycle - accept_cycle[ops[first]] != row_latency[first == 0 ? low : high][first == 0 ? low_kind : high_kind])
      fail($sformatf("%s: slice %0d left %0d cycles after its op, %0d alone", what, first == 0 ? low : high,
                     model.regs[uids[first]].done_cycle - accept_cycle[ops[first]],
                     row_latency[first == 0 ? low : high][first == 0 ? low_kind : high_kind]));
    if (model.regs[uids[first]].done_index > model.regs[uids[1 - first]].done_index)
      fail($sformatf("%s: slice %0d left first, lower slice first expected in one row", what, first == 0 ? high : low));
  endtask

  task automatic case_lane_row_order();
    int again;
    case_start("lane_row_order");
    fresh();
    all_ready();

    // A full set in every slice for the refusals.
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 4; k++) void'(wait_on(flag_in(s, 60, 'h4a00 + 16 * s + k, 0), COND_EQ, 64'hBAD));
    wait_sent();
    idle(20);

    for (int s = 0; s < SLICES; s++)
      for (int kind = 0; kind < 2; kind++) begin
        row_time(s, kind, row_latency[s][kind]);
        row_time(s, kind, again);
        if (row_latency[s][kind] < 0 || again != row_latency[s][kind])
          fail($sformatf("slice %0d %s took %0d and then %0d cycles alone, the case needs a fixed latency", s,
                         row_name(kind), row_latency[s][kind], again));
      end
    $display("lane_row_order: op to wake %0d %0d %0d %0d cycles, op to refusal %0d %0d %0d %0d cycles in slices 0 to 3",
             row_latency[0][ROW_WAKE], row_latency[1][ROW_WAKE], row_latency[2][ROW_WAKE], row_latency[3][ROW_WAKE],
             row_latency[0][ROW_REFUSAL], row_latency[1][ROW_REFUSAL], row_latency[2][ROW_REFUSAL], row_latency[3][ROW_REFUSAL]);

    for (int low = 0; low < SLICES; low += 2)
      for (int low_kind = 0; low_kind < 2; low_kind++)
        for (int offset = -1; offset <= 1; offset++)
          row_pair(low, low_kind, offset, low == 0 && low_kind == ROW_WAKE && offset == 0);
    case_end();
  endtask

  // MODEL COUNTEREXAMPLES
  // The protocol and pipeline models were each broken on purpose to show that
  // their checks can fail. Every such trace is a case here, with the op
  // sequence and gap sweep of the model run, followed where it helps by a
  // longer variant of the same hazard.

  // Slice 0 lines of tag 0, where the set is addr[14:6], and one of tag 1.
  localparam logic [45:0] M_A0 = 46'h140;         // line A, set 5
  localparam logic [45:0] M_A1 = 46'h148;
  localparam logic [45:0] M_B0 = 46'h8100;        // tag 1, set 5, the other way
  localparam logic [45:0] M_C1 = 46'h248;         // set 9
  localparam logic [45:0] M_Z0 = 46'h500;         // set 20, keeps the walker busy
  localparam logic [45:0] M_Q0 = 46'h780;         // set 30, never stored
  localparam logic [45:0] M_L0[5] = '{46'h40, 46'h80, 46'hC0, 46'h100, 46'h180};

  // Ops are pushed at a falling edge and offered from the next rising edge,
  // so with ready high each is taken two edges after its push.
  task automatic expect_apart(input int first, input int second, input int cycles, input string what);
    wait_accepted(first, 4000);
    wait_accepted(second, 4000);
    if (accept_cycle.exists(first) && accept_cycle.exists(second) && accept_cycle[second] - accept_cycle[first] != cycles)
      fail($sformatf("%s: ops taken %0d cycles apart, not %0d, the case did not reach its condition", what,
                     accept_cycle[second] - accept_cycle[first], cycles));
  endtask

  task automatic expect_sticky(input int slice, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(12'(REG_SLICE_STICKY + 4 * slice), data);
    if (data !== expected) fail($sformatf("%s: SLICE_STICKY[%0d] reads %08h, expected %08h", what, slice, data, expected));
    csr_read(REG_TOP_STICKY, data);
    if (data !== 32'h0) fail($sformatf("%s: TOP_STICKY reads %08h", what, data));
  endtask

  function automatic void check_model_addresses();
    logic [45:0] lines[6];
    int sets[6];
    lines = '{M_A0, M_B0, M_C1, M_Z0, M_Q0, M_L0[4]};
    sets = '{5, 5, 9, 20, 30, 6};
    foreach (lines[i])
      if (slice_of(lines[i]) != 0 || set_of(lines[i]) != sets[i])
        fail($sformatf("bench: %012h hashes to slice %0d set %0d", lines[i], slice_of(lines[i]), set_of(lines[i])));
  endfunction

  // Wakes follow walk creation. A's walk is created by its word 0 store, and
  // the word 1 store that wakes 0x0A01 merges into it after C's walk was
  // created, so 0x0A01 still leaves before 0x0C01.
  task automatic case_m_merged_walk_order();
    logic [45:0] busy;
    logic [45:0] merged_line;
    logic [45:0] later_line;
    int listed[$];
    int merged[$];
    int later[$];
    case_start("m_merged_walk_order");
    fresh();
    check_model_addresses();
    for (int i = 0; i < 8; i++) listed.push_back(push_wait(M_Z0, COND_EQ, 64'h1, 16'h5A00 + 16'(i)));
    listed.push_back(push_wait(M_A1, COND_ANY, 64'h0, 16'h0A01));
    listed.push_back(push_wait(M_C1, COND_EQ, 64'h1, 16'h0C01));
    wait_sent();
    idle(20);
    void'(store(M_Z0, 64'h1));
    void'(store(M_A0, 64'h0));
    void'(store(M_C1, 64'h1));
    void'(store(M_A1, 64'h5));
    wait_sent();
    arm_swap("wk_walks", 0, listed[7], listed[8], '{8'd1, 8'd2});
    drain();
    for (int i = 0; i < 8; i++) stim.expect_woken_seq(listed[i], 8'd1, "busy line");
    stim.expect_woken_seq(listed[8], 8'd2, "merged walk of A");
    stim.expect_woken_seq(listed[9], 8'd1, "walk of C");
    stim.expect_order(listed, "walks in creation order");
    expect_sticky(0, 32'h0, "no refusal");

    // Three waiters on each line, the merge on another word.
    fresh();
    busy = flag_in(0, 90, 'h4801, 0);
    merged_line = flag_in(0, 91, 'h4802, 0);
    later_line = flag_in(0, 92, 'h4803, 0);
    for (int i = 0; i < 40; i++) void'(wait_on(busy, COND_ANY, 64'h0));
    for (int i = 0; i < 3; i++) merged.push_back(wait_on(merged_line | (46'd1 << 3), COND_ANY, 64'h0));
    for (int i = 0; i < 3; i++) later.push_back(wait_on(later_line, COND_ANY, 64'h0));
    wait_sent();
    idle(10);
    void'(store(busy, 64'h1));
    void'(store(merged_line, 64'h1));
    void'(store(later_line, 64'h1));
    void'(store(merged_line | (46'd1 << 3), 64'h1));
    drain();
    foreach (merged[i]) stim.expect_woken(merged[i], "merged walk");
    foreach (later[i]) stim.expect_woken(later[i], "later walk");
    stim.expect_before(merged, later, "walk created first");
    case_end();
  endtask

  // A woken head record must not be handed out again before the loop has the
  // new head. The slice is left with no free record, so the record that the
  // wake of 0x0A01 frees is the only one a registration can take.
  task automatic m_head_record_reuse_at(input int gap, inout string outcome);
    int first;
    int second;
    int spare;
    int reuse;
    int unlink;
    int wake;
    logic [31:0] data;
    fresh();
    for (int n = 0; n < 1020; n++) void'(push_wait(M_Q0, COND_EQ, 64'hFFFF_FFFF_FFFF_FFFF, 16'h1000 + 16'(n)));
    first = push_wait(M_A1, COND_EQ, 64'h1, 16'h0A01);
    second = push_wait(M_A0, COND_EQ, 64'h10, 16'h0A02);
    wait_sent();
    idle(20);
    if (model.records_free_low(0) != 0 || model.records_free_high(0) != 0)
      fail($sformatf("bench: %0d..%0d records free, expected 0", model.records_free_low(0), model.records_free_high(0)));
    spare = push_wait(M_A0, COND_EQ, 64'h10, 16'h0AFF);
    wait_done(spare, 300);
    stim.expect_refused(spare, REASON_REFUSED_RECORDS, "no free record");
    csr_read(REG_SLICE_STICKY, data);
    if (data !== 32'h2) fail($sformatf("SLICE_STICKY[0] reads %08h after a refusal for records", data));
    csr_write_reg(REG_SLICE_STICKY, 32'h2);

    @(negedge clk);
    unlink = store(M_A1, 64'h1);
    idle(1 + gap);
    reuse = push_wait(M_A0, COND_EQ, 64'h10, 16'h0A03);
    idle(1);
    wake = store(M_A0, 64'h10);
    expect_apart(unlink, reuse, gap + 1, "store and registration");
    expect_apart(reuse, wake, 1, "registration and store");
    drain();
    stim.expect_woken_seq(first, 8'd1, "head");
    stim.expect_woken_seq(second, 8'd2, "new head");
    stim.expect_order('{first, second}, "one line");
    if (model.is_refused(reuse)) begin
      stim.expect_refused(reuse, REASON_REFUSED_RECORDS, "registration before the record came back");
      outcome = {outcome, "R"};
    end else begin
      stim.expect_woken_seq(reuse, 8'd2, "registration that took the freed record");
      stim.expect_order('{second, reuse}, "registration order");
      outcome = {outcome, "W"};
    end
    expect_sticky(0, model.is_refused(reuse) ? 32'h2 : 32'h0, "refusals");
  endtask

  task automatic case_m_head_record_reuse();
    logic [45:0] filler;
    logic [45:0] line;
    logic [45:0] other;
    int waiters[3];
    int taken[$];
    string outcome;
    case_start("m_head_record_reuse");
    outcome = "";
    for (int gap = 0; gap <= 12; gap++) begin
      model.set_context($sformatf("m_head_record_reuse gap %0d", gap));
      m_head_record_reuse_at(gap, outcome);
    end
    model.set_context("m_head_record_reuse");
    $display("m_head_record_reuse: 0x0A03 at gaps 0 to 12: %s (R refused, W woken)", outcome);

    // Several unlinks at once, with the freed records taken by another line.
    fresh();
    filler = flag_in(1, 95, 'h4821, 0);
    line = flag_in(1, 96, 'h4822, 0);
    other = flag_in(1, 97, 'h4823, 0);
    for (int i = 0; i < 1018; i++) void'(wait_on(filler | (46'(i % 8) << 3), COND_EQ, 64'hFEED));
    waiters[0] = wait_on(line, COND_EQ, 64'h1);
    waiters[1] = wait_on(line, COND_EQ, 64'h2);
    waiters[2] = wait_on(line, COND_EQ, 64'h1);
    wait_sent();
    idle(20);
    void'(store(line, 64'h1));
    for (int i = 0; i < 4; i++) taken.push_back(wait_on(other, COND_ANY, 64'h0));
    wait_sent();
    idle(40);
    void'(store(line, 64'h2));
    void'(store(other, 64'h3));
    drain();
    foreach (waiters[i]) stim.expect_woken(waiters[i], "line whose records were freed");
    foreach (taken[i]) if (!stim.model.is_refused(taken[i])) stim.expect_woken(taken[i], "records taken after the unlinks");
    for (int w = 0; w < 8; w++) void'(store(filler | (46'(w) << 3), 64'hFEED));
    case_end();
  endtask

  // The walker must not start the next walk of a line while its head update
  // for that line is still on its way to the loop, or the walk starts at a
  // freed record.
  task automatic m_walk_taken_before_head_update_at(input int gap);
    int first;
    int second;
    int third;
    int stores[4];
    int late;
    fresh();
    first = push_wait(M_A1, COND_EQ, 64'h1, 16'h0A01);
    second = push_wait(M_A1, COND_EQ, 64'h0, 16'h0A02);
    wait_sent();
    idle(20);
    @(negedge clk);
    stores[0] = store(M_A1, 64'h1);
    idle(1 + gap);
    stores[1] = store(M_A1, 64'h1);
    idle(41);
    late = push_wait(M_A1, COND_EQ, 64'h2, 16'h0A03);
    idle(1);
    stores[2] = store(M_A1, 64'h2);
    stores[3] = store(M_A1, 64'h0);
    expect_apart(stores[0], stores[1], gap + 1, "two stores");
    expect_apart(stores[1], late, 41, "second store and registration");
    expect_apart(late, stores[2], 1, "registration and store");
    expect_apart(stores[2], stores[3], 1, "last two stores");
    drain();
    stim.expect_woken_seq(first, 8'd1, "first store");
    stim.expect_woken_seq(late, 8'd3, "store of 2");
    stim.expect_woken_seq(second, 8'd4, "store of 0");
    stim.expect_order('{first, late, second}, "walks in creation order");
    expect_sticky(0, 32'h0, "no refusal");
  endtask

  task automatic case_m_walk_taken_before_head_update();
    case_start("m_walk_taken_before_head_update");
    for (int gap = 0; gap <= 8; gap++) begin
      model.set_context($sformatf("m_walk_taken_before_head_update gap %0d", gap));
      m_walk_taken_before_head_update_at(gap);
    end
    model.set_context("m_walk_taken_before_head_update");

    // Ops to the line in each cycle after the head changes, in slice 3.
    fresh();
    for (int gap = 0; gap < 10; gap++) begin
      logic [45:0] line;
      logic [45:0] other;
      int head;
      int next;
      int appended;
      int taker;
      line = flag_in(3, 10 + gap, 'h4830 + gap, 0);
      other = flag_in(3, 30 + gap, 'h4850 + gap, 0);
      head = wait_on(line, COND_ANY, 64'h0);
      next = wait_on(line, COND_EQ, 64'h5);
      wait_sent();
      idle(10);
      void'(store(line, 64'h1));
      idle(gap);
      appended = wait_on(line, COND_EQ, 64'h5);
      taker = wait_on(other, COND_EQ, 64'h1);
      void'(store(line, 64'h5));
      void'(store(other, 64'h1));
      drain();
      stim.expect_woken(head, $sformatf("head, gap %0d", gap));
      stim.expect_woken(next, $sformatf("second record, gap %0d", gap));
      stim.expect_woken(appended, $sformatf("registered after the head changed, gap %0d", gap));
      stim.expect_woken(taker, $sformatf("record taken after the unlink, gap %0d", gap));
    end
    case_end();
  endtask

  // A store that meets its line's waiting walk in the cycle in which the
  // walker takes that walk must queue a walk of its own.
  task automatic m_store_as_walk_leaves_at(input int gap);
    int listed[$];
    int walked;
    int late;
    fresh();
    for (int i = 0; i < 4; i++) listed.push_back(push_wait(M_Z0, COND_EQ, 64'h1, 16'h5A00 + 16'(i)));
    listed.push_back(push_wait(M_A0, COND_EQ, 64'h1, 16'h0A01));
    listed.push_back(push_wait(M_A1, COND_EQ, 64'h1, 16'h0A02));
    wait_sent();
    idle(20);
    @(negedge clk);
    void'(store(M_Z0, 64'h1));
    walked = store(M_A0, 64'h1);
    idle(2 + gap);
    late = store(M_A1, 64'h1);
    expect_apart(walked, late, gap + 1, "stores to A");
    drain();
    for (int i = 0; i < 4; i++) stim.expect_woken_seq(listed[i], 8'd1, "busy line");
    stim.expect_woken_seq(listed[4], 8'd1, "word 0 of A");
    stim.expect_woken_seq(listed[5], 8'd2, "word 1 of A");
    stim.expect_order(listed, "walks in creation order");
    expect_sticky(0, 32'h0, "no refusal");
  endtask

  task automatic case_m_store_as_walk_leaves();
    case_start("m_store_as_walk_leaves");
    for (int gap = 0; gap <= 16; gap++) begin
      model.set_context($sformatf("m_store_as_walk_leaves gap %0d", gap));
      m_store_as_walk_leaves_at(gap);
    end
    model.set_context("m_store_as_walk_leaves");

    // A longer busy walk in slice 2, the second store 2 to 17 cycles behind.
    fresh();
    for (int offset = 0; offset < 16; offset++) begin
      logic [45:0] busy;
      logic [45:0] line;
      int waiter;
      busy = flag_in(2, 60 + offset, 'h4870 + offset, 0);
      line = flag_in(2, 80 + offset, 'h4890 + offset, 0);
      for (int i = 0; i < 12; i++) void'(wait_on(busy, COND_ANY, 64'h0));
      waiter = wait_on(line, COND_EQ, 64'h7);
      wait_sent();
      idle(10);
      void'(store(busy, 64'h1));
      void'(store(line, 64'h1));
      idle(2 + offset);
      void'(store(line, 64'h7));
      drain();
      stim.expect_woken(waiter, $sformatf("store %0d cycles behind the walk", 2 + offset));
    end
    case_end();
  endtask

  // The way RAM returns old data for a read at the edge of a write to the same
  // word, so an op read at the edge of the walker's head write must see the
  // write through the set-hazard check. With busy set, B is stored in every
  // cycle between the two stores to A (same set, other way).
  task automatic m_head_write_read_same_edge_at(input int gap, input bit busy, inout string outcome);
    int listed[$];
    int stores[4];
    fresh();
    listed = '{0, 0, 0, 0};
    listed[0] = push_wait(M_A0, COND_EQ, 64'h1, 16'h0A01);
    listed[1] = push_wait(M_A0, COND_EQ, 64'h2, 16'h0A02);
    listed[3] = push_wait(M_B0, COND_EQ, 64'h7, 16'h0B01);
    wait_sent();
    idle(20);
    @(negedge clk);
    stores[0] = store(M_A0, 64'h1);
    for (int k = 0; k < gap; k++) begin
      idle(1);
      if (busy) void'(store(M_B0, 64'h0));
    end
    idle(1);
    stores[1] = store(M_A0, 64'h2);
    idle(21);
    listed[2] = push_wait(M_A0, COND_EQ, 64'h3, 16'h0A03);
    idle(1);
    stores[2] = store(M_A0, 64'h3);
    stores[3] = store(M_B0, 64'h7);
    expect_apart(stores[0], stores[1], gap + 1, "stores to A");
    expect_apart(stores[1], listed[2], 21, "store and registration");
    expect_apart(listed[2], stores[2], 1, "registration and store");
    expect_apart(stores[2], stores[3], 1, "stores to A and B");
    drain();
    stim.expect_woken_seq(listed[0], 8'd1, "head of A");
    stim.expect_woken_seq(listed[1], 8'd2, "second of A");
    stim.expect_woken_seq(listed[3], busy ? 8'(gap + 1) : 8'd1, "waiter of B");

    // A emptied by the second walk may still be watched (sequence 3) or be
    // freed and allocated again by 0x0A03 (sequence 1).
    if (!model.is_woken(listed[2])) begin
      stim.expect_woken(listed[2], "registration after A emptied");
    end else if (model.regs[listed[2]].done_seq == 8'd1) begin
      outcome = {outcome, "N"};
    end else begin
      stim.expect_woken_seq(listed[2], 8'd3, "registration after A emptied");
      outcome = {outcome, "K"};
    end
    stim.expect_order(listed, "walks in creation order");
    expect_sticky(0, 32'h0, "no refusal");
  endtask

  task automatic case_m_head_write_read_same_edge();
    string outcome;
    string variant;
    case_start("m_head_write_read_same_edge");
    for (int busy = 0; busy < 2; busy++) begin
      outcome = "";
      variant = "";
      if (busy) variant = " with B stored";
      for (int gap = 0; gap <= 10; gap++) begin
        model.set_context($sformatf("m_head_write_read_same_edge gap %0d%s", gap, variant));
        m_head_write_read_same_edge_at(gap, busy, outcome);
      end
      $display("m_head_write_read_same_edge: line A at gaps 0 to 10%s: %s (K kept, N allocated anew)", variant, outcome);
    end
    model.set_context("m_head_write_read_same_edge");
    case_end();
  endtask

  // More lines need walks than the walk queue has entries while the walker is
  // busy. The stores that find the queue full are held, not lost.
  task automatic case_m_walk_queue_full();
    int listed[$];
    int stores[$];
    int first;
    int last;
    logic [31:0] count_before;
    logic [31:0] count_after;
    case_start("m_walk_queue_full");
    fresh();
    for (int i = 0; i < 8; i++) listed.push_back(push_wait(M_Z0, COND_EQ, 64'h1, 16'h5A00 + 16'(i)));
    for (int k = 0; k < 5; k++) listed.push_back(push_wait(M_L0[k], COND_EQ, 64'h1, 16'h0101 + 16'(k)));
    wait_sent();
    idle(20);
    csr_read(REG_STORE_COUNT, count_before);
    @(negedge clk);
    stores.push_back(store(M_Z0, 64'h1));
    for (int k = 0; k < 5; k++) stores.push_back(store(M_L0[k], 64'h1));
    stores.push_back(store(M_L0[0], 64'h1));
    wait_sent(2000);
    drain();
    csr_read(REG_STORE_COUNT, count_after);
    if (count_after - count_before != 32'd7)
      fail($sformatf("STORE_COUNT went from %08h to %08h over seven stores", count_before, count_after));
    foreach (listed[i]) stim.expect_woken_seq(listed[i], 8'd1, "one store per line");
    stim.expect_order(listed, "walks in creation order");

    // Op credits still flow: stores to lines not watched at one per cycle.
    @(negedge clk);
    first = store(flag_in(0, 40, 'h4900, 0), 64'h1);
    for (int k = 1; k < 32; k++) last = store(flag_in(0, 40 + k, 'h4900 + k, 0), 64'h1);
    wait_sent();
    check_full_rate(first, last, 32, "stores after a full walk queue");
    expect_sticky(0, 32'h0, "no refusal");
    case_end();
  endtask

  // A single boundary for a merged walk would wake records for stores that
  // came before them; each word keeps its own.
  task automatic case_m_single_boundary();
    logic [45:0] busy;
    logic [45:0] line;
    int early[3];
    int late[3];
    case_start("m_single_boundary");
    fresh();
    busy = flag_in(1, 93, 'h4811, 0);
    line = flag_in(1, 94, 'h4812, 0);
    for (int i = 0; i < 60; i++) void'(wait_on(busy, COND_ANY, 64'h0));
    for (int w = 0; w < 3; w++) early[w] = wait_on(line | (46'(w) << 3), COND_ANY, 64'h0);
    wait_sent();
    idle(10);
    void'(store(busy, 64'h1));
    for (int w = 0; w < 3; w++) begin
      wait_accepted(store(line | (46'(w) << 3), 64'(w + 1)));
      late[w] = wait_on(line | (46'(w) << 3), COND_ANY, 64'h0);
      wait_accepted(late[w]);
    end
    void'(store(line | (46'd5 << 3), 64'h9));
    drain();
    foreach (early[w]) stim.expect_woken(early[w], "registered before the store to its word");
    foreach (late[w]) stim.expect_waiting(late[w], "registered after the store to its word");
    case_end();
  endtask

  // Ops to the lines of one set in consecutive cycles see each other's
  // updates and the walker's.
  task automatic case_m_one_op_forward();
    logic [45:0] lines[4];
    case_start("m_one_op_forward");
    fresh();
    for (int k = 0; k < 4; k++) lines[k] = flag_in(0, 7, 'h48b0 + k, 0);
    for (int k = 0; k < 4; k++) void'(wait_on(lines[k], COND_EQ, 64'hDEAD));
    wait_sent();
    for (int i = 0; i < 240; i++) begin
      void'(wait_on(lines[i % 4] | (46'(i % 3) << 3), (i % 2 == 0) ? COND_ANY : COND_EQ, 64'(i % 5)));
      void'(store(lines[(i + 1) % 4] | (46'(i % 3) << 3), 64'(i % 5)));
    end
    wait_sent();
    for (int k = 0; k < 4; k++)
      for (int w = 0; w < 3; w++) void'(store(lines[k] | (46'(w) << 3), 64'h0));
    drain();
    case_end();
  endtask

  // SLICE FAULT
  // Every record of slice 2 is in use, one waiter on each of its 512 lines. A
  // store wakes and frees line (set 0, tag 16), and a registration to line
  // (set 1, tag 16) follows it by the gap, so at one gap the walker returns
  // the woken record while the registration is matched on a free count of one
  // with nothing prefetched. A second registration to that line follows.
  // Stores to every other line, the last allocated first, then wake every
  // waiter left, and a second fill must find all 1,024 records free again.
  localparam logic [63:0] S_VALUE = 64'h8000_0000_0000_0001;

  task automatic s_self_link_at(input int gap, inout string outcome);
    logic [45:0] lines[$];
    int listed[$];
    int refill[$];
    int first;
    int late[2];
    fresh();
    for (int set = 0; set < SETS; set++)
      for (int tag = 16; tag < 20; tag++) begin
        lines.push_back(flag_in(2, set, tag, 0));
        listed.push_back(push_wait(lines[$], COND_EQ, S_VALUE, 16'(4 * set + tag - 16)));
      end
    wait_sent();
    idle(200);
    if (model.records_free_high(2) != 0)
      fail($sformatf("gap %0d: %0d records may be free after the fill", gap, model.records_free_high(2)));

    first = store(lines[0], S_VALUE);
    repeat (gap) @(negedge clk);
    late[0] = push_wait(lines[WAYS], COND_EQ, S_VALUE, 16'd600);
    late[1] = push_wait(lines[WAYS], COND_EQ, S_VALUE, 16'd601);
    expect_apart(first, late[0], gap, $sformatf("gap %0d", gap));
    for (int i = lines.size() - 1; i > 0; i--) void'(store(lines[i], S_VALUE));
    drain();
    foreach (listed[i]) stim.expect_woken(listed[i], $sformatf("gap %0d, the fill", gap));
    foreach (late[i]) begin
      if (model.is_woken(late[i])) outcome = {outcome, "W"};
      else if (model.is_refused(late[i])) outcome = {outcome, "R"};
      else begin
        outcome = {outcome, "-"};
        fail($sformatf("gap %0d: registration uid %0d neither woken nor refused", gap, late[i]));
      end
    end
    outcome = {outcome, " "};

    foreach (lines[i]) refill.push_back(push_wait(lines[i], COND_ANY, 64'h0, 16'(1024 + i)));
    wait_sent();
    foreach (lines[i]) void'(store(lines[i], 64'h2));
    drain();
    foreach (refill[i]) stim.expect_woken(refill[i], $sformatf("gap %0d, the second fill", gap));
  endtask

  task automatic case_s_self_link();
    string outcome;
    case_start("s_self_link");
    outcome = "";
    for (int gap = 0; gap <= 8; gap++) s_self_link_at(gap, outcome);
    $display("s_self_link: waiters 600 and 601 at gaps 0 to 8: %s(W woken, R refused)", outcome);
    case_end();
  endtask

  task automatic test_directed();
    case_conditions();
    case_r1_back_to_back_stores();
    case_r2a_double_store_one_waiter();
    case_r2b_unlink_tail_then_register();
    case_r2c_append_and_unlink();
    case_r3_two_barriers_one_line();
    case_r3_colliding_arrival();
    case_r3_expected_count_0_and_1();
    case_r3_store_races_final_arrival();
    case_r6_registration_behind_blocked_slice();
    case_r8_refusal_under_saturated_lane();
    case_r10_cross_walk_order();
    case_c1_flag_store_after_registration();
    case_c2_hot_line_walker_progress();
    case_c3_merged_walk_boundary();
    case_c4_generation_from_arrival();
    case_c6_partial_store_revision_a();
    case_f1_same_cycle_wakes();
    case_f3_bank_rotation();
    case_f4_hot_stream_other_lines();
    case_f5_refusal_backlog();
    case_lane_row_order();
    case_refusal_full();
    case_refusal_records();
    case_duplicate_waiter_ids();
    case_data_bits();
    case_update_behind_update();
    case_head_write_behind_kept_walk();
    case_m_merged_walk_order();
    case_m_head_record_reuse();
    case_m_walk_taken_before_head_update();
    case_m_store_as_walk_leaves();
    case_m_head_write_read_same_edge();
    case_m_walk_queue_full();
    case_m_single_boundary();
    case_m_one_op_forward();
    case_s_self_link();
  endtask

  // WORKLOAD
  task automatic test_workload();
    int worst;
    real store_rate;
    real lowest;
    logic [45:0] hot;
    logic [45:0] heads[SLICES];
    longint start_count;
    longint end_count;
    int first_store;
    int last_store;
    int first_wait;
    int last_wait;
    int listed[$];
    int waited;

    // First wake latency, uncontended, in each slice.
    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      logic [45:0] line;
      int waiter;
      int sent;
      int latency;
      line = flag_in(s, 17, 'h5000 + s, 3);
      waiter = wait_on(line, COND_EQ, 64'd77);
      wait_sent();
      idle(40);
      sent = store(line, 64'd77);
      wait_done(waiter, 200);
      if (model.is_woken(waiter)) begin
        latency = int'(model.regs[waiter].done_cycle - 1 - accept_cycle[sent]);
        $display("workload: slice %0d first wake latency %0d cycles", s, latency);
        if (latency > worst) worst = latency;
      end else begin
        worst = 1000;
      end
    end
    $display("FIGURE first_wake_latency_cycles %0d", worst);
    if (worst > 12) fail($sformatf("first wake latency %0d cycles, goal at most 12", worst));

    // Back-to-back stores to one watched line while its walks run.
    hot = flag_in(0, 33, 'h5101, 0);
    void'(wait_on(hot, COND_EQ, 64'h0));
    for (int i = 0; i < 600; i++) void'(wait_on(hot | (46'(i % 8) << 3), COND_EQ, 64'(1 + rng_test.below(4096))));
    wait_sent();
    idle(20);
    start_count = 0;
    end_count = 0;
    for (int t = 0; t <= 10200; t++) begin
      @(negedge clk);
      if (t == 200) start_count = sn_accepts_by_slice[0];
      if (t == 10200) end_count = sn_accepts_by_slice[0];
      while (stim.sn_queue.size() < 4) void'(store(hot | (46'(rng_test.below(8)) << 3), 64'(1 + rng_test.below(4096))));
      if (t % 8 == 0)
        void'(wait_on(flag_in(1 + rng_test.below(3), 34 + rng_test.below(8), 'h5110 + rng_test.below(4), rng_test.below(8)),
                      COND_EQ, 64'(rng_test.below(4))));
    end
    store_rate = real'(end_count - start_count) / 10000.0;
    stim.sn_queue.delete();
    $display("FIGURE store_ops_per_cycle %0.4f", store_rate);
    if (store_rate < 1.0) fail($sformatf("store_ops_per_cycle %0.4f, goal at least 1.0", store_rate));
    for (int s = 1; s < SLICES; s++)
      for (int set = 34; set < 42; set++)
        for (int tag = 0; tag < 4; tag++)
          for (int w = 0; w < 8; w++) void'(store(flag_in(s, set, 'h5110 + tag, w), 64'h0));
    drain();

    // Stores to one slice and registrations to another, both every cycle.
    case_start("r9_ingress_depth");
    for (int k = 0; k < 600; k++) begin
      int u;
      u = store(flag_in(0, k % SETS, 'h5200 + k, k % 8), 64'(k));
      if (k == 0) first_store = u;
      last_store = u;
      u = wait_on(flag_in(1, 50 + k % 8, 'h5300, k % 8), COND_ANY, 64'h0);
      if (k == 0) first_wait = u;
      last_wait = u;
    end
    wait_sent();
    check_full_rate(first_store, last_store, 600, "stores to slice 0 beside registrations to slice 1");
    check_full_rate(first_wait, last_wait, 600, "registrations to slice 1 beside stores to slice 0");
    if (store_rate < 1.0) fail("store rate of the hot line below one per cycle");
    for (int k = 0; k < 8; k++)
      for (int w = 0; w < 8; w++) void'(store(flag_in(1, 50 + k, 'h5300, w), 64'h1));
    case_end();

    // Long lists in every slice, both lanes ready.
    for (int s = 0; s < SLICES; s++) heads[s] = flag_in(s, 44, 'h5400 + s, 0);
    for (int i = 0; i < 300; i++)
      for (int s = 0; s < SLICES; s++) listed.push_back(wait_on(heads[s], COND_ANY, 64'h0));
    wait_sent();
    idle(20);
    all_ready();
    for (int s = 0; s < SLICES; s++) void'(store(heads[s], 64'h1));
    waited = 0;
    while (model.woken < 0 || !model.is_done(listed[$]) || !model.is_done(listed[$ - 1]) ||
           !model.is_done(listed[$ - 2]) || !model.is_done(listed[$ - 3])) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        fail("long lists not walked within 4000 cycles");
        break;
      end
    end
    lowest = 1.0e9;
    for (int s = 0; s < SLICES; s++) begin
      longint first_cycle;
      longint last_cycle;
      int count;
      real rate;
      first_cycle = -1;
      last_cycle = -1;
      count = 0;
      foreach (listed[i]) begin
        if (i % SLICES != s || !model.is_woken(listed[i])) continue;
        if (first_cycle < 0 || model.regs[listed[i]].done_cycle < first_cycle) first_cycle = model.regs[listed[i]].done_cycle;
        if (model.regs[listed[i]].done_cycle > last_cycle) last_cycle = model.regs[listed[i]].done_cycle;
        count++;
      end
      rate = (count > 1 && last_cycle > first_cycle) ? real'(count - 1) / real'(last_cycle - first_cycle) : 0.0;
      $display("workload: slice %0d woke %0d waiters at %0.4f per cycle", s, count, rate);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE slice_wakes_per_cycle %0.4f", lowest);
    if (lowest < 0.5) fail($sformatf("slice_wakes_per_cycle %0.4f, goal at least 0.5", lowest));
    drain();

    // Mixed traffic on every unit for the power activity.
    stim.build_pools(9);
    stim.sn_percent = 80;
    stim.wr_percent = 60;
    stim.arrive_percent = 15;
    random_ready(1);
    csr_background = 1'b1;
    fork
      csr_background_reads();
    join_none
    traffic_on = 1'b1;
    idle(3000);
    traffic_on = 1'b0;
    csr_background = 1'b0;
    drain();
  endtask

  // RESET HELPERS

  // A register read that the design samples at the first csr_clk edge after
  // the given time.
  task automatic csr_read_at(input logic [11:0] addr, input real at, output bit acked);
    logic [31:0] data;
    csr_request(1'b0, addr, 32'h0, 1'b1, at, data, acked);
  endtask

  // The read is placed at edge 1 to 4 after the release; a read that is
  // ignored there is repeated until served.
  task automatic access_after_release(input real release_at, input int edge_number);
    bit acked;
    csr_read_at(REG_ID, release_at + real'(edge_number - 1) * csr_period, acked);
    if (!acked) csr_check(REG_STATUS);
  endtask

  task automatic check_reset_values();
    csr_check(REG_CONTROL);
    csr_check(REG_TOP_STICKY);
    for (int k = 0; k < SLICES; k++) csr_check(12'(REG_SLICE_STICKY + 4 * k));
    for (int addr = 12'h020; addr <= 12'h030; addr += 4) csr_check(12'(addr));
    csr_check(REG_BARRIER_INDEX);
    for (int i = 0; i < 8; i += 3) read_entry_of(stim.pool_flag[i]);
  endtask

  task automatic in_flight_read(input logic [11:0] addr);
    logic [31:0] data;
    bit acked;
    csr_access(1'b0, addr, 32'h0, data, acked);
  endtask

  // Length of a quiet register read, in csr_clk cycles.
  task automatic measure_access(output int latency);
    latency = 0;
    for (int i = 0; i < 4; i++) begin
      longint start;
      start = csr_edge;
      csr_check(REG_ID);
      if (int'(csr_edge - start) > latency) latency = int'(csr_edge - start);
    end
  endtask

  // The reset falls a number of clk periods after the edge at which the design
  // samples the request, so that a sweep of the steps meets every stage of the
  // crossing.
  task automatic reset_during_access(input bit core, input int step);
    real release_at;
    wait (csr_req === 1'b1);
    @(posedge csr_clk);
    #(0.2 + real'(step) * clk_period);
    release_at = $realtime + 3.0 * csr_period;
    fork
      access_after_release(release_at, 1 + step % 4);
    join_none
    if (core) pulse_core_reset(3.0 * csr_period);
    else pulse_csr_reset(3.0 * csr_period);
  endtask

  task automatic test_reset_core(input int seed);
    int latency;
    int steps;
    stim.build_pools(seed);
    measure_access(latency);
    steps = int'(real'(latency + 1) * csr_period / clk_period) + 2;
    $display("reset_core: a register read takes %0d csr_clk cycles, %0d reset positions", latency, steps);
    case_start("r5_reset_mid_traffic");
    for (int step = 0; step < steps; step++) begin
      random_ready(rng_test.below(3));
      stim.sn_percent = 50;
      stim.wr_percent = 40;
      stim.arrive_percent = 10;
      traffic_on = 1'b1;
      idle(100 + rng_test.below(300));
      if (step == 2) csr_write_reg(REG_CONTROL, 32'h0);
      fork
        in_flight_read(step % 3 == 2 ? REG_STATUS : REG_ID);
        reset_during_access(1'b1, step);
      join
      stim.next_waiter_id = (stim.next_waiter_id + 8192) & 16'hFFFF;

      // A second reset while the RAM clear runs.
      if (step == 4) begin
        idle(100);
        #(0.21);
        pulse_core_reset(3.0 * csr_period);
      end
      wait_init();
      if (step % 4 == 0) check_reset_values();
      idle(100);
      if (step % 4 == 3) drain();
    end
    traffic_on = 1'b0;
    check_reset_values();
    $display("reset_core: %0d register accesses acknowledged, %0d dropped or ignored", csr_acked, csr_unacked);
    case_end();
  endtask

  task automatic test_reset_csr(input int seed);
    int latency;
    int steps;
    stim.build_pools(seed);
    stim.sn_percent = 40;
    stim.wr_percent = 30;
    stim.arrive_percent = 10;
    random_ready(1);
    traffic_on = 1'b1;
    measure_access(latency);
    steps = int'(real'(latency + 1) * csr_period / clk_period) + 2;
    $display("reset_csr: a register access takes %0d csr_clk cycles, %0d reset positions", latency, steps);

    case_start("r4_csr_reset_mid_transfer");
    for (int write = 0; write < 2; write++)
      for (int step = 0; step < steps; step++) begin
        logic [31:0] data;
        bit acked;
        fork
          begin
            if (write) csr_access(1'b1, REG_BARRIER_INDEX, 32'(rng_test.below(512)), data, acked);
            else csr_access(1'b0, (step % 2 == 0) ? REG_ID : REG_STORE_COUNT, 32'h0, data, acked);
          end
          reset_during_access(1'b0, step);
        join
        repeat (12) @(negedge csr_clk);
        while (csr_lock) @(negedge csr_clk);
        csr_check(REG_BARRIER_INDEX);
        csr_check(REG_STORE_COUNT);
        csr_check(REG_CONTROL);
      end
    traffic_on = 1'b0;
    drain();
    $display("reset_csr: %0d register accesses acknowledged, %0d dropped or ignored", csr_acked, csr_unacked);
    case_end();
  endtask

  task automatic test_reset_both(input int seed);
    stim.build_pools(seed);
    case_start("reset_both");
    for (int iteration = 0; iteration < 8; iteration++) begin
      real release_at;
      random_ready(rng_test.below(3));
      stim.sn_percent = 50;
      stim.wr_percent = 40;
      stim.arrive_percent = 10;
      traffic_on = 1'b1;
      idle(200 + rng_test.below(500));
      fork
        in_flight_read(REG_ID);
        begin
          wait (csr_req === 1'b1);
          repeat (iteration % 5) @(posedge csr_clk);
          #(0.05 + real'(rng_test.below(1000)) * clk_period / 1000.0);
          case (iteration % 4)
            0: release_at = $realtime + 3.0 * csr_period;
            1: release_at = $realtime + 4.0 * csr_period;
            2: release_at = $realtime + 7.3 + 3.0 * csr_period;
            default: release_at = $realtime + 6.0 * csr_period + 2.1;
          endcase
          fork
            access_after_release(release_at, 1 + iteration % 4);
          join_none
          case (iteration % 4)
            0: fork
                 pulse_core_reset(3.0 * csr_period);
                 pulse_csr_reset(3.0 * csr_period);
               join
            1: fork
                 pulse_core_reset(3.0 * csr_period);
                 begin
                   #(csr_period);
                   pulse_csr_reset(3.0 * csr_period);
                 end
               join
            2: fork
                 pulse_csr_reset(3.0 * csr_period);
                 begin
                   #(7.3);
                   pulse_core_reset(3.0 * csr_period);
                 end
               join
            default: begin
              pulse_core_reset(3.0 * csr_period);
              #(2.1);
              pulse_csr_reset(3.0 * csr_period);
            end
          endcase
        end
      join
      stim.next_waiter_id = (stim.next_waiter_id + 8192) & 16'hFFFF;
      wait_init();
      check_reset_values();
      idle(200);
      drain();
    end
    traffic_on = 1'b0;
    case_end();
  endtask

  // BARRIER RUN
  function automatic real flag_rate(input int from);
    int count;
    count = model.flag_cycles.size() - from;
    if (count < 2) return 0.0;
    return real'(count - 1) / real'(model.flag_cycles[$] - model.flag_cycles[from]);
  endfunction

  task automatic arrival_burst(input string name, input int pattern, input real goal);
    int from;
    real rate;
    from = model.flag_cycles.size();
    for (int k = 0; k < 64; k++) begin
      int index;
      case (pattern)
        0: index = 64 + k;
        1: index = 300;
        default: index = 64 + 2 * k;
      endcase
      void'(arrive(barrier_flag(index, k % SLICES, 40 + pattern), 1, 48'(k)));
    end
    drain();
    rate = flag_rate(from);
    $display("barrier: %s %0.3f arrivals per cycle", name, rate);
    if (rate < goal) fail($sformatf("%s: %0.3f arrivals per cycle, at least %0.2f expected", name, rate, goal));
  endtask

  task automatic write_entry(input int index, input logic [63:0] value);
    csr_write_reg(REG_BARRIER_INDEX, 32'(index));
    csr_write_reg(REG_BARRIER_HI, value[63:32]);
    csr_write_reg(REG_BARRIER_LO, value[31:0]);
    csr_check(REG_BARRIER_LO);
    csr_check(REG_BARRIER_HI);
  endtask

  task automatic barrier_entry_reads();
    while (csr_background) begin
      read_entry_of(stim.pool_flag[rng_test.below(8)]);
      csr_check(REG_TOP_STICKY);
      csr_check(REG_ARRIVE_COUNT);
      csr_check(REG_FLAG_COUNT);
    end
  endtask

  task automatic test_barrier(input int seed);
    logic [45:0] flag;
    int first;
    int last;
    int accepted;
    int ops[$];
    int w[3];
    logic [31:0] sticky;

    // Rates, with a flag store out of every arrival.
    all_ready();
    arrival_burst("alternating banks", 0, 0.95);
    arrival_burst("one counter", 1, 0.95);
    arrival_burst("one bank", 2, 0.48);

    // Stores behind arrivals that use one bank are not held.
    for (int k = 0; k < 100; k++) begin
      ops.push_back(arrive(barrier_flag(128 + 2 * k, k % SLICES, 50), 1, 48'(k)));
      ops.push_back(store(flag_in(k % SLICES, k % SETS, 'h6000 + k, 0), 64'(k)));
    end
    wait_sent();
    check_full_rate(ops[0], ops[$], 200, "arrivals on one bank mixed with stores");
    drain();

    // Flag stores held by fs_ready fill both queues before arrivals stall.
    fs_ready_mode = 3;
    idle(4);
    ops.delete();
    for (int k = 0; k < 16; k++) ops.push_back(arrive(barrier_flag(200 + k, k % SLICES, 51), 1, 48'(100 + k)));
    for (int k = 0; k < 8; k++) void'(store(flag_in(k % SLICES, 60, 'h6100 + k, 0), 64'(k)));
    idle(150);
    accepted = 0;
    foreach (ops[i]) if (accept_cycle.exists(ops[i])) accepted++;
    $display("barrier: %0d arrivals taken while fs_ready was low", accepted);
    if (accepted < 8) fail($sformatf("only %0d arrivals taken with fs_ready low, the queues hold at least 4 each", accepted));
    fs_ready_mode = 0;
    drain();

    // Entries written through the register port.
    flag = barrier_flag(333, 2, 52);
    w[0] = wait_on(flag, COND_EQ, 64'd77);
    wait_sent();
    write_entry(333, {flag[45:12], 16'd3, 14'd100});
    void'(arrive(flag, 5, 48'd76));
    void'(arrive(flag, 5, 48'd77));
    drain();
    stim.expect_woken(w[0], "barrier continued from a written entry");
    read_entry_of(flag);
    write_entry(333, {~flag[45:12], 16'd2, 14'd0});
    void'(arrive(flag, 1, 48'd78));
    drain();
    read_entry_of(flag);
    write_entry(333, {flag[45:12], 16'hFFFF, 14'h3FFF});
    void'(arrive(flag, 3, 48'd79));
    drain();
    read_entry_of(flag);
    w[1] = wait_on(flag, COND_EQ, 64'd80);
    wait_sent();
    void'(arrive(flag, 1, 48'd80));
    drain();
    stim.expect_woken(w[1], "counter idle after its count wrapped");
    read_entry_of(flag);

    // A dropped arrival in a quiet block sets the bit within 8 cycles.
    csr_write_reg(REG_TOP_STICKY, 32'h3);
    flag = barrier_flag(333, 1, 53);
    idle(30);
    void'(arrive(flag, 1, 48'd1));
    idle(10);
    csr_read(REG_TOP_STICKY, sticky);
    write_entry(333, 64'h0);

    // Random arrivals with collisions, reads of the entries, and back-pressure.
    stim.build_pools(seed);
    stim.sn_percent = 70;
    stim.wr_percent = 30;
    stim.arrive_percent = 60;
    csr_background = 1'b1;
    fork
      barrier_entry_reads();
    join_none
    for (int phase = 0; phase < 4; phase++) begin
      random_ready(phase);
      traffic_on = 1'b1;
      idle(1500);
      drain();
    end
    traffic_on = 1'b0;
    csr_background = 1'b0;
    drain();
    $display("barrier: %0d completions, %0d collisions", model.barrier.completions, model.barrier.collisions);
  endtask

  // REGISTERS RUN
  task automatic test_registers(input int seed);
    logic [31:0] data;
    logic [11:0] unmapped[10];
    logic [45:0] lines[SLICES][5];
    logic [45:0] big[SLICES];
    int refused[$];
    int first;
    int measured;
    int token;

    // Map and reset values.
    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h04C, 12'h050, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    for (int a = 0; a < 4; a++) csr_check(12'(REG_ID + a));
    foreach (unmapped[i]) csr_check(unmapped[i]);
    csr_check(REG_CONTROL);
    csr_check(REG_STATUS);
    csr_check(REG_TOP_STICKY);
    for (int k = 0; k < SLICES; k++) csr_check(12'(REG_SLICE_STICKY + 4 * k + k));
    for (int addr = 12'h020; addr <= 12'h030; addr += 4) csr_check(12'(addr));
    csr_check(REG_BARRIER_INDEX);
    csr_check(REG_BARRIER_LO);
    csr_check(REG_BARRIER_HI);
    foreach (unmapped[i]) csr_write_reg(unmapped[i], 32'hFFFF_FFFF);
    csr_write_reg(REG_ID, 32'h0);
    csr_write_reg(REG_STATUS, 32'h0);
    for (int a = 0; a <= 12'h04C; a += 4) csr_check(12'(a));

    // CONTROL.ACCEPT holds both ports.
    stim.build_pools(seed);
    stim.sn_percent = 50;
    stim.wr_percent = 50;
    stim.arrive_percent = 5;
    traffic_on = 1'b1;
    idle(200);
    csr_write_reg(REG_CONTROL, 32'hFFFF_FFFE);
    csr_check(REG_CONTROL);
    idle(200);
    if (!ops_pending()) fail("no op offered while ACCEPT was 0");
    csr_write_reg(REG_CONTROL, 32'h1);
    idle(200);
    traffic_on = 1'b0;
    drain();

    // Counters, exact when quiet, then loaded near the wrap.
    for (int addr = 12'h020; addr <= 12'h030; addr += 4) csr_check(12'(addr));
    for (int addr = 12'h020; addr <= 12'h030; addr += 4) csr_write_reg(12'(addr), 32'hFFFF_FFF0 + 32'(addr));
    traffic_on = 1'b1;
    idle(300);
    traffic_on = 1'b0;
    drain();
    for (int addr = 12'h020; addr <= 12'h030; addr += 4) csr_check(12'(addr));
    traffic_on = 1'b1;
    for (int addr = 12'h020; addr <= 12'h030; addr += 4) begin
      csr_write_reg(12'(addr), 32'(rng_test.word64()));
      csr_check(12'(addr));
    end
    traffic_on = 1'b0;
    drain();
    for (int addr = 12'h020; addr <= 12'h030; addr += 4) csr_check(12'(addr));

    // TOP_STICKY, set and cleared bit by bit.
    csr_write_reg(REG_TOP_STICKY, 32'hFFFF_FFFF);
    csr_check(REG_TOP_STICKY);
    idle(30);
    void'(push_sn(flag_in(0, 1, 'h7001, 0), 64'h1, 8'hFF, 2'd2));
    idle(12);
    csr_read(REG_TOP_STICKY, data);
    if (data !== 32'h2) fail($sformatf("TOP_STICKY reads %08h 12 cycles after a reserved opcode in a quiet block", data));
    csr_write_reg(REG_TOP_STICKY, 32'h2);
    csr_check(REG_TOP_STICKY);
    void'(push_sn(flag_in(1, 1, 'h7002, 0), 64'h1, 8'hFF, 2'd3));
    void'(arrive(barrier_flag(9, 0, 60), 3, 48'd1));
    idle(20);
    void'(arrive(barrier_flag(9, 0, 61), 3, 48'd1));
    drain();
    csr_read(REG_TOP_STICKY, data);
    if (data !== 32'h3) fail($sformatf("TOP_STICKY reads %08h, both bits expected", data));
    csr_write_reg(REG_TOP_STICKY, 32'h1);
    csr_check(REG_TOP_STICKY);
    csr_write_reg(REG_TOP_STICKY, 32'h0);
    csr_check(REG_TOP_STICKY);
    csr_write_reg(REG_TOP_STICKY, 32'hFFFF_FFFF);
    csr_check(REG_TOP_STICKY);
    if (model.counters[COUNT_STORE].total == 0) fail("bench: no store counted");

    // SLICE_STICKY in every slice: a full set, then no free records.
    for (int s = 0; s < SLICES; s++) begin
      big[s] = flag_in(s, 20, 'h7100 + s, 0);
      for (int k = 0; k < 5; k++) lines[s][k] = flag_in(s, 3, 'h7200 + 8 * s + k, 0);
      for (int k = 0; k < 4; k++) void'(wait_on(lines[s][k], COND_EQ, 64'h1));
    end
    wait_sent();
    for (int s = 0; s < SLICES; s++) refused.push_back(wait_on(lines[s][4], COND_EQ, 64'h1));
    wait_sent();
    for (int i = 0; i < 1015; i++)
      for (int s = 0; s < SLICES; s++) void'(wait_on(big[s] | (46'(i % 8) << 3), COND_EQ, 64'h9));
    wait_sent();
    for (int s = 0; s < SLICES; s++) refused.push_back(wait_on(big[s], COND_EQ, 64'h9));
    foreach (refused[i]) wait_done(refused[i], 400);
    for (int s = 0; s < SLICES; s++) begin
      stim.expect_refused(refused[s], REASON_REFUSED_FULL, "fifth line in a set");
      stim.expect_refused(refused[SLICES + s], REASON_REFUSED_RECORDS, "no free record");
      csr_read(12'(REG_SLICE_STICKY + 4 * s), data);
      if (data !== 32'h3) fail($sformatf("SLICE_STICKY[%0d] reads %08h after both refusals", s, data));
    end
    for (int s = 0; s < SLICES; s++) begin
      csr_write_reg(12'(REG_SLICE_STICKY + 4 * s), 32'(1 << (s % 2)));
      csr_check(12'(REG_SLICE_STICKY + 4 * s));
      csr_write_reg(12'(REG_SLICE_STICKY + 4 * s), 32'hFFFF_FFFC);
      csr_check(12'(REG_SLICE_STICKY + 4 * s));
      csr_write_reg(12'(REG_SLICE_STICKY + 4 * s), 32'h3);
      csr_check(12'(REG_SLICE_STICKY + 4 * s));
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < 8; w++) void'(store(big[s] | (46'(w) << 3), 64'h9));
      for (int k = 0; k < 4; k++) void'(store(lines[s][k], 64'h1));
    end
    drain();
    for (int k = 0; k < SLICES; k++) csr_check(12'(REG_SLICE_STICKY + 4 * k));

    // Barrier index and entries.
    csr_write_reg(REG_BARRIER_INDEX, 32'hFFFF_FFFF);
    csr_check(REG_BARRIER_INDEX);
    csr_check(REG_BARRIER_LO);
    csr_write_reg(REG_BARRIER_INDEX, 32'h0AB);
    csr_check(REG_BARRIER_INDEX);
    for (int k = 0; k < 6; k++) void'(arrive(barrier_flag(171, 0, 62), 4, 48'(k)));
    drain();
    csr_check(REG_BARRIER_LO);
    csr_check(REG_BARRIER_HI);
    write_entry(12, 64'hA5A5_5A5A_0F0F_F0F0);
    write_entry(13, 64'h1234_5678_9ABC_DEF0);
    csr_write_reg(REG_BARRIER_HI, 32'h5555_5555);
    csr_write_reg(REG_BARRIER_INDEX, 32'd12);
    csr_check(REG_BARRIER_HI);
    csr_check(REG_BARRIER_LO);
    write_entry(12, 64'h0);
    write_entry(13, 64'h0);

    // A request while one is outstanding, up to the acknowledge cycle, is
    // ignored; one in the cycle after it is served.
    measured = 0;
    for (int i = 0; i < 3; i++) begin
      longint start;
      start = csr_edge;
      csr_check(REG_ID);
      measured = int'(csr_edge - start);
    end
    for (int gap = 1; gap <= measured + 2; gap++) begin
      while (csr_lock) @(negedge csr_clk);
      csr_lock = 1'b1;
      @(negedge csr_clk);
      csr_command_write = 1'b0;
      csr_command_addr = REG_ID;
      token = csr_token;
      csr_command_pending = 1'b1;
      while (!csr_req) @(negedge csr_clk);
      repeat (gap) @(negedge csr_clk);
      csr_raw_write = 1'b1;
      csr_raw_addr = REG_STORE_COUNT;
      csr_raw_wdata = 32'h1234_5678;
      csr_raw_pending = 1'b1;
      while (csr_token == token) @(negedge csr_clk);
      repeat (20) @(negedge csr_clk);
      csr_lock = 1'b0;
      if (csr_result_data !== ID_REVISION_A) fail($sformatf("read of ID returned %08h with a second request behind it", csr_result_data));
      csr_check(REG_STORE_COUNT);
    end
    $display("registers: %0d requests ignored while one was outstanding", csr_ignored);
    if (csr_ignored == 0) fail("no request landed while one was outstanding");

    // Reads of every register during traffic.
    traffic_on = 1'b1;
    for (int i = 0; i < 60; i++) begin
      csr_check(12'(4 * rng_test.below(20)));
      if (i % 10 == 0) read_entry_of(stim.pool_flag[rng_test.below(8)]);
    end
    traffic_on = 1'b0;
    drain();
  endtask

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
    scan_out_s = scan_out;
    if (corrupt_field != "") corrupt_clk_samples();
  end

  always @(negedge csr_clk) begin
    csr_ack_s = csr_ack;
    csr_rdata_s = csr_rdata;
    if (corrupt_field != "") corrupt_csr_samples();
  end

  // BENCH SELF-CHECK
  // +corrupt=FIELD flips one bit of one sampled output, the corrupt_at-th time
  // it carries meaning, so that every check can be seen to fail.

  function automatic bit corrupt_now(input bit meaningful);
    if (!meaningful) return 1'b0;
    corrupt_seen++;
    if (corrupt_seen == corrupt_at) $display("bench self-check: corrupting %s", corrupt_field);
    return corrupt_seen == corrupt_at;
  endfunction

  function automatic void corrupt_clk_samples();
    case (corrupt_field)
      "wk_waiter": if (corrupt_now(wk_valid_s[0] === 1'b1 && wk0_ready)) wk_waiter_s[0][3] = ~wk_waiter_s[0][3];
      "wk_reason": if (corrupt_now(wk_valid_s[1] === 1'b1 && wk1_ready)) wk_reason_s[1][0] = ~wk_reason_s[1][0];
      "wk_seq": if (corrupt_now(wk_valid_s[0] === 1'b1 && wk0_ready)) wk_seq_s[0][1] = ~wk_seq_s[0][1];
      "wk_hold": if (corrupt_now(wk_valid_s[1] === 1'b1 && wk_hold[1])) wk_seq_s[1][7] = ~wk_seq_s[1][7];
      "fs_addr": if (corrupt_now(fs_valid_s === 1'b1 && fs_ready)) fs_addr_s[20] = ~fs_addr_s[20];
      "fs_data": if (corrupt_now(fs_valid_s === 1'b1 && fs_ready)) fs_data_s[40] = ~fs_data_s[40];
      "fs_mask": if (corrupt_now(fs_valid_s === 1'b1 && fs_ready)) fs_mask_s[7] = ~fs_mask_s[7];
      "scan_out": if (corrupt_now(monitor_on)) scan_out_s[19] = 1'b1;
      "sn_ready": if (corrupt_now(monitor_on && rst_n && since_core_release < 100)) sn_ready_s = 1'b1;
      "reset_valid": if (corrupt_now(!rst_n && core_age >= 5)) wk_valid_s[0] = 1'b1;
      "wk_row", "wk_walks": if (swap_armed) swap_wakes();
      "wk_probe": if (corrupt_now(mixed_probing && wk_valid_s[0] === 1'b1 && wk0_ready)) wk_valid_s[0] = 1'b0;
      default: ;
    endcase
  endfunction

  // Swaps the two armed wakes as they leave the lane.
  function automatic void swap_wakes();
    logic [25:0] seen;
    if (wk_valid_s[swap_lane] !== 1'b1 || !(swap_lane == 0 ? wk0_ready : wk1_ready)) return;
    seen = {wk_waiter_s[swap_lane], wk_reason_s[swap_lane], wk_seq_s[swap_lane]};
    if (!swap_second && seen == swap_payload[0]) begin
      $display("bench self-check: corrupting %s", corrupt_field);
      {wk_waiter_s[swap_lane], wk_reason_s[swap_lane], wk_seq_s[swap_lane]} = swap_payload[1];
      swap_second = 1'b1;
    end else if (swap_second && seen == swap_payload[1]) begin
      {wk_waiter_s[swap_lane], wk_reason_s[swap_lane], wk_seq_s[swap_lane]} = swap_payload[0];
      swap_armed = 1'b0;
    end
  endfunction

  function automatic void corrupt_csr_samples();
    case (corrupt_field)
      "csr_rdata": if (corrupt_now(csr_ack_s === 1'b1 && !csr_out_write)) csr_rdata_s[5] = ~csr_rdata_s[5];
      "csr_ack": if (corrupt_now(csr_monitor_on && csr_ack_s === 1'b0 && !csr_outstanding)) csr_ack_s = 1'b1;
      default: ;
    endcase
  endfunction

  // MAIN CLOCK PROCESS
  always @(posedge clk) begin
    cycle = cycle + 1;
    model.begin_cycle(cycle);

    if (!rst_n) begin
      core_age = rst_n_last ? 1 : core_age + 1;
      since_core_release = 0;
    end else begin
      if (!rst_n_last) core_release_cycle = cycle - 1;
      if (core_age > 0 && core_age < 1000) core_age++;
      since_core_release++;
    end
    rst_n_last = rst_n;

    if (monitor_on) begin
      // RESET STATE
      if (!rst_n && core_age >= 5) begin
        if (sn_ready_s !== 1'b0 || wr_ready_s !== 1'b0)
          fail($sformatf("sn_ready %b wr_ready %b during reset", sn_ready_s, wr_ready_s));
        if (wk_valid_s[0] !== 1'b0 || wk_valid_s[1] !== 1'b0 || fs_valid_s !== 1'b0)
          fail($sformatf("wk0_valid %b wk1_valid %b fs_valid %b during reset", wk_valid_s[0], wk_valid_s[1], fs_valid_s));
      end
      if (rst_n && since_core_release <= INIT_CYCLES && (sn_ready_s !== 1'b0 || wr_ready_s !== 1'b0))
        fail($sformatf("sn_ready %b wr_ready %b %0d cycles after the reset release, before the RAM clear can be done",
                       sn_ready_s, wr_ready_s, since_core_release));
      if (rst_n && since_core_release > INIT_CYCLES && init_seen_cycle < core_release_cycle && (sn_ready_s === 1'b1 || wr_ready_s === 1'b1))
        init_seen_cycle = cycle;

      if (accept_off_cycle >= 0 && cycle > accept_off_cycle && (sn_ready_s !== 1'b0 || wr_ready_s !== 1'b0))
        fail($sformatf("sn_ready %b wr_ready %b while CONTROL.ACCEPT is 0", sn_ready_s, wr_ready_s));

      // KNOWN VALUES
      if ($isunknown({sn_ready_s, wr_ready_s, fs_valid_s, wk_valid_s[0], wk_valid_s[1]}))
        fail($sformatf("unknown control output: sn_ready %b wr_ready %b fs_valid %b wk0_valid %b wk1_valid %b",
                       sn_ready_s, wr_ready_s, fs_valid_s, wk_valid_s[0], wk_valid_s[1]));
      if (scan_out_s !== 20'h0) fail($sformatf("scan_out %05h with scan_en low", scan_out_s));
      for (int lane = 0; lane < 2; lane++)
        if (wk_valid_s[lane] === 1'b1 && $isunknown({wk_waiter_s[lane], wk_reason_s[lane], wk_seq_s[lane]}))
          fail($sformatf("unknown payload on wake lane %0d", lane));
      if (fs_valid_s === 1'b1 && $isunknown({fs_addr_s, fs_data_s, fs_mask_s})) fail("unknown payload on fs_");

      // HELD OFFERS
      for (int lane = 0; lane < 2; lane++) begin
        if (wk_hold[lane] && rst_n && since_core_release > 4) begin
          if (wk_valid_s[lane] !== 1'b1 || {wk_waiter_s[lane], wk_reason_s[lane], wk_seq_s[lane]} !== wk_held[lane])
            fail($sformatf("wake lane %0d dropped or changed an offer before it was taken (%07h -> valid %b %07h)",
                           lane, wk_held[lane], wk_valid_s[lane], {wk_waiter_s[lane], wk_reason_s[lane], wk_seq_s[lane]}));
        end
        wk_hold[lane] = (wk_valid_s[lane] === 1'b1) && !(lane == 0 ? wk0_ready : wk1_ready);
        wk_held[lane] = {wk_waiter_s[lane], wk_reason_s[lane], wk_seq_s[lane]};
      end
      if (fs_hold && rst_n && since_core_release > 4) begin
        if (fs_valid_s !== 1'b1 || {fs_addr_s, fs_data_s, fs_mask_s} !== fs_held)
          fail("fs_ dropped or changed an offer before it was taken");
      end
      fs_hold = (fs_valid_s === 1'b1) && !fs_ready;
      fs_held = {fs_addr_s, fs_data_s, fs_mask_s};

      // TRANSFERS
      if (cycle >= trace_from && cycle <= trace_to) begin
        if (wr_valid && wr_ready_s === 1'b1)
          $display("%0d wr uid %0d addr %012h %s %016h waiter %04h slice %0d set %0d", cycle, wr_current.uid, wr_current.addr,
                   cond_name(wr_current.cond), wr_current.value, wr_current.waiter, slice_of(wr_current.addr), set_of(wr_current.addr));
        if (sn_valid && sn_ready_s === 1'b1)
          $display("%0d sn uid %0d addr %012h data %016h mask %02h opcode %0d slice %0d set %0d", cycle, sn_current.uid, sn_current.addr,
                   sn_current.data, sn_current.mask, sn_current.opcode, slice_of(sn_current.addr), set_of(sn_current.addr));
        for (int lane = 0; lane < 2; lane++)
          if (wk_valid_s[lane] === 1'b1 && (lane == 0 ? wk0_ready : wk1_ready))
            $display("%0d wk%0d waiter %04h reason %0d seq %0d", cycle, lane, wk_waiter_s[lane], wk_reason_s[lane], wk_seq_s[lane]);
        if (fs_valid_s === 1'b1 && fs_ready) $display("%0d fs addr %012h data %016h", cycle, fs_addr_s, fs_data_s);
        if (sn_valid && sn_ready_s !== 1'b1) $display("%0d sn held", cycle);
      end
      if (wr_valid && wr_ready_s === 1'b1) begin
        fwe_registration r;
        if (accept_off_cycle >= 0 && cycle > accept_off_cycle)
          fail("wr_ transfer after CONTROL.ACCEPT was written 0");
        r = model.registration(wr_current.uid, wr_current.addr, wr_current.cond, wr_current.value, wr_current.waiter);
        accept_cycle[wr_current.uid] = cycle;
        wr_accepts++;
      end
      if (sn_valid && sn_ready_s === 1'b1) begin
        if (accept_off_cycle >= 0 && cycle > accept_off_cycle)
          fail("sn_ transfer after CONTROL.ACCEPT was written 0");
        case (sn_current.opcode)
          OPCODE_STORE: model.store(sn_current.addr, sn_current.data);
          OPCODE_ARRIVE: begin
            bit quiet;
            quiet = (cycle - last_sn_accept > 16) && model.barrier.expected.size() == 0 && fs_ready_mode == 0;
            model.arrive(sn_current.addr, sn_current.data);
            if (quiet && model.barrier.collision_arrival.size() > 0 &&
                model.barrier.collision_arrival[$] == model.barrier.arrivals)
              model.top_collision.confirm(model.barrier.collision_event[$], cycle + 8);
          end
          default: model.bad_opcode();
        endcase
        accept_cycle[sn_current.uid] = cycle;
        sn_accepts++;
        sn_accepts_by_slice[slice_of(sn_current.addr)]++;
        last_sn_accept = cycle;
      end
      for (int lane = 0; lane < 2; lane++)
        if (wk_valid_s[lane] === 1'b1 && (lane == 0 ? wk0_ready : wk1_ready)) begin
          model.wake(lane, wk_waiter_s[lane], wk_reason_s[lane], wk_seq_s[lane]);
          wakes_seen++;
        end
      if (fs_valid_s === 1'b1 && fs_ready) begin
        model.flag_store_seen(fs_addr_s, fs_data_s, fs_mask_s);
        flags_seen++;
      end
    end

    // The reset has now taken effect; everything in flight is gone.
    if (core_age == 4) begin
      model.reset(cycle);
      csr_out_stale = csr_outstanding;
      wk_hold[0] = 1'b0;
      wk_hold[1] = 1'b0;
      fs_hold = 1'b0;
      control_accept = 1'b1;
      accept_off_cycle = -1;
      csr_reset_registers();
      if (!monitor_on) begin
        monitor_on = 1'b1;
      end
    end
    model.end_cycle();

    // TRAFFIC
    if (traffic_on) stim.generate_ops();

    // STORE NOTIFY DRIVER
    if (sn_valid && sn_ready_s === 1'b1) sn_valid <= 1'b0;
    if (!(sn_valid && sn_ready_s !== 1'b1) && stim.sn_queue.size() > 0 && !rng_drive.chance(sn_gap_percent)) begin
      sn_current = stim.sn_queue.pop_front();
      sn_valid <= 1'b1;
      sn_addr <= sn_current.addr | 46'(rng_drive.below(8));
      sn_data <= sn_current.data;
      sn_mask <= sn_current.mask;
      sn_opcode <= sn_current.opcode;
    end else if (!(sn_valid && sn_ready_s !== 1'b1)) begin
      sn_valid <= 1'b0;
      sn_addr <= rng_drive.word64();
      sn_data <= rng_drive.word64();
      sn_mask <= rng_drive.word64();
      sn_opcode <= rng_drive.word64();
    end

    // REGISTRATION DRIVER
    if (!(wr_valid && wr_ready_s !== 1'b1) && stim.wr_queue.size() > 0 && !rng_drive.chance(wr_gap_percent)) begin
      wr_current = stim.wr_queue.pop_front();
      stim.wr_offered = 1'b1;
      stim.wr_offered_waiter = wr_current.waiter;
      wr_valid <= 1'b1;
      wr_addr <= wr_current.addr | 46'(rng_drive.below(8));
      wr_value <= wr_current.value;
      wr_cond <= wr_current.cond;
      wr_waiter <= wr_current.waiter;
    end else if (!(wr_valid && wr_ready_s !== 1'b1)) begin
      stim.wr_offered = 1'b0;
      wr_valid <= 1'b0;
      wr_addr <= rng_drive.word64();
      wr_value <= rng_drive.word64();
      wr_cond <= rng_drive.word64();
      wr_waiter <= rng_drive.word64();
    end

    // READY
    wk_ready_pattern[0] = {wk_ready_pattern[0][30:0], wk_ready_pattern[0][31]};
    wk_ready_pattern[1] = {wk_ready_pattern[1][30:0], wk_ready_pattern[1][31]};
    fs_ready_pattern = {fs_ready_pattern[30:0], fs_ready_pattern[31]};
    wk0_ready <= next_ready(wk_ready_mode[0], wk_ready_percent[0], wk_ready_pattern[0]);
    wk1_ready <= next_ready(wk_ready_mode[1], wk_ready_percent[1], wk_ready_pattern[1]);
    fs_ready <= next_ready(fs_ready_mode, fs_ready_percent, fs_ready_pattern);

    if (model.errors > 2000 && !finished) finish_run();
  end

  // WATCHDOG
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("max_cycles=%d", limit));
    while (cycle <= limit) @(posedge clk);
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
    finish_run();
  end

  `include "tb/fwe_tb_reset.sv"

  // MAIN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("corrupt=%s", corrupt_field));
    void'($value$plusargs("corrupt_at=%d", corrupt_at));
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    rng_drive = new(seed * 7 + 1);
    stim.rng = new(seed * 7 + 2);
    rng_test = new(seed * 7 + 3);
    model.context_name = test_name;
    csr_reset_registers();
    csr_timeout = (clk_period < 1.5) ? 16 : 64;
    $display("fwe_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);

    // Power-up with both resets at the minimum length.
    fork
      pulse_core_reset(3.0 * csr_period + 0.2);
      pulse_csr_reset(3.0 * csr_period + 0.2);
    join
    wait_init();

    case (test_name)
      "directed": test_directed();
      "random": test_random(seed, 20000);
      "mixed": test_mixed(seed, 8, 2500);
      "workload": test_workload();
      "reset_core": test_reset_core(seed);
      "reset_csr": test_reset_csr(seed);
      "reset_both": test_reset_both(seed);
      "barrier": test_barrier(seed);
      "registers": test_registers(seed);
      "sweeps": test_sweeps(seed);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
