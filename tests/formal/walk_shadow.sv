// The walk queue and its walker, with a copy of the word valid bits kept as a
// queue whose word valid bits lose their reset would keep them.
module walk_shadow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         loop_valid,
  input  logic [6:0]   loop_set,
  input  logic [3:0]   loop_way,
  input  logic         loop_record_write,
  input  logic [9:0]   loop_record_index,
  input  logic [95:0]  loop_record,
  input  logic         loop_walk,
  input  logic         loop_walk_prev,
  input  logic [3:0]   loop_walk_target,
  input  logic [2:0]   loop_walk_offset,
  input  logic [63:0]  loop_walk_data,
  input  logic [7:0]   loop_walk_seq,
  input  logic [9:0]   loop_walk_head,
  input  logic [9:0]   loop_walk_final,
  input  logic         update_accept,
  input  logic         update_free_judged,
  input  logic         grant,
  input  logic [511:0] bank_read_data
);

  // QUEUE AND WALKER
  logic [3:0]   queue_valid;
  logic [3:0]   queue_started;
  logic [27:0]  queue_set;
  logic [15:0]  queue_way;
  logic [2:0]   queue_count;
  logic [1:0]   head_pointer;
  logic         alloc_now;
  logic         merge_into_head;
  logic         start;
  logic         bypass_start;
  logic         release_walk;
  logic         head_change_valid;
  logic [6:0]   head_change_set;
  logic [3:0]   head_change_way;
  logic [9:0]   head_change_head;
  logic         update_valid;
  logic [6:0]   update_set;
  logic [3:0]   update_way;
  logic         update_head_valid;
  logic [9:0]   update_head;
  logic         run_valid;
  logic         run_started;
  logic [6:0]   run_set;
  logic [3:0]   run_way;
  logic [9:0]   run_head;
  logic [9:0]   run_final;
  logic         run_appended;
  logic [7:0]   run_word_valid;
  logic [511:0] run_word_data;
  logic [63:0]  run_word_seq;
  logic [79:0]  run_word_boundary;

  fwe_walk_queue u_queue (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .loop_valid (loop_valid), .loop_set (loop_set), .loop_way (loop_way), .loop_record_write (loop_record_write),
    .loop_walk (loop_walk), .loop_walk_prev (loop_walk_prev), .loop_walk_target (loop_walk_target),
    .loop_walk_offset (loop_walk_offset), .loop_walk_data (loop_walk_data), .loop_walk_seq (loop_walk_seq),
    .loop_walk_head (loop_walk_head), .loop_walk_final (loop_walk_final),
    .start (start), .bypass_start (bypass_start), .release_walk (release_walk),
    .head_change_valid (head_change_valid), .head_change_set (head_change_set),
    .head_change_way (head_change_way), .head_change_head (head_change_head),
    .update_valid (update_valid), .update_set (update_set), .update_way (update_way),
    .update_head_valid (update_head_valid), .update_head (update_head),
    .queue_valid (queue_valid), .queue_started (queue_started), .queue_set (queue_set),
    .queue_way (queue_way), .queue_count (queue_count), .head_pointer (head_pointer),
    .alloc_now (alloc_now), .merge_into_head (merge_into_head),
    .run_valid (run_valid), .run_started (run_started), .run_set (run_set), .run_way (run_way),
    .run_head (run_head), .run_final (run_final), .run_appended (run_appended),
    .run_word_valid (run_word_valid), .run_word_data (run_word_data), .run_word_seq (run_word_seq),
    .run_word_boundary (run_word_boundary)
  );

  fwe_walker u_walker (
    .clk (clk), .rst_n (rst_n),
    .queue_valid (queue_valid), .queue_set (queue_set), .queue_way (queue_way),
    .queue_count (queue_count), .head_pointer (head_pointer), .alloc_now (alloc_now),
    .merge_into_head (merge_into_head),
    .run_valid (run_valid), .run_started (run_started), .run_set (run_set), .run_way (run_way),
    .run_head (run_head), .run_final (run_final), .run_appended (run_appended),
    .run_word_valid (run_word_valid), .run_word_data (run_word_data), .run_word_seq (run_word_seq),
    .run_word_boundary (run_word_boundary),
    .start (start), .bypass_start (bypass_start), .release_walk (release_walk),
    .walk_start_next (), .walker_hold (),
    .head_change_valid (head_change_valid), .head_change_set (head_change_set),
    .head_change_way (head_change_way), .head_change_head (head_change_head),
    .loop_valid (loop_valid), .loop_set (loop_set), .loop_way (loop_way),
    .loop_record_write (loop_record_write), .loop_record_index (loop_record_index), .loop_record (loop_record),
    .loop_walk (loop_walk), .loop_walk_head (loop_walk_head), .loop_walk_final (loop_walk_final),
    .update_valid (update_valid), .update_set (update_set), .update_way (update_way),
    .update_head_valid (update_head_valid), .update_head (update_head), .update_free (),
    .update_final (), .update_accept (update_accept), .update_free_judged (update_free_judged),
    .grant_request (), .grant (grant),
    .wake_valid (), .wake_waiter (), .wake_seq (),
    .record_free_valid (), .record_free_index (),
    .bank_enable (), .bank_write (), .bank_addr (), .bank_write_data (), .bank_read_data (bank_read_data)
  );

  // WORD VALID BITS WITHOUT THEIR RESET
  // Written as the queue writes its own, and held through a reset.
  logic [7:0] kept [4];

  // ALLOC_KEEPS_BITS makes a form that is not equivalent, whose new walk
  // keeps the bits of the entry's last one, and the proof must fail on it.
  always_ff @(posedge clk) begin
`ifdef ALLOC_KEEPS_BITS
    if (!rst_n)
      for (int q = 0; q < 4; q++)
        kept[q] <= 8'd0;
    else
`else
    if (rst_n)
`endif
      for (int q = 0; q < 4; q++) begin
        if (u_queue.merge_entry[q])
          kept[q][loop_walk_offset] <= 1'b1;
        if (u_queue.alloc_entry[q])
`ifdef ALLOC_KEEPS_BITS
          kept[q] <= kept[q] | (8'b0000_0001 << loop_walk_offset);
`else
          kept[q] <= 8'b0000_0001 << loop_walk_offset;
`endif
      end
  end

  // PROPERTIES
  // An entry's bits agree while it is valid, and the walker tests a record
  // only while the head entry is valid, so run_word_valid is the same with
  // either form whenever it is read.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n) checking <= 1'b1;

  always @* cover (checking && u_walker.woken && run_word_valid != 8'hFF);

  always @* begin
    if (checking) begin
      for (int q = 0; q < 4; q++)
        assert (!u_queue.valid_q[q] || kept[q] == u_queue.word_valid_q[q]);
      assert (!u_walker.evaluate || (u_queue.head_onehot_q & ~u_queue.valid_q) == 4'd0);
      assert (!u_walker.evaluate || u_queue.head_onehot_q == 4'b0001 << u_queue.head_pointer_q);
    end
  end

endmodule
