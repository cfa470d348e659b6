// One wake lane merging two slices through a row queue and a small output buffer.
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
  logic       inflight_data_q;   // copy that selects the row data

  // OUTPUT BUFFER STATE
  wake_t [3:0] buffer_wake_q;
  logic [3:0]  buffer_slice_q;
  logic [1:0]  buffer_write_q;
  logic [1:0]  buffer_read_q;
  logic [2:0]  buffer_count_q;

  // QUEUE DECISIONS
  // Space in the output buffer is counted without the wake the port may take in this cycle,
  // so the lane ready reaches only the port register.
  logic bypass;
  logic queue_write;
  logic queue_read;

  assign bypass = row_valid & (stored_q == 8'd0) & ~inflight_q & (buffer_count_q <= 3'd2);
  assign queue_write = row_valid & ~bypass;
  assign queue_read = (stored_q != 8'd0) & (inflight_q ? (buffer_count_q == 3'd0) : (buffer_count_q <= 3'd2));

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
      inflight_data_q <= 1'b0;
    end else begin
      if (queue_write)
        write_q <= write_q + 7'd1;
      if (queue_read)
        read_q <= read_q + 7'd1;
      if (queue_write && !queue_read)
        stored_q <= stored_q + 8'd1;
      else if (queue_read && !queue_write)
        stored_q <= stored_q - 8'd1;
      inflight_q <= queue_read;
      inflight_data_q <= queue_read;
    end
  end

  // PUSHED ROW
  // The row data is selected by its own copy of inflight_q, which would otherwise load the queue
  // read decision with some fifty multiplexer selects.
  logic [1:0]  push_valid;
  wake_t [1:0] push_wake;
  wake_t       first_wake;
  logic        first_slice;
  logic        push_any;
  logic        push_two;

  always_comb begin
    push_valid = '0;
    if (inflight_q)
      push_valid = {queue_read_data[53], queue_read_data[26]};
    else if (bypass)
      push_valid = in_valid_q;
  end

  assign push_wake = inflight_data_q ? {queue_read_data[52:27], queue_read_data[25:0]} : in_wake_q;

  assign push_any = |push_valid;
  assign push_two = &push_valid;
  assign first_slice = ~push_valid[0];
  assign first_wake = push_valid[0] ? push_wake[0] : push_wake[1];

  // OUTPUT BUFFER
  // Pushed wakes are always written to the buffer. With the buffer empty the port register takes
  // the first of them in the same edge, which then counts as read from the buffer.
  logic  pop;
  logic  head_load;
  logic  take;
  wake_t buffer_head;
  logic  buffer_head_slice;

  assign pop = out_valid & out_ready;
  assign head_load = pop | ~out_valid;
  assign take = head_load & ((buffer_count_q != 3'd0) | push_any);
  assign buffer_head = (buffer_count_q != 3'd0) ? buffer_wake_q[buffer_read_q] : first_wake;
  assign buffer_head_slice = (buffer_count_q != 3'd0) ? buffer_slice_q[buffer_read_q] : first_slice;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      buffer_count_q <= '0;
    end else begin
      buffer_write_q <= buffer_write_q + {1'b0, push_any} + {1'b0, push_two};
      buffer_read_q <= buffer_read_q + {1'b0, take};
      buffer_count_q <= buffer_count_q + {2'd0, push_any} + {2'd0, push_two} - {2'd0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (push_any) begin
      buffer_wake_q[buffer_write_q] <= first_wake;
      buffer_slice_q[buffer_write_q] <= first_slice;
    end
    if (push_two) begin
      buffer_wake_q[buffer_write_q + 2'd1] <= push_wake[1];
      buffer_slice_q[buffer_write_q + 2'd1] <= 1'b1;
    end
  end

  // LANE PORT REGISTER
  logic head_slice_q;

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= take | (out_valid & ~out_ready);
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_wake <= buffer_head;
      head_slice_q <= buffer_head_slice;
    end
  end

  assign wake_sent = pop;

  // WAKE CREDITS
  // Each slice is granted its credits one pulse per cycle, then gets one back per wake sent.
  logic [6:0] pending_q [2];
  logic [1:0] returned_q;
  logic [1:0] pulse;

  always_comb begin
    for (int s = 0; s < 2; s++)
      pulse[s] = grant_enable & (pending_q[s] != 7'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 2; s++)
        pending_q[s] <= 7'(WAKE_CREDITS);
      returned_q <= '0;
      wake_credit <= '0;
    end else begin
      returned_q <= {pop & head_slice_q, pop & ~head_slice_q};
      for (int s = 0; s < 2; s++)
        pending_q[s] <= pending_q[s] + {6'd0, returned_q[s]} - {6'd0, pulse[s]};
      wake_credit <= pulse;
    end
  end

endmodule
