// List walker over the waiter store, one record read per cycle.
module fwe_walker
  import fwe_pkg::*;
  import fwe_entry_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // WALK QUEUE
  input  logic [3:0]   queue_valid,
  input  logic [27:0]  queue_set,
  input  logic [15:0]  queue_way,
  input  logic [2:0]   queue_count,
  input  logic [1:0]   head_pointer,
  input  logic         alloc_now,
  input  logic         merge_into_head,
  input  logic         run_valid,
  input  logic         run_started,
  input  logic [6:0]   run_set,
  input  logic [3:0]   run_way,
  input  logic [9:0]   run_head,
  input  logic [9:0]   run_final,
  input  logic         run_appended,
  input  logic [7:0]   run_word_valid,
  input  logic [511:0] run_word_data,
  input  logic [63:0]  run_word_seq,
  input  logic [79:0]  run_word_boundary,
  output logic         start,
  output logic         bypass_start,
  output logic         release_walk,
  output logic         walk_start_next,
  output logic         walker_hold,
  output logic         head_change_valid,
  output logic [6:0]   head_change_set,
  output logic [3:0]   head_change_way,
  output logic [9:0]   head_change_head,

  // LOOP REGISTER
  input  logic         loop_valid,
  input  logic [6:0]   loop_set,
  input  logic [3:0]   loop_way,
  input  logic         loop_record_write,
  input  logic [9:0]   loop_record_index,
  input  logic [95:0]  loop_record,
  input  logic         loop_walk,
  input  logic [9:0]   loop_walk_head,
  input  logic [9:0]   loop_walk_final,

  // TABLE UPDATE
  output logic         update_valid,
  output logic [6:0]   update_set,
  output logic [3:0]   update_way,
  output logic         update_head_valid,
  output logic [9:0]   update_head,
  output logic         update_free,
  output logic         update_final,
  input  logic         update_accept,
  input  logic         update_free_judged,

  // WAKE OUTPUT
  output logic         grant_request,
  input  logic         grant,
  output logic         wake_valid,
  output logic [15:0]  wake_waiter,
  output logic [7:0]   wake_seq,

  // RETURNED RECORDS
  output logic         record_free_valid,
  output logic [9:0]   record_free_index,

  // WAITER STORE
  output logic [3:0]   bank_enable,
  output logic [3:0]   bank_write,
  output logic [31:0]  bank_addr,
  output logic [511:0] bank_write_data,
  input  logic [511:0] bank_read_data
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    RUN  = 2'd1,
    DONE = 2'd2
  } walker_state_t;

  walker_state_t  state_q;
  logic           read_pending_q;
  logic [9:0]     read_index_q;
  logic           next_valid_q;
  logic [9:0]     next_index_q;
  logic [7:0]     passed_q;
  logic           pred_valid_q;
  logic           pred_dirty_q;
  logic [9:0]     pred_index_q;
  waiter_record_t pred_record_q;
  logic           buffer_valid_q;
  logic [9:0]     buffer_index_q;
  waiter_record_t buffer_record_q;
  logic           end_posted_q;
  logic           update_valid_q;
  logic [6:0]     update_set_q;
  logic [3:0]     update_way_q;
  logic           update_head_valid_q;
  logic [9:0]     update_head_q;
  logic           update_free_q;
  logic           update_final_q;
  logic           record_free_valid_q;
  logic [9:0]     record_free_index_q;
  logic [1:0]     starve_count_q;

  // RECORD UNDER TEST
  waiter_record_t record;
  logic [63:0]    word_data;
  logic [7:0]     passed_now;
  logic           evaluate;
  logic           woken;
  logic           stay;
  logic           last;

  always_comb begin
    record = waiter_record_t'(bank_read_data[read_index_q[9:8]*128 +: RECORD_BITS]);
    word_data = run_word_data[record.offset*64 +: 64];
    for (int w = 0; w < 8; w++)
      passed_now[w] = passed_q[w] || read_index_q == run_word_boundary[w*10 +: 10];
    evaluate = state_q == RUN && read_pending_q;
    woken = evaluate && record.valid && run_word_valid[record.offset] && !passed_now[record.offset] &&
            condition_holds(record.cond, word_data, record.value);
    stay = evaluate && !woken;
    last = record.next == run_final;
  end

  assign wake_valid = woken;
  assign wake_waiter = record.waiter;
  assign wake_seq = run_word_seq[record.offset*8 +: 8];

  // WALK START
  // A walk starts only when the pending table update is empty or for the same line, so that every
  // update the walk posts can join it. An idle walker makes no head change, so a walk started straight
  // from the loop register takes its head from there or from the pending update.
  logic       fifo_start;
  logic       start_any;
  logic [9:0] bypass_head;
  logic [9:0] start_head;
  logic [9:0] start_final;
  logic       start_empty;

  always_comb begin
    fifo_start = state_q == IDLE && run_valid && !run_started &&
                 (!update_valid_q || (update_set_q == run_set && update_way_q == run_way));
    bypass_start = state_q == IDLE && queue_count == 3'd0 && alloc_now &&
                   (!update_valid_q || (update_set_q == loop_set && update_way_q == loop_way));
    start_any = fifo_start || bypass_start;
    bypass_head = loop_walk_head;
    if (update_valid_q && update_head_valid_q && update_set_q == loop_set && update_way_q == loop_way)
      bypass_head = update_head_q;
    start_head = fifo_start ? run_head : bypass_head;
    start_final = fifo_start && !merge_into_head ? run_final : loop_walk_final;
    start_empty = start_head == start_final;
  end

  assign start = fifo_start;
  assign walk_start_next = start_any;
  assign grant_request = state_q == RUN || start_any;

  // READ ISSUE
  // The bank of a registration write is busy for the walker. A waiting predecessor write goes ahead of
  // the next read, and no read is issued while that write cannot leave, because the record read could
  // need the buffer in the next cycle.
  logic       want_valid;
  logic [9:0] want_index;
  logic [3:0] registration_bank;
  logic       buffer_write;
  logic       read_allowed;
  logic       issue_read;
  logic       pred_write;

  always_comb begin
    want_valid = 1'b0;
    want_index = next_index_q;
    if (evaluate && !last) begin
      want_valid = 1'b1;
      want_index = record.next;
    end else if (state_q == RUN && !read_pending_q && next_valid_q)
      want_valid = 1'b1;
    else if (start_any && !start_empty) begin
      want_valid = 1'b1;
      want_index = start_head;
    end

    for (int b = 0; b < 4; b++)
      registration_bank[b] = loop_valid && loop_record_write && loop_record_index[9:8] == 2'(b);
    buffer_write = buffer_valid_q && !registration_bank[buffer_index_q[9:8]];
    read_allowed = grant && !(buffer_valid_q && !buffer_write);
    issue_read = want_valid && read_allowed && !registration_bank[want_index[9:8]] &&
                 !(buffer_write && buffer_index_q[9:8] == want_index[9:8]);
    pred_write = state_q == DONE && pred_dirty_q && !buffer_valid_q && !registration_bank[pred_index_q[9:8]];
  end

  // WAITER STORE PORTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_addr[b*8 +: 8] = want_index[7:0];
      bank_write_data[b*128 +: 128] = {32'd0, pred_record_q};
      if (registration_bank[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_addr[b*8 +: 8] = loop_record_index[7:0];
        bank_write_data[b*128 +: 128] = {32'd0, loop_record};
      end else if (buffer_write && buffer_index_q[9:8] == 2'(b)) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_addr[b*8 +: 8] = buffer_index_q[7:0];
        bank_write_data[b*128 +: 128] = {32'd0, buffer_record_q};
      end else if (pred_write && pred_index_q[9:8] == 2'(b)) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_addr[b*8 +: 8] = pred_index_q[7:0];
      end else if (issue_read && want_index[9:8] == 2'(b))
        bank_enable[b] = 1'b1;
    end
  end

  // END OF WALK
  // The end is posted with the last record's test, or in the first cycle of DONE for a walk with no record.
  // The line is freed only when its list is empty and no other walk of it is queued. The loop rechecks the
  // free against the op it had in flight.
  logic       other_walk;
  logic       appended;
  logic       post_end;
  logic       end_free;
  logic       done;

  always_comb begin
    other_walk = loop_valid && loop_walk && loop_set == run_set && loop_way == run_way;
    for (int q = 0; q < WALK_DEPTH; q++)
      if (queue_valid[q] && 2'(q) != head_pointer && queue_set[q*7 +: 7] == run_set &&
          queue_way[q*4 +: 4] == run_way)
        other_walk = 1'b1;
    appended = run_appended || (loop_valid && loop_record_write && loop_set == run_set && loop_way == run_way);
    post_end = (evaluate && last) || (state_q == DONE && !end_posted_q);
    end_free = !other_walk && !pred_valid_q && !stay && !appended;
    done = state_q == DONE && !(buffer_valid_q && !buffer_write) && !(pred_dirty_q && !pred_write);
  end

  assign release_walk = done;
  assign head_change_valid = woken && !pred_valid_q;
  assign head_change_set = run_set;
  assign head_change_way = run_way;
  assign head_change_head = record.next;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      read_pending_q <= 1'b0;
      next_valid_q <= 1'b0;
      pred_valid_q <= 1'b0;
      pred_dirty_q <= 1'b0;
      buffer_valid_q <= 1'b0;
      end_posted_q <= 1'b0;
    end else begin
      read_pending_q <= issue_read;
      next_valid_q <= want_valid && !issue_read;

      case (state_q)
        IDLE:
          if (start_any) begin
            state_q <= start_empty ? DONE : RUN;
            end_posted_q <= 1'b0;
            pred_valid_q <= 1'b0;
            pred_dirty_q <= 1'b0;
          end
        RUN:
          if (evaluate && last) begin
            state_q <= DONE;
            end_posted_q <= 1'b1;
          end
        default: begin
          end_posted_q <= 1'b1;
          if (done)
            state_q <= IDLE;
        end
      endcase

      if (woken && pred_valid_q)
        pred_dirty_q <= 1'b1;
      if (stay) begin
        pred_valid_q <= 1'b1;
        pred_dirty_q <= 1'b0;
      end
      if (pred_write)
        pred_dirty_q <= 1'b0;

      if (buffer_write)
        buffer_valid_q <= 1'b0;
      if (stay && pred_dirty_q)
        buffer_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read)
      read_index_q <= want_index;
    next_index_q <= want_index;

    if (start_any)
      passed_q <= 8'd0;
    else if (evaluate)
      passed_q <= passed_now;

    if (woken && pred_valid_q)
      pred_record_q.next <= record.next;
    if (stay) begin
      pred_index_q <= read_index_q;
      pred_record_q <= record;
    end

    if (stay && pred_dirty_q) begin
      buffer_index_q <= pred_index_q;
      buffer_record_q <= pred_record_q;
    end
  end

  // TABLE UPDATE REGISTER
  logic       post;
  logic       post_head_valid;
  logic [9:0] post_head;

  always_comb begin
    post = head_change_valid || post_end;
    post_head_valid = head_change_valid || (post_end && end_free);
    post_head = head_change_valid ? record.next : run_final;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_valid_q <= 1'b0;
    else if (post)
      update_valid_q <= 1'b1;
    else if (update_accept)
      update_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (post) begin
      update_set_q <= run_set;
      update_way_q <= run_way;
      if (update_accept || !update_valid_q) begin
        update_head_valid_q <= post_head_valid;
        update_head_q <= post_head;
        update_free_q <= post_end && end_free;
        update_final_q <= post_end;
      end else begin
        update_head_valid_q <= update_head_valid_q || post_head_valid;
        if (post_head_valid)
          update_head_q <= post_head;
        update_free_q <= update_free_judged || (post_end && end_free);
        update_final_q <= update_final_q || post_end;
      end
    end else
      update_free_q <= update_free_judged;
  end

  assign update_valid = update_valid_q;
  assign update_set = update_set_q;
  assign update_way = update_way_q;
  assign update_head_valid = update_head_valid_q;
  assign update_head = update_head_q;
  assign update_free = update_free_q;
  assign update_final = update_final_q;

  // STARVATION GUARD
  // Registration writes own their bank. When they have kept the walker from its bank for two cycles in a
  // row, registrations are held at the ingress until the walker has had its access; stores still pass.
  logic starved;

  always_comb
    starved = (want_valid && read_allowed && registration_bank[want_index[9:8]]) ||
              (buffer_valid_q && registration_bank[buffer_index_q[9:8]]) ||
              (state_q == DONE && pred_dirty_q && !buffer_valid_q && registration_bank[pred_index_q[9:8]]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      starve_count_q <= 2'd0;
    else if (!starved)
      starve_count_q <= 2'd0;
    else if (!walker_hold)
      starve_count_q <= starve_count_q + 2'd1;
  end

  assign walker_hold = starve_count_q == 2'd2;

  // RETURNED RECORDS
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_free_valid_q <= 1'b0;
    else
      record_free_valid_q <= woken;
  end

  always_ff @(posedge clk)
    record_free_index_q <= read_index_q;

  assign record_free_valid = record_free_valid_q;
  assign record_free_index = record_free_index_q;

endmodule
