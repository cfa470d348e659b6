// Input registers and skid buffers of the store-notify and registration ports.
module fwe_input
  import fwe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        accept_enable,

  // STORE NOTIFY PORT
  input  logic        sn_valid,
  output logic        sn_ready,
  input  logic [45:0] sn_addr,
  input  logic [63:0] sn_data,
  input  logic [7:0]  sn_mask,
  input  logic [1:0]  sn_opcode,

  // REGISTRATION PORT
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [45:0] wr_addr,
  input  logic [63:0] wr_value,
  input  logic [1:0]  wr_cond,
  input  logic [15:0] wr_waiter,

  // STORE NOTIFY ENTRIES (0 head, 1 behind it)
  output logic        sn_head_valid,
  output sn_entry_t   sn_head,
  output logic [1:0]  sn_head_older,   // registrations accepted no later than the head
  output logic [1:0]  sn_next_opcode,
  output logic [1:0]  sn_next_slice,
  input  logic        sn_pop,

  // REGISTRATION ENTRIES
  output logic        wr_head_valid,
  output wr_entry_t   wr_head,
  output logic [1:0]  wr_head_older,   // store notifies accepted before the head
  output logic [1:0]  wr_next_slice,
  output logic [1:0]  wr_held_next,    // entries held after this edge
  input  logic        wr_pop,

  // ACCEPT EVENTS
  output logic        store_accepted,
  output logic        arrive_accepted,
  output logic        wait_accepted
);

  // PORT ENTRIES
  sn_entry_t sn_in;
  wr_entry_t wr_in;

  assign sn_in.opcode = sn_opcode;
  assign sn_in.addr = sn_addr[45:3];
  assign sn_in.data = sn_data;
  assign sn_in.mask = sn_mask;
  assign sn_in.line = line_hash(sn_addr);
  assign sn_in.counter = barrier_index(sn_addr);

  assign wr_in.tag = wr_addr[45:15];
  assign wr_in.offset = wr_addr[5:3];
  assign wr_in.line = line_hash(wr_addr);
  assign wr_in.value = wr_value;
  assign wr_in.cond = wr_cond;
  assign wr_in.waiter = wr_waiter;

  // HANDSHAKES
  logic sn_ready_q;
  logic wr_ready_q;
  logic sn_accept;
  logic wr_accept;

  assign sn_ready = sn_ready_q;
  assign wr_ready = wr_ready_q;
  assign sn_accept = sn_valid & sn_ready_q;
  assign wr_accept = wr_valid & wr_ready_q;

  // ENTRY STATE
  logic [1:0] sn_valid_q;
  sn_entry_t  sn_entry_q [2];
  logic [1:0] sn_older_q [2];
  logic [1:0] wr_valid_q;
  wr_entry_t  wr_entry_q [2];
  logic [1:0] wr_older_q [2];

  // NEXT OCCUPANCY
  // Ready is registered, so it is only high while the second entry is empty.
  logic       sn_head_free;
  logic       wr_head_free;
  logic [1:0] sn_valid_next;
  logic [1:0] wr_valid_next;
  logic [1:0] sn_kept;
  logic [1:0] wr_count_next;

  assign sn_head_free = ~sn_valid_q[0] | sn_pop;
  assign wr_head_free = ~wr_valid_q[0] | wr_pop;

  assign sn_valid_next[0] = sn_head_free ? (sn_valid_q[1] | sn_accept) : 1'b1;
  assign sn_valid_next[1] = sn_head_free ? 1'b0 : (sn_valid_q[1] | sn_accept);
  assign wr_valid_next[0] = wr_head_free ? (wr_valid_q[1] | wr_accept) : 1'b1;
  assign wr_valid_next[1] = wr_head_free ? 1'b0 : (wr_valid_q[1] | wr_accept);

  // A registration and a store accepted together count the registration as older.
  assign wr_count_next = {1'b0, wr_valid_next[0]} + {1'b0, wr_valid_next[1]};
  assign sn_kept = {1'b0, sn_valid_q[0] & ~sn_pop} + {1'b0, sn_valid_q[1]};

  // AGE COUNTS
  logic [1:0] sn_older_dec [2];
  logic [1:0] wr_older_dec [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sn_older_dec[i] = sn_older_q[i];
      wr_older_dec[i] = wr_older_q[i];
      if (wr_pop && sn_older_q[i] != 2'd0)
        sn_older_dec[i] = sn_older_q[i] - 2'd1;
      if (sn_pop && wr_older_q[i] != 2'd0)
        wr_older_dec[i] = wr_older_q[i] - 2'd1;
    end
  end

  // CONTROL REGISTERS
  // The second entries' valid bits are kept twice. One copy selects the entry data moving to the
  // head, well over a hundred loads, so the copy that the age counts read stays lightly loaded.
  logic sn_shift_q;
  logic wr_shift_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sn_valid_q <= '0;
      wr_valid_q <= '0;
      sn_shift_q <= 1'b0;
      wr_shift_q <= 1'b0;
      sn_ready_q <= 1'b0;
      wr_ready_q <= 1'b0;
    end else begin
      sn_valid_q <= sn_valid_next;
      wr_valid_q <= wr_valid_next;
      sn_shift_q <= sn_valid_next[1];
      wr_shift_q <= wr_valid_next[1];
      sn_ready_q <= accept_enable & ~sn_valid_next[1];
      wr_ready_q <= accept_enable & ~wr_valid_next[1];
    end
  end

  // STORE NOTIFY ENTRIES
  always_ff @(posedge clk) begin
    if (sn_head_free) begin
      if (sn_shift_q)
        sn_entry_q[0] <= sn_entry_q[1];
      else if (sn_accept)
        sn_entry_q[0] <= sn_in;
    end
    if (!sn_head_free && sn_accept)
      sn_entry_q[1] <= sn_in;
  end

  always_ff @(posedge clk) begin
    if (sn_head_free) begin
      if (sn_valid_q[1])
        sn_older_q[0] <= sn_older_dec[1];
      else if (sn_accept)
        sn_older_q[0] <= wr_count_next;
    end else begin
      sn_older_q[0] <= sn_older_dec[0];
    end
    if (!sn_head_free && sn_accept)
      sn_older_q[1] <= wr_count_next;
    else
      sn_older_q[1] <= sn_older_dec[1];
  end

  // REGISTRATION ENTRIES
  always_ff @(posedge clk) begin
    if (wr_head_free) begin
      if (wr_shift_q)
        wr_entry_q[0] <= wr_entry_q[1];
      else if (wr_accept)
        wr_entry_q[0] <= wr_in;
    end
    if (!wr_head_free && wr_accept)
      wr_entry_q[1] <= wr_in;
  end

  always_ff @(posedge clk) begin
    if (wr_head_free) begin
      if (wr_valid_q[1])
        wr_older_q[0] <= wr_older_dec[1];
      else if (wr_accept)
        wr_older_q[0] <= sn_kept;
    end else begin
      wr_older_q[0] <= wr_older_dec[0];
    end
    if (!wr_head_free && wr_accept)
      wr_older_q[1] <= sn_kept;
    else
      wr_older_q[1] <= wr_older_dec[1];
  end

  assign sn_head_valid = sn_valid_q[0];
  assign sn_head = sn_entry_q[0];
  assign sn_head_older = sn_older_q[0];
  assign sn_next_opcode = sn_entry_q[1].opcode;
  assign sn_next_slice = sn_entry_q[1].line[8:7];

  assign wr_head_valid = wr_valid_q[0];
  assign wr_head = wr_entry_q[0];
  assign wr_head_older = wr_older_q[0];
  assign wr_next_slice = wr_entry_q[1].line[8:7];
  assign wr_held_next = wr_count_next;

  // ACCEPT EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      store_accepted <= 1'b0;
      arrive_accepted <= 1'b0;
      wait_accepted <= 1'b0;
    end else begin
      store_accepted <= sn_accept & (sn_opcode == OPCODE_STORE);
      arrive_accepted <= sn_accept & (sn_opcode == OPCODE_ARRIVE);
      wait_accepted <= wr_accept;
    end
  end

endmodule
