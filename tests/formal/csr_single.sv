// The register port with the top's reset synchronizers, and the barrier's
// answer to an entry access reduced to what the register block can see.
module csr_single (
  input  logic        clk,
  input  logic        csr_clk,
  input  logic        rst_n,
  input  logic        csr_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  input  logic        collision,
  input  logic        bad_opcode,
  input  logic [7:0]  st_flags [4],
  input  logic        store_accepted,
  input  logic        wait_accepted,
  input  logic        arrive_accepted,
  input  logic [1:0]  wake_sent,
  input  logic        flag_sent,
  input  logic        bank_free,           // the barrier's bank port takes the entry access
  input  logic        clear_end,           // the barrier's bank clear may end
  input  logic [63:0] entry_read_data
);

  // RESETS AS THE TOP MAKES THEM
  logic core_rst_n_clk;
  logic core_rst_n_csr;
  logic port_rst_n_csr;
  logic handshake_rst_n_q;
  logic handshake_rst_n_clk;
  logic handshake_rst_n_csr;
  logic reset;
  logic csr_reset;
  logic handshake_reset;

  fwe_sync u_core_reset_sync (.clk(clk), .clear(1'b0), .d(rst_n), .q(core_rst_n_clk));
  fwe_sync u_csr_core_reset_sync (.clk(csr_clk), .clear(1'b0), .d(rst_n), .q(core_rst_n_csr));
  fwe_sync u_csr_port_reset_sync (.clk(csr_clk), .clear(1'b0), .d(csr_rst_n), .q(port_rst_n_csr));

  assign reset = ~core_rst_n_clk;
  assign csr_reset = ~(core_rst_n_csr & port_rst_n_csr);

  always_ff @(posedge csr_clk)
    handshake_rst_n_q <= ~csr_reset;

  fwe_sync u_handshake_reset_sync (.clk(clk), .clear(1'b0), .d(handshake_rst_n_q), .q(handshake_rst_n_clk));
  fwe_sync u_handshake_status_sync (.clk(csr_clk), .clear(1'b0), .d(handshake_rst_n_clk), .q(handshake_rst_n_csr));

  assign handshake_reset = ~handshake_rst_n_clk;

  // BANK CLEAR AND ENTRY ANSWER
  // The barrier clears its banks for 256 cycles after the core reset and
  // answers an entry access a cycle after its bank port took it. Here the
  // clear may end any time after 16 cycles and the port may take the access
  // in any cycle, which includes both.
  logic       init_done;
  logic [3:0] clear_cycles;
  logic       entry_request;
  logic       entry_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_done <= 1'b0;
      clear_cycles <= 4'd0;
      entry_done <= 1'b0;
    end else begin
      if (clear_cycles != 4'd15) clear_cycles <= clear_cycles + 4'd1;
      else if (clear_end) init_done <= 1'b1;
      entry_done <= entry_request & ~entry_done & init_done & bank_free;
    end
  end

  fwe_csr u_csr (
    .clk (clk), .reset (reset), .handshake_reset (handshake_reset), .handshake_live (handshake_rst_n_csr),
    .scan_en (1'b0), .csr_clk (csr_clk), .csr_reset (csr_reset),
    .csr_req (csr_req), .csr_write (csr_write), .csr_addr (csr_addr), .csr_wdata (csr_wdata),
    .csr_ack (), .csr_rdata (),
    .accept (), .init_done (init_done), .collision (collision), .bad_opcode (bad_opcode),
    .st_flags (st_flags), .st_clear (),
    .store_accepted (store_accepted), .wait_accepted (wait_accepted), .arrive_accepted (arrive_accepted),
    .wake_sent (wake_sent), .flag_sent (flag_sent),
    .entry_request (entry_request), .entry_write (), .entry_index (),
    .entry_write_data (), .entry_done (entry_done), .entry_read_data (entry_read_data)
  );

  // CLOCK RATIO
  // Every half period of csr_clk holds two or three rising edges of clk, as
  // 5.0 ns against 1.176 ns does at any phase.
  logic [2:0] clk_edges = 3'd0;
  logic [2:0] at_csr_rise = 3'd0;
  logic [2:0] at_csr_fall = 3'd0;
  logic [2:0] high_edges = 3'd2;
  logic [2:0] low_edges = 3'd2;

  always_ff @(posedge clk)
    clk_edges <= clk_edges + 3'd1;

  always_ff @(posedge csr_clk) begin
    at_csr_rise <= clk_edges;
    low_edges <= clk_edges - at_csr_fall;
  end

  always_ff @(negedge csr_clk) begin
    at_csr_fall <= clk_edges;
    high_edges <= clk_edges - at_csr_rise;
  end

  always @* begin
    assume (3'(clk_edges - (csr_clk ? at_csr_rise : at_csr_fall)) <= 3'd3);
    assume (high_edges >= 3'd2 && high_edges <= 3'd3 && low_edges >= 3'd2 && low_edges <= 3'd3);
  end

  // RESET LENGTH
  // A reset that any flop sees stays low over three rising edges of csr_clk,
  // and both resets are low from power-up for that long.
  logic       core_low_clk = 1'b0;
  logic       core_pulse_clk = 1'b0;
  logic       core_low_csr = 1'b0;
  logic       core_pulse_csr = 1'b0;
  logic [1:0] core_rises = 2'd0;
  logic       port_low_csr = 1'b0;
  logic [1:0] port_rises = 2'd0;
  logic       power_up = 1'b1;

  always_ff @(posedge clk) begin
    core_low_clk <= !rst_n;
    if (!rst_n && !core_low_clk) core_pulse_clk <= !core_pulse_clk;
  end

  always_ff @(posedge csr_clk) begin
    core_low_csr <= !rst_n;
    if (!rst_n && !core_low_csr) begin
      core_pulse_csr <= !core_pulse_csr;
      core_rises <= 2'd1;
    end else if (!rst_n && core_rises != 2'd3)
      core_rises <= core_rises + 2'd1;
    port_low_csr <= !csr_rst_n;
    if (!csr_rst_n && !port_low_csr)
      port_rises <= 2'd1;
    else if (!csr_rst_n && port_rises != 2'd3)
      port_rises <= port_rises + 2'd1;
    if (!rst_n && !csr_rst_n && core_rises == 2'd2 && port_rises == 2'd2)
      power_up <= 1'b0;
  end

  always @* begin
    if (power_up) assume (!rst_n && !csr_rst_n);
    if (core_low_csr && core_rises != 2'd3) assume (!rst_n);
`ifndef SHORT_RESETS
    if (core_low_clk && !(core_pulse_clk == core_pulse_csr && core_low_csr && core_rises == 2'd3)) assume (!rst_n);
`endif
    if (port_low_csr && port_rises != 2'd3) assume (!csr_rst_n);
  end

  // CHECKED FROM THE POWER-UP RESET ON
  // From the handshake reset that the power-up reset brings, every flop of
  // the port has been reset.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!power_up && handshake_reset && reset) checking <= 1'b1;

  // BUSY_Q THROUGH THE CORE RESET
  // busy_q that ignores the core reset differs only after an edge at which
  // the core reset meets the entry answer. From there until the handshake
  // reset clears busy_q in both forms, no access starts and no entry answer
  // arrives outside the core reset, so nothing else sees the difference.
  logic busy_apart = 1'b0;

  always_ff @(posedge clk) begin
    if (handshake_reset) busy_apart <= 1'b0;
    else if (reset && u_csr.busy_q && entry_done) busy_apart <= 1'b1;
  end

  always @* begin
    if (checking)
      assert (!busy_apart || (!u_csr.start && !(entry_done && !reset)));
  end

  // COUNTER CLOCK GATE
  // The gate opens for a reset, a load, a counted event or a pending carry. In every other cycle
  // each counter's next value, were it clocked, is its value: no load, a zero increment and no
  // carry. A gate held open therefore changes no counter. GATE_WITHOUT_STEPS judges a gate that
  // leaves the counted events out, which must fail.
  logic gate_open;

`ifdef GATE_WITHOUT_STEPS
  assign gate_open = reset | (|u_csr.counter_load) | (|u_csr.carry_q);
`else
  assign gate_open = u_csr.u_counter_gate.enable;
`endif

  always @* begin
    if (!gate_open)
      for (int c = 0; c < 5; c++)
        assert (u_csr.counter_increment[c] == 2'd0 && !u_csr.counter_load[c] && !u_csr.carry_q[c]);
  end

  always @* begin
    cover (checking && u_csr.start && u_csr.entry_access);
    cover (checking && busy_apart);
  end

endmodule
