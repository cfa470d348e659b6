// Walk queue with per-word store data, sequence and boundary for each waiting walk.
module fwe_walk_queue
  import fwe_entry_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LOOP REGISTER
  input  logic         loop_valid,
  input  logic [6:0]   loop_set,
  input  logic [3:0]   loop_way,
  input  logic         loop_record_write,
  input  logic         loop_walk,
  input  logic         loop_walk_prev,
  input  logic [3:0]   loop_walk_target,
  input  logic [2:0]   loop_walk_offset,
  input  logic [63:0]  loop_walk_data,
  input  logic [7:0]   loop_walk_seq,
  input  logic [9:0]   loop_walk_head,
  input  logic [9:0]   loop_walk_final,

  // WALKER
  input  logic         start,
  input  logic         bypass_start,
  input  logic         release_walk,
  input  logic         head_change_valid,
  input  logic [6:0]   head_change_set,
  input  logic [3:0]   head_change_way,
  input  logic [9:0]   head_change_head,
  input  logic         update_valid,
  input  logic [6:0]   update_set,
  input  logic [3:0]   update_way,
  input  logic         update_head_valid,
  input  logic [9:0]   update_head,

  // ENTRIES
  output logic [3:0]   queue_valid,
  output logic [3:0]   queue_started,
  output logic [27:0]  queue_set,
  output logic [15:0]  queue_way,
  output logic [2:0]   queue_count,
  output logic [1:0]   head_pointer,

  // ALLOCATION AT THIS EDGE
  output logic         alloc_now,
  output logic         merge_into_head,

  // OLDEST ENTRY
  output logic         run_valid,
  output logic         run_started,
  output logic [6:0]   run_set,
  output logic [3:0]   run_way,
  output logic [9:0]   run_head,
  output logic [9:0]   run_final,
  output logic         run_appended,
  output logic [7:0]   run_word_valid,
  output logic [511:0] run_word_data,
  output logic [63:0]  run_word_seq,
  output logic [79:0]  run_word_boundary
);

  // ENTRY STATE
  logic [3:0]  valid_q;
  logic [3:0]  started_q;
  logic [3:0]  appended_q;
  logic [7:0]  word_valid_q [WALK_DEPTH];
  logic [6:0]  set_q [WALK_DEPTH];
  logic [3:0]  way_q [WALK_DEPTH];
  logic [9:0]  head_q [WALK_DEPTH];
  logic [9:0]  final_q [WALK_DEPTH];
  logic [63:0] data [WALK_DEPTH][8];
  logic [7:0]  seq [WALK_DEPTH][8];
  logic [9:0]  boundary [WALK_DEPTH][8];
  logic [1:0]  head_pointer_q;
  logic [3:0]  head_onehot_q;   // copy of head_pointer_q for the oldest entry's wide selects
  logic [1:0]  tail_pointer_q;
  logic [2:0]  count_q;
  logic [1:0]  last_target_q;

  // LOOP REGISTER RESOLUTION
  // A store that chose a waiting walk merges into it only if that walk has not started before this edge.
  // Otherwise it takes a new entry, for which the loop kept its reservation.
  logic        job;
  logic [1:0]  target;
  logic        target_named;
  logic        merge;
  logic [3:0]  merge_entry;
  logic [3:0]  alloc_entry;
  logic [3:0]  write_entry;
  logic [9:0]  alloc_head;

  always_comb begin
    job = loop_valid && loop_walk;
    target = last_target_q;
    if (!loop_walk_prev)
      for (int q = WALK_DEPTH - 1; q >= 0; q--)
        if (loop_walk_target[q])
          target = 2'(q);
    target_named = loop_walk_prev || loop_walk_target != 4'd0;
    merge = job && target_named && valid_q[target] && !started_q[target];
    alloc_now = job && !merge;
    merge_entry = merge ? 4'b0001 << target : 4'd0;
    alloc_entry = alloc_now ? 4'b0001 << tail_pointer_q : 4'd0;
    write_entry = merge_entry | alloc_entry;
    merge_into_head = merge && target == head_pointer_q;

    // A head change of the walker or a pending update may be newer than the loop register's copy.
    alloc_head = loop_walk_head;
    if (update_valid && update_head_valid && update_set == loop_set && update_way == loop_way)
      alloc_head = update_head;
    if (head_change_valid && head_change_set == loop_set && head_change_way == loop_way)
      alloc_head = head_change_head;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'd0;
      started_q <= 4'd0;
      appended_q <= 4'd0;
      head_pointer_q <= 2'd0;
      head_onehot_q <= 4'b0001;
      tail_pointer_q <= 2'd0;
      count_q <= 3'd0;
      last_target_q <= 2'd0;
      for (int q = 0; q < WALK_DEPTH; q++)
        word_valid_q[q] <= 8'd0;
    end else begin
      for (int q = 0; q < WALK_DEPTH; q++) begin
        if (loop_valid && loop_record_write && valid_q[q] && set_q[q] == loop_set && way_q[q] == loop_way)
          appended_q[q] <= 1'b1;
        if (merge_entry[q]) begin
          appended_q[q] <= 1'b0;
          word_valid_q[q][loop_walk_offset] <= 1'b1;
        end
        if (alloc_entry[q]) begin
          valid_q[q] <= 1'b1;
          started_q[q] <= bypass_start;
          appended_q[q] <= 1'b0;
          word_valid_q[q] <= 8'b0000_0001 << loop_walk_offset;
        end
      end
      if (start)
        started_q[head_pointer_q] <= 1'b1;
      if (release_walk) begin
        valid_q[head_pointer_q] <= 1'b0;
        started_q[head_pointer_q] <= 1'b0;
        head_pointer_q <= head_pointer_q + 2'd1;
        head_onehot_q <= {head_onehot_q[2:0], head_onehot_q[3]};
      end
      if (alloc_now)
        tail_pointer_q <= tail_pointer_q + 2'd1;
      count_q <= count_q + 3'(alloc_now) - 3'(release_walk);
      if (merge)
        last_target_q <= target;
      else if (alloc_now)
        last_target_q <= tail_pointer_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < WALK_DEPTH; q++) begin
      if (alloc_entry[q]) begin
        set_q[q] <= loop_set;
        way_q[q] <= loop_way;
        head_q[q] <= alloc_head;
      end else if (head_change_valid && valid_q[q] && !started_q[q] && set_q[q] == head_change_set &&
                   way_q[q] == head_change_way)
        head_q[q] <= head_change_head;
      if (write_entry[q])
        final_q[q] <= loop_walk_final;
    end
  end

  // WORDS
  for (genvar q = 0; q < WALK_DEPTH; q++) begin : gen_entry
    for (genvar w = 0; w < 8; w++) begin : gen_word
      logic        word_clk;
      logic [63:0] data_q;
      logic [7:0]  seq_q;
      logic [9:0]  boundary_q;

      fwe_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (write_entry[q] && loop_walk_offset == 3'(w)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        data_q <= loop_walk_data;
        seq_q <= loop_walk_seq;
        boundary_q <= loop_walk_final;
      end

      assign data[q][w] = data_q;
      assign seq[q][w] = seq_q;
      assign boundary[q][w] = boundary_q;
    end
  end

  // OUTPUTS
  always_comb begin
    for (int q = 0; q < WALK_DEPTH; q++) begin
      queue_set[q*7 +: 7] = set_q[q];
      queue_way[q*4 +: 4] = way_q[q];
    end
    run_word_data = '0;
    run_word_seq = '0;
    run_word_boundary = '0;
    run_word_valid = '0;
    run_final = '0;
    for (int q = 0; q < WALK_DEPTH; q++)
      if (head_onehot_q[q]) begin
        for (int w = 0; w < 8; w++) begin
          run_word_data[w*64 +: 64] = run_word_data[w*64 +: 64] | data[q][w];
          run_word_seq[w*8 +: 8] = run_word_seq[w*8 +: 8] | seq[q][w];
          run_word_boundary[w*10 +: 10] = run_word_boundary[w*10 +: 10] | boundary[q][w];
        end
        run_word_valid = run_word_valid | word_valid_q[q];
        run_final = run_final | final_q[q];
      end
  end

  assign queue_valid = valid_q;
  assign queue_started = started_q;
  assign queue_count = count_q;
  assign head_pointer = head_pointer_q;
  assign run_valid = valid_q[head_pointer_q];
  assign run_started = started_q[head_pointer_q];
  assign run_set = set_q[head_pointer_q];
  assign run_way = way_q[head_pointer_q];
  assign run_head = head_q[head_pointer_q];
  assign run_appended = appended_q[head_pointer_q];

endmodule
