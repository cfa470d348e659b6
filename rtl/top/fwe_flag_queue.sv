// Flag store queue with separate read pointers for the flag store port and the distribution.
module fwe_flag_queue
  import fwe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // PUSH
  input  logic        push,
  input  flag_store_t push_entry,
  input  logic [1:0]  push_older,
  output logic [2:0]  free_count,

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

  flag_store_t entry_q [4];
  logic [1:0]  older_q [4];
  logic [3:0]  fs_pending_q;
  logic [3:0]  dist_pending_q;
  logic [1:0]  write_q;
  logic [1:0]  fs_read_q;
  logic [1:0]  dist_read_q;

  // OCCUPANCY
  logic [3:0] used;

  assign used = fs_pending_q | dist_pending_q;
  assign free_count = 3'd4 - ({2'd0, used[0]} + {2'd0, used[1]} + {2'd0, used[2]} + {2'd0, used[3]});

  // PORT REGISTER LOAD
  logic fs_take;

  assign fs_take = fs_pending_q[fs_read_q] & (~fs_valid | fs_ready);
  assign flag_sent = fs_valid & fs_ready;

  // POINTERS AND PENDING BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      fs_pending_q <= '0;
      dist_pending_q <= '0;
      write_q <= '0;
      fs_read_q <= '0;
      dist_read_q <= '0;
      fs_valid <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (push && write_q == 2'(i)) begin
          fs_pending_q[i] <= 1'b1;
          dist_pending_q[i] <= 1'b1;
        end else begin
          if (fs_take && fs_read_q == 2'(i))
            fs_pending_q[i] <= 1'b0;
          if (dist_pop && dist_read_q == 2'(i))
            dist_pending_q[i] <= 1'b0;
        end
      end
      if (push)
        write_q <= write_q + 2'd1;
      if (fs_take)
        fs_read_q <= fs_read_q + 2'd1;
      if (dist_pop)
        dist_read_q <= dist_read_q + 2'd1;
      fs_valid <= fs_take | (fs_valid & ~fs_ready);
    end
  end

  // ENTRIES
  // Age counts fall with every registration issued, so an entry can be released while it waits.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && write_q == 2'(i)) begin
        entry_q[i] <= push_entry;
        older_q[i] <= push_older;
      end else if (wr_pop && older_q[i] != 2'd0) begin
        older_q[i] <= older_q[i] - 2'd1;
      end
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
  assign dist_released = older_q[dist_read_q] == 2'd0;

endmodule
