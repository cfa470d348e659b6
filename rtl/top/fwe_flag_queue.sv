// Flag store queue with separate read pointers for the flag store port and the distribution.
module fwe_flag_queue
  import fwe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // PUSH
  input  logic        push,
  input  flag_store_t push_entry,
  output logic [3:0]  free_count,
  output logic [3:0]  unsent_count,

  // REGISTRATIONS HELD AT THE INPUT
  input  logic [1:0]  wr_held_next,
  input  logic        wr_pop,

  // FLAG STORE PORT
  output logic        fs_valid,
  input  logic        fs_ready,
  output logic [45:0] fs_addr,
  output logic [63:0] fs_data,
  output logic [7:0]  fs_mask,
  output logic        flag_sent,

  // DISTRIBUTION COPY
  output logic        dist_valid,
  output flag_store_t dist_entry,
  output logic        dist_released,
  input  logic        dist_pop
);

  localparam int DEPTH = 8;

  flag_store_t entry_q [DEPTH];
  logic [1:0]  older_q [DEPTH];
  logic [DEPTH-1:0] fs_pending_q;
  logic [DEPTH-1:0] sent_q;
  logic [DEPTH-1:0] dist_pending_q;
  logic [2:0]  write_q;
  logic [2:0]  fs_read_q;
  logic [2:0]  port_q;
  logic [2:0]  dist_read_q;

  // OCCUPANCY
  // An entry stays until its distribution copy has gone, which is never before its transfer on fs_. The barrier
  // unit pushes only while fewer than four entries wait for fs_, and eight entries leave room behind them for the
  // flag stores that come while a sent one waits for its registrations. Those can wait behind a store that is
  // behind an arrival on sn_, and that arrival needs the barrier unit to take one more.
  logic [3:0] used_q;
  logic [3:0] unsent_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      used_q <= '0;
      unsent_q <= '0;
    end else begin
      used_q <= used_q + {3'd0, push} - {3'd0, dist_pop};
      unsent_q <= unsent_q + {3'd0, push} - {3'd0, flag_sent};
    end
  end

  assign free_count = 4'(DEPTH) - used_q;
  assign unsent_count = unsent_q;

  // PORT REGISTER LOAD
  logic fs_take;

  assign fs_take = fs_pending_q[fs_read_q] & (~fs_valid | fs_ready);
  assign flag_sent = fs_valid & fs_ready;

  // POINTERS AND PENDING BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      fs_pending_q <= '0;
      sent_q <= '0;
      dist_pending_q <= '0;
      write_q <= '0;
      fs_read_q <= '0;
      port_q <= '0;
      dist_read_q <= '0;
      fs_valid <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_q == 3'(i)) begin
          fs_pending_q[i] <= 1'b1;
          sent_q[i] <= 1'b0;
          dist_pending_q[i] <= 1'b1;
        end else begin
          if (fs_take && fs_read_q == 3'(i))
            fs_pending_q[i] <= 1'b0;
          if (flag_sent && port_q == 3'(i))
            sent_q[i] <= 1'b1;
          if (dist_pop && dist_read_q == 3'(i))
            dist_pending_q[i] <= 1'b0;
        end
      end
      if (push)
        write_q <= write_q + 3'd1;
      if (fs_take) begin
        fs_read_q <= fs_read_q + 3'd1;
        port_q <= fs_read_q;
      end
      if (dist_pop)
        dist_read_q <= dist_read_q + 3'd1;
      fs_valid <= fs_take | (fs_valid & ~fs_ready);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_q == 3'(i))
        entry_q[i] <= push_entry;
    end
  end

  // REGISTRATIONS AHEAD OF THE FLAG STORE
  // At its transfer on fs_ an entry counts the registrations that the input still holds after that edge, those
  // accepted in the same cycle included, and waits until they have gone to their slices.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (flag_sent && port_q == 3'(i))
        older_q[i] <= wr_held_next;
      else if (wr_pop && older_q[i] != 2'd0)
        older_q[i] <= older_q[i] - 2'd1;
    end
  end

  // FLAG STORE PORT REGISTERS
  // The mask is always all ones, but it leaves from a register like the rest of the payload.
  logic mask_q;

  always_ff @(posedge clk) begin
    if (fs_take) begin
      fs_addr <= {entry_q[fs_read_q].addr, 3'b000};
      fs_data <= {16'h0000, entry_q[fs_read_q].generation};
      mask_q <= 1'b1;
    end
  end

  assign fs_mask = {8{mask_q}};

  // DISTRIBUTION HEAD
  assign dist_valid = dist_pending_q[dist_read_q];
  assign dist_entry = entry_q[dist_read_q];
  assign dist_released = sent_q[dist_read_q] & (older_q[dist_read_q] == 2'd0);

endmodule
