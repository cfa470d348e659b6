// Wake output register of a slice, with wake credits, refusal queue and sticky status.
module fwe_wake_output
  import fwe_pkg::*;
  import fwe_entry_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // SLICE PORTS
  output logic        wk_valid,
  output logic [15:0] wk_waiter,
  output logic [1:0]  wk_reason,
  output logic [7:0]  wk_seq,
  input  logic        wk_credit,
  output logic [7:0]  st_flags,
  input  logic [7:0]  st_clear,

  // REFUSALS FROM THE LOOP REGISTER
  input  logic        loop_valid,
  input  logic        loop_refuse,
  input  logic [1:0]  loop_refuse_reason,
  input  logic [15:0] loop_refuse_waiter,
  output logic [2:0]  refusal_count,

  // WALKER
  input  logic        grant_request,
  output logic        grant,
  input  logic        wake_valid,
  input  logic [15:0] wake_waiter,
  input  logic [7:0]  wake_seq
);

  localparam int CREDIT_BITS = $clog2(WAKE_CREDITS + 1);

  logic        credit_in_q;
  logic [2:0]  clear_q;                  // st_clear[7], [1] and [0]
  logic [CREDIT_BITS-1:0] credit_q;
  logic        granted_q;
  (* keep *) logic [2:0] sticky_q;       // st_flags[7], [1] and [0]
  logic [1:0]  fifo_reason_q [REFUSAL_DEPTH];
  logic [15:0] fifo_waiter_q [REFUSAL_DEPTH];
  logic [1:0]  fifo_read_q;
  logic [1:0]  fifo_write_q;
  logic [2:0]  fifo_count_q;
  logic        wk_valid_q;
  logic [15:0] wk_waiter_q;
  logic [1:0]  wk_reason_q;
  logic [7:0]  wk_seq_q;

  // ARBITRATION
  // A granted walker read owns the output in the next cycle. Refusals go first otherwise, and a grant
  // needs an empty refusal queue and two credits beyond every wake that may still be sent, so one
  // credit always remains for a refusal.
  logic       push;
  logic [CREDIT_BITS:0] available;
  logic                 refusal_send;
  logic [2:0]           count_after;
  logic [CREDIT_BITS:0] needed;

  always_comb begin
    push = loop_valid && loop_refuse;
    available = (CREDIT_BITS+1)'(credit_q) + (CREDIT_BITS+1)'(credit_in_q);
    refusal_send = fifo_count_q != 3'd0 && !granted_q && available != '0;
    count_after = fifo_count_q - 3'(refusal_send) + 3'(push);
    needed = (CREDIT_BITS+1)'(2) + (CREDIT_BITS+1)'(refusal_send) + (CREDIT_BITS+1)'(granted_q);
    grant = grant_request && count_after == 3'd0 && available >= needed;
  end

  // INPUT REGISTERS
  // The input and output registers follow the port reset, one edge ahead of the slice's own reset register.
  // The credit pulses of the first cycle after the release are kept in this way.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit_in_q <= 1'b0;
      clear_q <= 3'd0;
    end else begin
      credit_in_q <= wk_credit;
      clear_q <= {st_clear[7], st_clear[1:0]};
    end
  end

  // CREDITS AND GRANT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      granted_q <= 1'b0;
    end else begin
      credit_q <= CREDIT_BITS'(available - (CREDIT_BITS+1)'(refusal_send || wake_valid));
      granted_q <= grant;
    end
  end

  // REFUSAL QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read_q <= 2'd0;
      fifo_write_q <= 2'd0;
      fifo_count_q <= 3'd0;
    end else begin
      if (push)
        fifo_write_q <= fifo_write_q + 2'd1;
      if (refusal_send)
        fifo_read_q <= fifo_read_q + 2'd1;
      fifo_count_q <= count_after;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_reason_q[fifo_write_q] <= loop_refuse_reason;
      fifo_waiter_q[fifo_write_q] <= loop_refuse_waiter;
    end
  end

  // WAKE REGISTER
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      wk_valid_q <= 1'b0;
    else
      wk_valid_q <= rst_n && (refusal_send || wake_valid);
  end

  always_ff @(posedge clk) begin
    if (refusal_send) begin
      wk_waiter_q <= fifo_waiter_q[fifo_read_q];
      wk_reason_q <= fifo_reason_q[fifo_read_q];
      wk_seq_q <= 8'd0;
    end else if (wake_valid) begin
      wk_waiter_q <= wake_waiter;
      wk_reason_q <= REASON_WOKEN;
      wk_seq_q <= wake_seq;
    end
  end

  // STICKY STATUS
  // Bit 7 has no set term in this revision and reads 0. The register is marked keep, so that synthesis
  // leaves its flop and clear path in place for the revision B ECO, which adds only the set term.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      sticky_q <= 3'd0;
    else if (!rst_n)
      sticky_q <= 3'd0;
    else begin
      sticky_q[0] <= (sticky_q[0] && !clear_q[0]) || (push && loop_refuse_reason == REASON_REFUSED_FULL);
      sticky_q[1] <= (sticky_q[1] && !clear_q[1]) || (push && loop_refuse_reason == REASON_REFUSED_RECORDS);
      sticky_q[2] <= sticky_q[2] && !clear_q[2];
    end
  end

  assign wk_valid = wk_valid_q;
  assign wk_waiter = wk_waiter_q;
  assign wk_reason = wk_reason_q;
  assign wk_seq = wk_seq_q;
  assign refusal_count = fifo_count_q;
  assign st_flags = {sticky_q[2], 5'd0, sticky_q[1:0]};

endmodule
