// Register block of the engine and the core side of the register port.
module fwe_csr (
  input  logic        clk,
  input  logic        reset,             // core reset
  input  logic        handshake_reset,   // port half reset, resynchronized
  input  logic        handshake_live,    // core half out of reset, back in csr_clk
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        csr_clk,
  input  logic        csr_reset,         // either reset, port side
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // CONTROL AND STATUS
  output logic        accept,
  input  logic        init_done,
  input  logic        collision,
  input  logic        bad_opcode,
  input  logic [7:0]  st_flags [4],
  output logic [7:0]  st_clear [4],

  // COUNTED EVENTS
  input  logic        store_accepted,
  input  logic        wait_accepted,
  input  logic        arrive_accepted,
  input  logic [1:0]  wake_sent,
  input  logic        flag_sent,

  // BARRIER ENTRY ACCESS
  output logic        entry_request,
  output logic        entry_write,
  output logic [8:0]  entry_index,
  output logic [63:0] entry_write_data,
  input  logic        entry_done,
  input  logic [63:0] entry_read_data
);

  // REGISTER WORDS
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_TOP_STICKY = 10'h003;
  localparam logic [9:0] WORD_SLICE_STICKY = 10'h004;
  localparam logic [9:0] WORD_COUNTER [5] = '{
    10'h008,    // STORE_COUNT
    10'h009,    // WAIT_COUNT
    10'h00A,    // ARRIVE_COUNT
    10'h00B,    // WAKE_COUNT
    10'h00C     // FLAG_COUNT
  };
  localparam logic [9:0] WORD_BARRIER_INDEX = 10'h010;
  localparam logic [9:0] WORD_BARRIER_LO = 10'h011;
  localparam logic [9:0] WORD_BARRIER_HI = 10'h012;

  localparam logic [31:0] ID_VALUE = 32'h4657_0041;

  // PORT SIDE
  logic        request;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_wdata;
  logic        acknowledge_q;
  logic [31:0] response_q;

  fwe_csr_port u_port (
    .csr_clk     (csr_clk),
    .reset       (csr_reset),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .request     (request),
    .held_write  (held_write),
    .held_word   (held_word),
    .held_wdata  (held_wdata),
    .acknowledge (acknowledge_q),
    .response    (response_q),
    .core_live   (handshake_live)
  );

  // REQUEST SYNCHRONIZER
  logic request_sync;

  fwe_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .clear (handshake_reset),
    .d     (request),
    .q     (request_sync)
  );

  // REQUEST ARMING
  // After either reset reaches this half, a request level is served only once it has been seen
  // low. The core reset can end before the port reset arrives through its synchronizers, and a
  // request level still high then belongs to an access that the reset cut.
  logic armed_q;

  always_ff @(posedge clk) begin
    if (reset || handshake_reset)
      armed_q <= 1'b0;
    else if (!request_sync)
      armed_q <= 1'b1;
  end

  // ACCESS DECODE
  // The held request is stable from the request edge until the acknowledge returns, or until the port half's reset
  // has reached this half through handshake_reset.
  logic start;
  logic entry_access;
  logic write_strobe;
  logic busy_q;
  logic [4:0] carry_q;    // counter carries into the upper half

  assign start = request_sync & armed_q & ~acknowledge_q & ~busy_q & ~(|carry_q) & ~reset;
  assign entry_access = init_done
                      & ((held_word == WORD_BARRIER_LO) | (held_word == WORD_BARRIER_HI && !held_write));
  assign write_strobe = start & held_write & ~entry_access;

  // EVENT REGISTERS
  logic       store_q;
  logic       wait_q;
  logic       arrive_q;
  logic [1:0] wake_q;
  logic       flag_q;
  logic       collision_q;
  logic       bad_opcode_q;
  logic [2:0] st_flags_q [4];              // bits 7, 1 and 0 of st_flags

  always_ff @(posedge clk) begin
    if (reset) begin
      store_q <= 1'b0;
      wait_q <= 1'b0;
      arrive_q <= 1'b0;
      wake_q <= '0;
      flag_q <= 1'b0;
      collision_q <= 1'b0;
      bad_opcode_q <= 1'b0;
    end else begin
      store_q <= store_accepted;
      wait_q <= wait_accepted;
      arrive_q <= arrive_accepted;
      wake_q <= wake_sent;
      flag_q <= flag_sent;
      collision_q <= collision;
      bad_opcode_q <= bad_opcode;
    end
  end

  // Only bits 7, 1 and 0 of the slice flags come from flops in the slice. The others are tied low
  // there, so they are not registered here, to avoid flops that no clocked path reaches.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      st_flags_q[k] <= {st_flags[k][7], st_flags[k][1:0]};
  end

  // CONFIGURATION REGISTERS
  logic config_clk;
  logic barrier_index_write;
  logic barrier_hold_write;
  logic [31:0] barrier_hold_q;

  fwe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (reset | write_strobe),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  assign barrier_index_write = write_strobe & (held_word == WORD_BARRIER_INDEX);
  assign barrier_hold_write = write_strobe & (held_word == WORD_BARRIER_HI);

  always_ff @(posedge config_clk) begin
    if (reset) begin
      accept <= 1'b1;
      entry_index <= '0;
      barrier_hold_q <= '0;
    end else begin
      if (write_strobe && held_word == WORD_CONTROL)
        accept <= held_wdata[0];
      if (barrier_index_write)
        entry_index <= held_wdata[8:0];
      if (barrier_hold_write)
        barrier_hold_q <= held_wdata;
    end
  end

  // COUNTERS
  // Each counter is two 16-bit halves. A carry out of the lower half is registered and added to
  // the upper half in the next cycle, so neither increment spans 32 bits. A counter read waits
  // while a carry is pending, so it never sees the lower half wrapped and the upper half stale.
  logic        counter_clk;
  logic [4:0]  counter_load;
  logic [4:0]  counter_step;
  logic [1:0]  counter_increment [5];
  logic [15:0] counter_low_q [5];
  logic [15:0] counter_high_q [5];
  logic [31:0] counter_value [5];

  assign counter_step[0] = store_q;
  assign counter_step[1] = wait_q;
  assign counter_step[2] = arrive_q;
  assign counter_step[3] = |wake_q;
  assign counter_step[4] = flag_q;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      counter_load[c] = write_strobe & (held_word == WORD_COUNTER[c]);
      counter_increment[c] = (c == 3) ? {wake_q[1] & wake_q[0], wake_q[1] ^ wake_q[0]} : {1'b0, counter_step[c]};
      counter_value[c] = {counter_high_q[c], counter_low_q[c]};
    end
  end

  fwe_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (reset | (|counter_load) | (|counter_step) | (|carry_q)),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      for (int c = 0; c < 5; c++) begin
        counter_low_q[c] <= '0;
        counter_high_q[c] <= '0;
      end
      carry_q <= '0;
    end else begin
      for (int c = 0; c < 5; c++) begin
        if (counter_load[c]) begin
          counter_low_q[c] <= held_wdata[15:0];
          counter_high_q[c] <= held_wdata[31:16];
          carry_q[c] <= 1'b0;
        end else begin
          {carry_q[c], counter_low_q[c]} <= {1'b0, counter_low_q[c]} + {15'd0, counter_increment[c]};
          counter_high_q[c] <= counter_high_q[c] + {15'd0, carry_q[c]};
        end
      end
    end
  end

  // STICKY BITS
  logic [1:0] top_sticky_q;
  logic [1:0] top_sticky_clear;
  logic [2:0] st_clear_q [4];              // bits 7, 1 and 0 of st_clear

  assign top_sticky_clear = (write_strobe && held_word == WORD_TOP_STICKY) ? held_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      top_sticky_q <= '0;
      for (int k = 0; k < 4; k++)
        st_clear_q[k] <= '0;
    end else begin
      top_sticky_q <= (top_sticky_q & ~top_sticky_clear) | {bad_opcode_q, collision_q};
      for (int k = 0; k < 4; k++)
        st_clear_q[k] <= (write_strobe && held_word == WORD_SLICE_STICKY + 10'(k)) ?
                         {held_wdata[7], held_wdata[1:0]} : 3'd0;
    end
  end

  // The slice does not read the clear bits of its reserved flags.
  always_comb begin
    for (int k = 0; k < 4; k++)
      st_clear[k] = {st_clear_q[k][2], 5'd0, st_clear_q[k][1:0]};
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (held_word)
      WORD_ID:            read_value = ID_VALUE;
      WORD_CONTROL:       read_value = {31'd0, accept};
      WORD_STATUS:        read_value = {31'd0, init_done};
      WORD_TOP_STICKY:    read_value = {30'd0, top_sticky_q};
      WORD_BARRIER_INDEX: read_value = {23'd0, entry_index};
      default: begin
        for (int k = 0; k < 4; k++)
          if (held_word == WORD_SLICE_STICKY + 10'(k))
            read_value = {24'd0, st_flags_q[k][2], 5'd0, st_flags_q[k][1:0]};
        for (int c = 0; c < 5; c++)
          if (held_word == WORD_COUNTER[c])
            read_value = counter_value[c];
      end
    endcase
  end

  // CORE SIDE HANDSHAKE
  // Barrier entries are read and written through the bank port, which answers a cycle after it
  // was free. Before the bank clear has finished they read 0 and ignore writes. While the core
  // reset is active the handshake holds still until its own reset arrives.
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      acknowledge_q <= 1'b0;
      busy_q <= 1'b0;
      entry_request <= 1'b0;
      response_q <= '0;
    end else if (!reset) begin
      if (start) begin
        if (entry_access) begin
          busy_q <= 1'b1;
          entry_request <= 1'b1;
        end else begin
          acknowledge_q <= 1'b1;
          response_q <= held_write ? 32'd0 : read_value;
        end
      end
      if (busy_q && entry_done) begin
        busy_q <= 1'b0;
        entry_request <= 1'b0;
        acknowledge_q <= 1'b1;
        response_q <= held_write ? 32'd0 : (held_word == WORD_BARRIER_HI) ? entry_read_data[63:32] : entry_read_data[31:0];
      end
      if (acknowledge_q && !request_sync)
        acknowledge_q <= 1'b0;
    end
  end

  assign entry_write = held_write;
  assign entry_write_data = {barrier_hold_q, held_wdata};

endmodule
