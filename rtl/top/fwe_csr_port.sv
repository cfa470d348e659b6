// Register port in csr_clk, holding each request until the core side has answered.
module fwe_csr_port (
  input  logic        csr_clk,
  input  logic        reset,

  // REGISTER PORT
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // HANDSHAKE WITH THE CORE SIDE
  output logic        request,
  output logic        held_write,
  output logic [9:0]  held_word,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response,
  input  logic        core_live            // core half out of its reset, synchronized
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    WAIT_ACKNOWLEDGE,
    WAIT_RELEASE
  } port_state_t;

  port_state_t state_q;
  logic        acknowledge_sync;
  logic        core_reset_seen_q;
  logic        core_ready_q;
  logic        take;

  // The core side raises its acknowledge only after it has seen the request, and its reset follows
  // this side's reset through a further synchronizer. A dropped acknowledge therefore never
  // completes a transfer that a reset has cut.
  fwe_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (csr_clk),
    .clear (reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // CORE HALF RESTART
  // This half can leave reset before the core half has entered its own, and an acknowledge of an
  // access cut by the reset can still be on its way. A request taken after a reset is therefore
  // raised only once the core half has been seen in reset and out of it again, which clears that
  // acknowledge and the core half's copy of the old request level.
  always_ff @(posedge csr_clk) begin
    if (reset) begin
      core_reset_seen_q <= 1'b0;
      core_ready_q <= 1'b0;
    end else begin
      if (!core_live)
        core_reset_seen_q <= 1'b1;
      if (core_reset_seen_q && core_live)
        core_ready_q <= 1'b1;
    end
  end

  // HANDSHAKE
  assign take = (state_q == IDLE) & csr_req & ~csr_ack;

  always_ff @(posedge csr_clk) begin
    if (reset) begin
      state_q <= IDLE;
      request <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= 1'b0;
      case (state_q)
        IDLE: begin
          if (take && core_ready_q) begin
            request <= 1'b1;
            state_q <= WAIT_ACKNOWLEDGE;
          end else if (take) begin
            state_q <= WAIT_CORE;
          end
        end
        WAIT_CORE: begin
          if (core_ready_q) begin
            request <= 1'b1;
            state_q <= WAIT_ACKNOWLEDGE;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            state_q <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            csr_ack <= 1'b1;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  // The core half reads these fields until its own reset reaches it, some clk edges after this half's reset, so
  // they have no reset and change only when a request is taken out of reset. A request is taken only in IDLE, after
  // the core half has acknowledged the last one or been reset since.
  always_ff @(posedge csr_clk) begin
    if (take && !reset) begin
      held_write <= csr_write;
      held_word <= csr_addr[11:2];
      held_wdata <= csr_wdata;
    end
  end

  // RESPONSE
  // The response is held on the core side until the next request, so it is taken with the acknowledge and
  // csr_rdata stays 0 after reset until the first one.
  always_ff @(posedge csr_clk) begin
    if (reset)
      csr_rdata <= '0;
    else if (state_q == WAIT_RELEASE && !acknowledge_sync)
      csr_rdata <= response;
  end

endmodule
