// Barrier counters in two single-port banks, updated by read-modify-write with same-counter forwarding.
module fwe_barrier
  import fwe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  output logic        init_done,

  // ARRIVALS
  input  logic        arrival_valid,
  input  arrival_t    arrival,
  output logic        arrival_ready,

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

  // FLAG STORES TO THE DISTRIBUTION
  output logic        flag_valid,
  output flag_store_t flag,
  output logic        flag_released,
  input  logic        flag_pop,

  // ENTRY ACCESS FROM THE REGISTER BLOCK
  input  logic        entry_request,
  input  logic        entry_write,
  input  logic [8:0]  entry_index,
  input  logic [63:0] entry_write_data,
  output logic        entry_done,
  output logic [63:0] entry_read_data,

  output logic        collision
);

  // ARRIVAL QUEUE
  arrival_t   queue_q [4];
  logic [1:0] queue_write_q;
  logic [1:0] queue_read_q;
  logic [2:0] queue_count_q;
  logic       queue_pop;
  arrival_t   head;
  logic [8:0] head_counter;

  assign head = queue_q[queue_read_q];
  assign head_counter = head.counter;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
      arrival_ready <= 1'b0;
    end else begin
      if (arrival_valid)
        queue_write_q <= queue_write_q + 2'd1;
      if (queue_pop)
        queue_read_q <= queue_read_q + 2'd1;
      queue_count_q <= queue_count_q + {2'd0, arrival_valid} - {2'd0, queue_pop};
      arrival_ready <= (queue_count_q + {2'd0, arrival_valid} - {2'd0, queue_pop}) != 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (arrival_valid && queue_write_q == 2'(i))
        queue_q[i] <= arrival;
    end
  end

  // BANK CLEAR
  logic [7:0] clear_row_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_row_q <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_row_q <= clear_row_q + 8'd1;
      if (clear_row_q == 8'd255)
        init_done <= 1'b1;
    end
  end

  // UPDATE STAGE STATE
  logic       update_valid_q;
  arrival_t   update_q;
  logic [1:0] update_forward_q;   // one copy per bank's update
  logic [63:0] last_entry_q;

  // ISSUE
  // A head for the counter in the update stage skips its read and takes the value being written.
  // Any other counter of that bank waits one cycle for the write.
  logic       same_counter;
  logic       bank_busy;
  logic [3:0] flag_free;
  logic [3:0] flag_unsent;
  logic       flag_room;
  logic       entry_hold;

  assign same_counter = update_valid_q & (update_q.counter == head_counter);
  assign bank_busy = update_valid_q & (update_q.counter[0] == head_counter[0]) & ~same_counter;
  assign flag_room = update_valid_q ? (flag_free > 4'd1 && flag_unsent < 4'd3) : (flag_free != 4'd0 && flag_unsent < 4'd4);
  assign queue_pop = (queue_count_q != 3'd0) & init_done & ~bank_busy & flag_room & ~entry_hold;

  always_ff @(posedge clk) begin
    if (reset)
      update_valid_q <= 1'b0;
    else
      update_valid_q <= queue_pop;
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      update_q <= head;
      update_forward_q <= {2{same_counter}};
    end
  end

  // COUNTER UPDATE
  // Each bank has its own copy of the update, fed from its own read data or the forwarded entry,
  // so no path runs from one bank's read data to the other bank's write data. The tag field needs
  // no tag match, because a busy counter that is taken already holds the arrival's tag.
  logic [63:0] bank_read_data [2];
  logic [1:0]  bank_taken;
  logic [1:0]  bank_final;
  logic [63:0] bank_updated [2];
  logic        taken;
  logic        final_arrival;
  logic [63:0] updated;

  for (genvar b = 0; b < 2; b++) begin : gen_update
    logic [63:0] current;
    logic [33:0] current_tag;
    logic [15:0] current_count;
    logic [13:0] current_completions;
    logic        idle;
    logic        step;
    logic        complete;

    assign current = update_forward_q[b] ? last_entry_q : bank_read_data[b];
    assign current_tag = current[63:30];
    assign current_count = current[29:14];
    assign current_completions = current[13:0];

    // An idle counter takes any tag, a busy one only its own. The new count is compared with N as
    // the old count with N - 1, except that a full count wraps to 0 and then only N = 0 completes.
    assign idle = current_count == 16'd0;
    assign bank_taken[b] = idle | (current_tag == update_q.addr[45:12]);
    assign bank_final[b] = update_q.limit_zero | ((current_count != 16'hFFFF) & (current_count >= update_q.limit));
    assign step = bank_taken[b] & ~bank_final[b];
    assign complete = bank_taken[b] & bank_final[b];

    assign bank_updated[b][63:30] = idle ? update_q.addr[45:12] : current_tag;
    assign bank_updated[b][29:14] = ({16{step}} & (current_count + 16'd1)) | ({16{~bank_taken[b]}} & current_count);
    assign bank_updated[b][13:0] = complete ? current_completions + 14'd1 : current_completions;
  end

  assign taken = bank_taken[update_q.counter[0]];
  assign final_arrival = bank_final[update_q.counter[0]];
  assign updated = bank_updated[update_q.counter[0]];

  always_ff @(posedge clk) begin
    if (update_valid_q)
      last_entry_q <= updated;
  end

  always_ff @(posedge clk) begin
    if (reset)
      collision <= 1'b0;
    else
      collision <= update_valid_q & ~taken;
  end

  // FLAG STORE QUEUE
  flag_store_t flag_entry;

  assign flag_entry.addr = update_q.addr;
  assign flag_entry.line = update_q.line;
  assign flag_entry.generation = update_q.generation;

  fwe_flag_queue u_flag_queue (
    .clk           (clk),
    .reset         (reset),
    .push          (update_valid_q & taken & final_arrival),
    .push_entry    (flag_entry),
    .free_count    (flag_free),
    .unsent_count  (flag_unsent),
    .wr_held_next  (wr_held_next),
    .wr_pop        (wr_pop),
    .fs_valid      (fs_valid),
    .fs_ready      (fs_ready),
    .fs_addr       (fs_addr),
    .fs_data       (fs_data),
    .fs_mask       (fs_mask),
    .flag_sent     (flag_sent),
    .dist_valid    (flag_valid),
    .dist_entry    (flag),
    .dist_released (flag_released),
    .dist_pop      (flag_pop)
  );

  // ENTRY ACCESS
  // The register block takes a bank cycle while no arrival waits. After three cycles of waiting it
  // holds the arrivals, and the bank is free once the update stage has written back.
  logic [1:0] entry_wait_q;
  logic       entry_go;
  logic       entry_read_bank_q;

  assign entry_hold = entry_request & (entry_wait_q == 2'd3);
  assign entry_go = entry_request & ~entry_done & init_done
                  & ~(update_valid_q & (update_q.counter[0] == entry_index[0]))
                  & ((queue_count_q == 3'd0) | entry_hold);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_wait_q <= '0;
      entry_done <= 1'b0;
    end else begin
      entry_done <= entry_go;
      if (!entry_request || entry_go)
        entry_wait_q <= '0;
      else if (entry_wait_q != 2'd3)
        entry_wait_q <= entry_wait_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_go)
      entry_read_bank_q <= entry_index[0];
  end

  assign entry_read_data = bank_read_data[entry_read_bank_q];

  // BANK PORTS
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_write_data [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_addr[b] = entry_index[8:1];
      bank_write_data[b] = entry_write_data;
      if (!init_done) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_addr[b] = clear_row_q;
        bank_write_data[b] = '0;
      end else if (update_valid_q && update_q.counter[0] == 1'(b)) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_addr[b] = update_q.counter[8:1];
        bank_write_data[b] = bank_updated[b];
      end else if (queue_pop && !same_counter && head_counter[0] == 1'(b)) begin
        bank_enable[b] = 1'b1;
        bank_addr[b] = head_counter[8:1];
      end else if (entry_go && entry_index[0] == 1'(b)) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = entry_write;
      end
    end
  end

  fwe_sram_256x64 u_barrier_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  fwe_sram_256x64 u_barrier_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

endmodule
