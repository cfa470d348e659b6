// Match loop around the watch table, restructured for timing.
module fwe_match
  import fwe_pkg::*;
  import fwe_entry_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // INGRESS HEAD
  input  logic         head_valid,
  input  logic [1:0]   head_kind,
  input  logic [6:0]   head_set,
  input  logic [30:0]  head_tag,
  input  logic [2:0]   head_offset,
  input  logic [63:0]  head_data,
  input  logic [1:0]   head_cond,
  input  logic [15:0]  head_waiter,
  output logic         issue,
  output logic         init_done,

  // WATCH TABLE
  output logic         watch_read_enable,
  output logic [6:0]   watch_read_addr,
  input  logic [255:0] watch_read_data,
  output logic [3:0]   watch_write_enable,
  output logic [27:0]  watch_write_addr,
  output logic [255:0] watch_write_data,
  output logic [255:0] watch_write_mask,

  // FREE RECORDS
  input  logic [2:0]   pool_count,
  input  logic [1:0]   pool_push,
  input  logic [9:0]   pool_first,
  input  logic [9:0]   pool_second,
  input  logic [10:0]  free_count,
  input  logic         record_free_valid,
  output logic [1:0]   pool_take,
  output logic         line_free_valid,
  output logic [9:0]   line_free_index,

  // WALKER UPDATE
  input  logic         update_valid,
  input  logic [6:0]   update_set,
  input  logic [3:0]   update_way,
  input  logic         update_head_valid,
  input  logic [9:0]   update_head,
  input  logic         update_free,
  input  logic         update_final,
  output logic         update_accept,
  output logic         update_free_judged,

  // WALK QUEUE AND WAKE STATE
  input  logic [3:0]   queue_valid,
  input  logic [3:0]   queue_started,
  input  logic [27:0]  queue_set,
  input  logic [15:0]  queue_way,
  input  logic [2:0]   queue_count,
  input  logic         walk_start_next,
  input  logic         walker_hold,
  input  logic [2:0]   refusal_count,

  // LOOP REGISTER
  output logic         loop_valid,
  output logic [6:0]   loop_set,
  output logic [3:0]   loop_way,
  output logic         loop_record_write,
  output logic [9:0]   loop_record_index,
  output logic [95:0]  loop_record,
  output logic         loop_walk,
  output logic         loop_walk_prev,
  output logic [3:0]   loop_walk_target,
  output logic [2:0]   loop_walk_offset,
  output logic [63:0]  loop_walk_data,
  output logic [7:0]   loop_walk_seq,
  output logic [9:0]   loop_walk_head,
  output logic [9:0]   loop_walk_final,
  output logic         loop_refuse,
  output logic [1:0]   loop_refuse_reason,
  output logic [15:0]  loop_refuse_waiter
);

  // OP IN THE LOOP
  logic         op_valid_q;
  logic [1:0]   op_kind_q;
  logic [6:0]   op_set_q;
  logic [30:0]  op_tag_q;
  logic [2:0]   op_offset_q;
  logic [63:0]  op_data_q;
  logic [1:0]   op_cond_q;
  logic [15:0]  op_waiter_q;

  // LOOP REGISTER
  logic         lp_valid_q;
  logic [6:0]   lp_set_q;
  logic [3:0]   lp_way_q;
  logic         lp_write_q;
  watch_entry_t lp_entry_q;
  logic         lp_record_write_q;
  logic [9:0]   lp_record_index_q;
  logic [9:0]   lp_record_next_q;
  logic [63:0]  lp_data_q;
  logic [2:0]   lp_offset_q;
  logic [1:0]   lp_cond_q;
  logic [15:0]  lp_waiter_q;
  logic         lp_walk_q;
  logic         lp_walk_prev_q;
  logic [3:0]   lp_walk_target_q;
  logic         lp_walk_keep_q;
  logic         lp_refuse_q;
  logic [1:0]   lp_refuse_reason_q;

  // WRITTEN AT THE LAST EDGE
  logic [3:0]   wt_valid_q;
  logic [6:0]   wt_set_q [WAYS];
  watch_entry_t wt_entry_q [WAYS];
  logic [3:0]   wt_full_q;
  logic [3:0]   wt_head_valid_q;
  logic [3:0]   wt_free_q;

  // WALKER UPDATE WAITING FOR ITS WRITE PORT
  logic         uw_valid_q;
  logic [6:0]   uw_set_q;
  logic [3:0]   uw_way_q;
  logic         uw_head_valid_q;
  logic [9:0]   uw_head_q;
  logic         uw_free_q;
  logic [1:0]   uw_age_q;
  logic         uw_held_q;

  // RAM CLEAR, RESERVATIONS, LINE FREE
  logic [6:0]   init_count_q;
  logic         init_done_q;
  logic [2:0]   reserve_count_q;
  logic         line_free_valid_q;
  logic [9:0]   line_free_index_q;

  // WALKER UPDATE AS SEEN BY THE LOOP
  // The walker decides a free without the op that was in the loop when it posted. The loop drops the free when
  // that op queued a walk of the line or appended to its list, and the walker keeps the judgement while the
  // update waits, because the op leaves the loop register after one cycle.
  logic         update_s4_slot;
  logic         update_free_eff;
  watch_entry_t uw_data;

  always_comb begin
    update_s4_slot = lp_write_q && lp_set_q == update_set && lp_way_q == update_way;
    update_free_eff = update_free && !(update_s4_slot && (lp_walk_q || lp_record_write_q));
    uw_data = '0;
    uw_data.head = uw_head_q;
  end

  // FORWARDED FIELDS
  // Every writer but the RAM is a register, so which writer owns each field of each way, and the forwarded
  // fields with their tag compares, are settled while the RAM is still reading. Priority from high to low:
  // pending walker update, walker update write stage, loop register, last write, RAM.
  logic [3:0]   from_update;
  logic [3:0]   from_uw;
  logic [3:0]   from_lp;
  logic [3:0]   from_wt;
  logic [3:0]   full_fwd;
  logic [3:0]   head_fwd;
  logic [3:0]   valid_fwd;
  logic [3:0]   valid_clear;
  watch_entry_t fwd [WAYS];
  logic [3:0]   fwd_tag_equal;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      from_update[w] = update_valid && update_way[w] && update_set == op_set_q;
      from_uw[w] = uw_valid_q && uw_way_q[w] && uw_set_q == op_set_q;
      from_lp[w] = lp_write_q && lp_way_q[w] && lp_set_q == op_set_q;
      from_wt[w] = wt_valid_q[w] && wt_set_q[w] == op_set_q;

      full_fwd[w] = from_lp[w] || (from_wt[w] && wt_full_q[w]);
      fwd[w] = from_lp[w] ? lp_entry_q : wt_entry_q[w];
      fwd_tag_equal[w] = fwd[w].tag == op_tag_q;

      head_fwd[w] = (from_update[w] && update_head_valid) || (from_uw[w] && uw_head_valid_q) || full_fwd[w] ||
                    (from_wt[w] && wt_head_valid_q[w]);
      if (from_update[w] && update_head_valid)
        fwd[w].head = update_head;
      else if (from_uw[w] && uw_head_valid_q)
        fwd[w].head = uw_head_q;

      valid_clear[w] = (from_uw[w] && uw_free_q) || (!from_lp[w] && from_wt[w] && !wt_full_q[w] && wt_free_q[w]);
      valid_fwd[w] = valid_clear[w] || full_fwd[w];
      if (valid_clear[w])
        fwd[w].valid = 1'b0;
    end
  end

  // WAY HIT
  // The RAM's tag is compared at once, beside the forwarded compare, and the way's owner picks the result.
  watch_entry_t ram_entry [WAYS];
  watch_entry_t way_entry [WAYS];
  logic [3:0]   ram_tag_equal;
  logic [3:0]   valid_now;
  logic [3:0]   hit;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      ram_entry[w] = watch_entry_t'(watch_read_data[w*64 +: ENTRY_BITS]);
      ram_tag_equal[w] = ram_entry[w].tag == op_tag_q;
      valid_now[w] = valid_fwd[w] ? fwd[w].valid : ram_entry[w].valid;
      hit[w] = valid_now[w] && (full_fwd[w] ? fwd_tag_equal[w] : ram_tag_equal[w]);

      way_entry[w] = full_fwd[w] ? fwd[w] : ram_entry[w];
      way_entry[w].head = head_fwd[w] ? fwd[w].head : ram_entry[w].head;
      way_entry[w].valid = valid_now[w];
    end
  end

  // LINE UPDATE
  // Each way's update is formed in parallel and the line is picked one-hot at the end.
  logic         is_store;
  logic         is_wait;
  logic         hit_any;
  logic [3:0]   hit_first;
  logic         free_any;
  logic [3:0]   free_first;
  logic [3:0]   line_way;
  logic [3:0]   list_full;
  logic [7:0]   seq_next [WAYS];
  watch_entry_t line;
  watch_entry_t new_entry;
  logic         write;
  logic         walk;
  logic         free_now;
  logic         record_write;
  logic [9:0]   record_index;
  logic [9:0]   record_next;
  logic         refuse;
  logic [1:0]   refuse_reason;
  logic [1:0]   take;

  always_comb begin
    is_store = op_valid_q && op_kind_q == OP_STORE;
    is_wait = op_valid_q && op_kind_q == OP_WAIT;

    hit_any = |hit;
    free_any = !(&valid_now);
    for (int w = 0; w < WAYS; w++) begin
      hit_first[w] = hit[w];
      free_first[w] = !valid_now[w];
      for (int v = 0; v < w; v++) begin
        if (hit[v])
          hit_first[w] = 1'b0;
        if (!valid_now[v])
          free_first[w] = 1'b0;
      end
      list_full[w] = way_entry[w].head != way_entry[w].reserved;
      seq_next[w] = way_entry[w].seq + 8'd1;
    end
    if (hit_any)
      line_way = hit_first;
    else if (free_any)
      line_way = free_first;
    else
      line_way = 4'b0001;

    line = '0;
    for (int w = 0; w < WAYS; w++)
      if (line_way[w])
        line = line | way_entry[w];

    new_entry = line;
    write = 1'b0;
    walk = 1'b0;
    free_now = 1'b0;
    record_write = 1'b0;
    record_index = line.reserved;
    record_next = pool_first;
    refuse = 1'b0;
    refuse_reason = REASON_REFUSED_RECORDS;
    take = 2'd0;

    if (is_store && hit_any) begin
      write = 1'b1;
      new_entry.seq = 8'd0;
      for (int w = 0; w < WAYS; w++)
        if (hit_first[w]) begin
          new_entry.seq = new_entry.seq | seq_next[w];
          walk = walk | list_full[w];
        end
      if (update_valid && update_set == op_set_q && update_way == hit_first && update_free_eff && !walk) begin
        free_now = 1'b1;
        new_entry.valid = 1'b0;
      end
    end

    if (is_wait && hit_any) begin
      if (free_count == 11'd0)
        refuse = 1'b1;
      else begin
        write = 1'b1;
        record_write = 1'b1;
        new_entry.reserved = pool_first;
        take = 2'd1;
      end
    end

    if (is_wait && !hit_any) begin
      if (!free_any) begin
        refuse = 1'b1;
        refuse_reason = REASON_REFUSED_FULL;
      end else if (free_count < 11'd2)
        refuse = 1'b1;
      else begin
        write = 1'b1;
        record_write = 1'b1;
        record_index = pool_first;
        record_next = pool_second;
        new_entry = '0;
        new_entry.valid = 1'b1;
        new_entry.tag = op_tag_q;
        new_entry.head = pool_first;
        new_entry.reserved = pool_second;
        take = 2'd2;
      end
    end
  end

  // WALK MERGE TARGET
  logic         walk_prev;
  logic [3:0]   walk_target;
  logic         walk_keep;

  always_comb begin
    walk_prev = lp_walk_q && lp_set_q == op_set_q && lp_way_q == line_way;
    for (int q = 0; q < WALK_DEPTH; q++)
      walk_target[q] = queue_valid[q] && !queue_started[q] && queue_set[q*7 +: 7] == op_set_q &&
                       queue_way[q*4 +: 4] == line_way;
    if (!walk || walk_prev)
      walk_target = 4'd0;
    walk_keep = walk && (!(walk_prev || |walk_target) || walk_start_next);
  end

  // WRITE PORTS AND WALKER UPDATES
  logic         skip;
  logic         lp_write_now;
  logic         uw_write;
  logic         uw_consumed;
  logic         update_merge;
  logic         update_apply;
  logic         uw_same;
  logic         hold;

  always_comb begin
    skip = lp_write_q && lp_entry_q.valid && op_valid_q && op_kind_q == OP_STORE && op_set_q == lp_set_q &&
           op_tag_q == lp_entry_q.tag;
    lp_write_now = lp_write_q && !skip;
    uw_write = uw_valid_q && !(lp_write_now && (lp_way_q & uw_way_q) != 4'd0);
    uw_consumed = uw_valid_q && write && uw_set_q == op_set_q && uw_way_q == line_way;
    update_merge = update_valid && write && update_set == op_set_q && update_way == line_way;
    uw_same = uw_valid_q && uw_set_q == update_set && uw_way_q == update_way;
    update_accept = update_valid && (update_merge || (update_final && (!uw_valid_q || uw_write || uw_consumed || uw_same)));
    update_apply = update_accept && !update_merge;
    hold = uw_valid_q && uw_age_q == 2'(UPDATE_WAIT) && !uw_held_q;

    for (int w = 0; w < WAYS; w++) begin
      watch_write_enable[w] = 1'b0;
      watch_write_addr[w*7 +: 7] = lp_set_q;
      watch_write_data[w*64 +: 64] = {4'b0000, lp_entry_q};
      watch_write_mask[w*64 +: 64] = write_mask(1'b1, 1'b0, 1'b0);
      if (!init_done_q) begin
        watch_write_enable[w] = 1'b1;
        watch_write_addr[w*7 +: 7] = init_count_q;
        watch_write_data[w*64 +: 64] = 64'd0;
      end else if (lp_write_now && lp_way_q[w])
        watch_write_enable[w] = 1'b1;
      else if (uw_write && uw_way_q[w]) begin
        watch_write_enable[w] = 1'b1;
        watch_write_addr[w*7 +: 7] = uw_set_q;
        watch_write_data[w*64 +: 64] = {4'b0000, uw_data};
        watch_write_mask[w*64 +: 64] = write_mask(1'b0, uw_head_valid_q, uw_free_q);
      end
    end
  end

  // ISSUE
  logic         s3_wait;
  logic         s3_store;
  logic [2:0]   pool_ready;
  logic         store_room;
  logic         refusal_room;
  logic         pool_room;
  logic         kind_room;

  always_comb begin
    s3_wait = op_valid_q && op_kind_q == OP_WAIT;
    s3_store = op_valid_q && op_kind_q == OP_STORE;
    pool_ready = pool_count + 3'(pool_push);
    store_room = 4'(queue_count) + 4'(reserve_count_q) < 4'(WALK_DEPTH);
    refusal_room = 4'(refusal_count) + 4'(lp_refuse_q) + 4'(s3_wait) < 4'(REFUSAL_DEPTH);
    // A record returned at this edge is in the count at the registration's match but reaches the prefetch
    // only cycles later, so the prefetch holds every free record only while no record is returned.
    if (s3_wait)
      pool_room = pool_ready >= 3'd4;
    else
      pool_room = pool_ready >= 3'd2 ||
                  (11'(pool_ready) >= free_count && !record_free_valid && !line_free_valid_q);
    case (head_kind)
      OP_STORE: kind_room = store_room;
      OP_WAIT: kind_room = refusal_room && pool_room && !walker_hold;
      default: kind_room = 1'b1;
    endcase
    issue = head_valid && init_done_q && !hold && kind_room;
  end

  assign watch_read_enable = issue;
  assign watch_read_addr = head_set;
  assign init_done = init_done_q;
  assign pool_take = take;

  // OP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      op_valid_q <= 1'b0;
    else
      op_valid_q <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_kind_q <= head_kind;
      op_set_q <= head_set;
      op_tag_q <= head_tag;
      op_offset_q <= head_offset;
      op_data_q <= head_data;
      op_cond_q <= head_cond;
      op_waiter_q <= head_waiter;
    end
  end

  // LOOP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lp_valid_q <= 1'b0;
      lp_write_q <= 1'b0;
      lp_record_write_q <= 1'b0;
      lp_walk_q <= 1'b0;
      lp_walk_keep_q <= 1'b0;
      lp_refuse_q <= 1'b0;
    end else begin
      lp_valid_q <= op_valid_q;
      lp_write_q <= write;
      lp_record_write_q <= record_write;
      lp_walk_q <= walk;
      lp_walk_keep_q <= walk_keep;
      lp_refuse_q <= refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid_q) begin
      lp_set_q <= op_set_q;
      lp_way_q <= line_way;
      lp_entry_q <= new_entry;
      lp_record_index_q <= record_index;
      lp_record_next_q <= record_next;
      lp_data_q <= op_data_q;
      lp_offset_q <= op_offset_q;
      lp_cond_q <= op_cond_q;
      lp_waiter_q <= op_waiter_q;
      lp_walk_prev_q <= walk_prev;
      lp_walk_target_q <= walk_target;
      lp_refuse_reason_q <= refuse_reason;
    end
  end

  // LAST WRITES
  always_ff @(posedge clk) begin
    if (!rst_n)
      wt_valid_q <= 4'd0;
    else
      for (int w = 0; w < WAYS; w++)
        wt_valid_q[w] <= init_done_q && ((lp_write_now && lp_way_q[w]) || (uw_write && uw_way_q[w]));
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (lp_write_now && lp_way_q[w]) begin
        wt_set_q[w] <= lp_set_q;
        wt_entry_q[w] <= lp_entry_q;
        wt_full_q[w] <= 1'b1;
        wt_head_valid_q[w] <= 1'b0;
        wt_free_q[w] <= 1'b0;
      end else if (uw_write && uw_way_q[w]) begin
        wt_set_q[w] <= uw_set_q;
        wt_entry_q[w] <= uw_data;
        wt_full_q[w] <= 1'b0;
        wt_head_valid_q[w] <= uw_head_valid_q;
        wt_free_q[w] <= uw_free_q;
      end
    end
  end

  // WALKER UPDATE WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uw_valid_q <= 1'b0;
      uw_age_q <= 2'd0;
      uw_held_q <= 1'b0;
    end else if (update_apply && uw_valid_q && !uw_write && uw_same) begin
      uw_head_valid_q <= uw_head_valid_q || update_head_valid;
      if (update_head_valid)
        uw_head_q <= update_head;
      uw_free_q <= uw_free_q || update_free_eff;
      if (uw_age_q != 2'(UPDATE_WAIT))
        uw_age_q <= uw_age_q + 2'd1;
      uw_held_q <= uw_held_q || hold;
    end else if (update_apply) begin
      uw_valid_q <= 1'b1;
      uw_set_q <= update_set;
      uw_way_q <= update_way;
      uw_head_valid_q <= update_head_valid;
      uw_head_q <= update_head;
      uw_free_q <= update_free_eff;
      uw_age_q <= 2'd0;
      uw_held_q <= 1'b0;
    end else if (uw_write || uw_consumed)
      uw_valid_q <= 1'b0;
    else if (uw_valid_q) begin
      if (uw_age_q != 2'(UPDATE_WAIT))
        uw_age_q <= uw_age_q + 2'd1;
      uw_held_q <= uw_held_q || hold;
    end
  end

  // RAM CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count_q <= 7'd0;
      init_done_q <= 1'b0;
    end else if (!init_done_q) begin
      init_count_q <= init_count_q + 7'd1;
      init_done_q <= init_count_q == 7'd127;
    end
  end

  // WALK QUEUE RESERVATIONS
  always_ff @(posedge clk) begin
    if (!rst_n)
      reserve_count_q <= 3'd0;
    else
      reserve_count_q <= reserve_count_q + 3'(issue && head_kind == OP_STORE) - 3'(s3_store && !walk_keep) -
                         3'(lp_walk_keep_q);
  end

  // LINE FREE
  always_ff @(posedge clk) begin
    if (!rst_n)
      line_free_valid_q <= 1'b0;
    else
      line_free_valid_q <= free_now || (update_apply && update_free_eff);
  end

  always_ff @(posedge clk) begin
    if (free_now)
      line_free_index_q <= line.reserved;
    else if (update_apply && update_free_eff)
      line_free_index_q <= update_head;
  end

  // OUTPUTS
  assign update_free_judged = update_free_eff;
  assign line_free_valid = line_free_valid_q;
  assign line_free_index = line_free_index_q;
  assign loop_valid = lp_valid_q;
  assign loop_set = lp_set_q;
  assign loop_way = lp_way_q;
  assign loop_record_write = lp_record_write_q;
  assign loop_record_index = lp_record_index_q;
  assign loop_record = {lp_record_next_q, lp_waiter_q, lp_data_q, lp_offset_q, lp_cond_q, 1'b1};
  assign loop_walk = lp_walk_q;
  assign loop_walk_prev = lp_walk_prev_q;
  assign loop_walk_target = lp_walk_target_q;
  assign loop_walk_offset = lp_offset_q;
  assign loop_walk_data = lp_data_q;
  assign loop_walk_seq = lp_entry_q.seq;
  assign loop_walk_head = lp_entry_q.head;
  assign loop_walk_final = lp_entry_q.reserved;
  assign loop_refuse = lp_refuse_q;
  assign loop_refuse_reason = lp_refuse_reason_q;
  assign loop_refuse_waiter = lp_waiter_q;

endmodule
