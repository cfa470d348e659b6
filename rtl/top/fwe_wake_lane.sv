// One wake lane merging two slices through a row queue into a short output FIFO.
module fwe_wake_lane
  import fwe_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            grant_enable,

  // SLICE WAKES (0 even slice, 1 odd slice)
  input  logic [1:0]      wake_valid,
  input  wake_t [1:0]     wake,
  output logic [1:0]      wake_credit,

  // ROW QUEUE
  output logic            queue_read_enable,
  output logic [6:0]      queue_read_addr,
  input  logic [63:0]     queue_read_data,
  output logic            queue_write_enable,
  output logic [6:0]      queue_write_addr,
  output logic [63:0]     queue_write_data,

  // LANE PORT
  output logic            out_valid,
  input  logic            out_ready,
  output wake_t           out_wake,
  output logic            wake_sent
);

  // LANE INPUT REGISTERS
  logic [1:0]  in_valid_q;
  wake_t [1:0] in_wake_q;
  logic        row_valid;

  always_ff @(posedge clk) begin
    if (reset)
      in_valid_q <= '0;
    else
      in_valid_q <= wake_valid;
  end

  always_ff @(posedge clk) begin
    in_wake_q <= wake;
  end

  assign row_valid = |in_valid_q;

  // ROW QUEUE STATE
  // A row holds the wakes that both slices sent in one cycle, so one write per cycle is enough.
  logic [6:0] write_q;
  logic [6:0] read_q;
  logic [7:0] stored_q;
  logic       inflight_q;

  // OUTPUT FIFO STATE
  logic [4:0]  fifo_valid_q;   // thermometer, bit 0 is the port register
  wake_t [4:0] fifo_wake_q;
  logic [4:0]  fifo_slice_q;

  // QUEUE DECISIONS
  // Space is counted without the pop of this cycle, so the lane ready never reaches the queue.
  logic bypass;
  logic queue_write;
  logic queue_read;

  assign bypass = row_valid & (stored_q == 8'd0) & ~inflight_q & ~fifo_valid_q[3];
  assign queue_write = row_valid & ~bypass;
  assign queue_read = (stored_q != 8'd0) & (inflight_q ? ~fifo_valid_q[1] : ~fifo_valid_q[3]);

  assign queue_write_enable = queue_write;
  assign queue_write_addr = write_q;
  assign queue_write_data = {10'd0, in_valid_q[1], in_wake_q[1], in_valid_q[0], in_wake_q[0]};
  assign queue_read_enable = queue_read;
  assign queue_read_addr = read_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= '0;
      read_q <= '0;
      stored_q <= '0;
      inflight_q <= 1'b0;
    end else begin
      if (queue_write)
        write_q <= write_q + 7'd1;
      if (queue_read)
        read_q <= read_q + 7'd1;
      stored_q <= stored_q + {7'd0, queue_write} - {7'd0, queue_read};
      inflight_q <= queue_read;
    end
  end

  // PUSHED ROW
  logic [1:0]  push_valid;
  wake_t [1:0] push_wake;
  wake_t       first_wake;
  logic        first_slice;
  logic        push_any;
  logic        push_two;

  always_comb begin
    push_valid = '0;
    push_wake = in_wake_q;
    if (inflight_q) begin
      push_valid = {queue_read_data[53], queue_read_data[26]};
      push_wake = {queue_read_data[52:27], queue_read_data[25:0]};
    end else if (bypass) begin
      push_valid = in_valid_q;
    end
  end

  assign push_any = |push_valid;
  assign push_two = &push_valid;
  assign first_slice = ~push_valid[0];
  assign first_wake = push_valid[0] ? push_wake[0] : push_wake[1];

  // OUTPUT FIFO
  logic       pop;
  logic [5:0] valid_ext;
  logic [4:0] stay;
  logic [4:0] first_free;
  logic [4:0] second_free;

  assign pop = fifo_valid_q[0] & out_ready;
  assign valid_ext = {1'b0, fifo_valid_q};

  always_comb begin
    for (int i = 0; i < 5; i++)
      stay[i] = pop ? valid_ext[i+1] : valid_ext[i];
    for (int i = 0; i < 5; i++) begin
      first_free[i] = ~stay[i] & ((i == 0) ? 1'b1 : stay[i-1]);
      second_free[i] = (i == 0) ? 1'b0 : (~stay[i-1] & ((i == 1) ? 1'b1 : stay[(i < 2) ? 0 : i-2]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      fifo_valid_q <= '0;
    else
      fifo_valid_q <= stay | (first_free & {5{push_any}}) | (second_free & {5{push_two}});
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (stay[i] && pop) begin
        fifo_wake_q[i] <= fifo_wake_q[(i < 4) ? i+1 : 4];
        fifo_slice_q[i] <= fifo_slice_q[(i < 4) ? i+1 : 4];
      end else if (first_free[i] && push_any) begin
        fifo_wake_q[i] <= first_wake;
        fifo_slice_q[i] <= first_slice;
      end else if (second_free[i] && push_two) begin
        fifo_wake_q[i] <= push_wake[1];
        fifo_slice_q[i] <= 1'b1;
      end
    end
  end

  assign out_valid = fifo_valid_q[0];
  assign out_wake = fifo_wake_q[0];
  assign wake_sent = pop;

  // WAKE CREDITS
  // Each slice is granted its credits one pulse per cycle, then gets one back per wake sent.
  logic [6:0] pending_q [2];
  logic [1:0] returned;
  logic [1:0] pulse;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      returned[s] = pop & (fifo_slice_q[0] == 1'(s));
      pulse[s] = grant_enable & (pending_q[s] != 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 2; s++)
        pending_q[s] <= 7'(WAKE_CREDITS);
      wake_credit <= '0;
    end else begin
      for (int s = 0; s < 2; s++)
        pending_q[s] <= pending_q[s] + {6'd0, returned[s]} - {6'd0, pulse[s]};
      wake_credit <= pulse;
    end
  end

  // The credits cover every row the queue can hold.
  assert property (@(posedge clk) disable iff (reset) queue_write |-> stored_q < 8'd128);

endmodule
