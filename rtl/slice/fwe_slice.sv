// One slice of the flag-wait engine: watch table, waiter store, match loop and walker.
module fwe_slice
  import fwe_entry_pkg::*;
#(
  parameter int INGRESS_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // OPS
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [6:0]  op_set,
  input  logic [30:0] op_tag,
  input  logic [2:0]  op_offset,
  input  logic [63:0] op_data,
  input  logic [7:0]  op_mask,
  input  logic [1:0]  op_cond,
  input  logic [15:0] op_waiter,
  output logic        op_credit,

  // WAKES
  output logic        wk_valid,
  output logic [15:0] wk_waiter,
  output logic [1:0]  wk_reason,
  output logic [7:0]  wk_seq,
  input  logic        wk_credit,

  // STATUS
  output logic [7:0]  st_flags,
  input  logic [7:0]  st_clear,

  // SCAN
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // LOCAL RESET
  // The synchronous reset is registered once here, so that its tree starts inside the slice.
  logic reset_n_q;

  always_ff @(posedge clk)
    reset_n_q <= rst_n;

  // INGRESS
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [6:0]  head_set;
  logic [30:0] head_tag;
  logic [2:0]  head_offset;
  logic [63:0] head_data;
  logic [1:0]  head_cond;
  logic [15:0] head_waiter;
  logic        issue;
  logic        init_done;

  fwe_ingress #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_ingress (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .port_rst_n  (rst_n),
    .scan_en     (scan_en),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_set      (op_set),
    .op_tag      (op_tag),
    .op_offset   (op_offset),
    .op_data     (op_data),
    .op_cond     (op_cond),
    .op_waiter   (op_waiter),
    .op_credit   (op_credit),
    .head_valid  (head_valid),
    .head_kind   (head_kind),
    .head_set    (head_set),
    .head_tag    (head_tag),
    .head_offset (head_offset),
    .head_data   (head_data),
    .head_cond   (head_cond),
    .head_waiter (head_waiter),
    .issue       (issue),
    .init_done   (init_done)
  );

  // WATCH TABLE
  logic         watch_read_enable;
  logic [6:0]   watch_read_addr;
  logic [255:0] watch_read_data;
  logic [3:0]   watch_write_enable;
  logic [27:0]  watch_write_addr;
  logic [255:0] watch_write_data;
  logic [255:0] watch_write_mask;

  fwe_sram_rf128x64 u_watch_way0 (
    .clk          (clk),
    .read_enable  (watch_read_enable),
    .read_addr    (watch_read_addr),
    .read_data    (watch_read_data[63:0]),
    .write_enable (watch_write_enable[0]),
    .write_addr   (watch_write_addr[6:0]),
    .write_data   (watch_write_data[63:0]),
    .write_mask   (watch_write_mask[63:0])
  );

  fwe_sram_rf128x64 u_watch_way1 (
    .clk          (clk),
    .read_enable  (watch_read_enable),
    .read_addr    (watch_read_addr),
    .read_data    (watch_read_data[127:64]),
    .write_enable (watch_write_enable[1]),
    .write_addr   (watch_write_addr[13:7]),
    .write_data   (watch_write_data[127:64]),
    .write_mask   (watch_write_mask[127:64])
  );

  fwe_sram_rf128x64 u_watch_way2 (
    .clk          (clk),
    .read_enable  (watch_read_enable),
    .read_addr    (watch_read_addr),
    .read_data    (watch_read_data[191:128]),
    .write_enable (watch_write_enable[2]),
    .write_addr   (watch_write_addr[20:14]),
    .write_data   (watch_write_data[191:128]),
    .write_mask   (watch_write_mask[191:128])
  );

  fwe_sram_rf128x64 u_watch_way3 (
    .clk          (clk),
    .read_enable  (watch_read_enable),
    .read_addr    (watch_read_addr),
    .read_data    (watch_read_data[255:192]),
    .write_enable (watch_write_enable[3]),
    .write_addr   (watch_write_addr[27:21]),
    .write_data   (watch_write_data[255:192]),
    .write_mask   (watch_write_mask[255:192])
  );

  // MATCH LOOP
  logic [2:0]  pool_count;
  logic [1:0]  pool_push;
  logic [9:0]  pool_first;
  logic [9:0]  pool_second;
  logic [10:0] free_count;
  logic        record_free_valid;
  logic [9:0]  record_free_index;
  logic [1:0]  pool_take;
  logic        line_free_valid;
  logic [9:0]  line_free_index;
  logic        update_valid;
  logic [6:0]  update_set;
  logic [3:0]  update_way;
  logic        update_head_valid;
  logic [9:0]  update_head;
  logic        update_free;
  logic        update_final;
  logic        update_accept;
  logic        update_free_judged;
  logic [3:0]  queue_valid;
  logic [3:0]  queue_started;
  logic [27:0] queue_set;
  logic [15:0] queue_way;
  logic [2:0]  queue_count;
  logic        walk_start_next;
  logic        walker_hold;
  logic [2:0]  refusal_count;
  logic        loop_valid;
  logic [6:0]  loop_set;
  logic [3:0]  loop_way;
  logic        loop_record_write;
  logic [9:0]  loop_record_index;
  logic [95:0] loop_record;
  logic        loop_walk;
  logic        loop_walk_prev;
  logic [3:0]  loop_walk_target;
  logic [2:0]  loop_walk_offset;
  logic [63:0] loop_walk_data;
  logic [7:0]  loop_walk_seq;
  logic [9:0]  loop_walk_head;
  logic [9:0]  loop_walk_final;
  logic        loop_refuse;
  logic [1:0]  loop_refuse_reason;
  logic [15:0] loop_refuse_waiter;

  fwe_match u_match (
    .clk                (clk),
    .rst_n              (reset_n_q),
    .head_valid         (head_valid),
    .head_kind          (head_kind),
    .head_set           (head_set),
    .head_tag           (head_tag),
    .head_offset        (head_offset),
    .head_data          (head_data),
    .head_cond          (head_cond),
    .head_waiter        (head_waiter),
    .issue              (issue),
    .init_done          (init_done),
    .watch_read_enable  (watch_read_enable),
    .watch_read_addr    (watch_read_addr),
    .watch_read_data    (watch_read_data),
    .watch_write_enable (watch_write_enable),
    .watch_write_addr   (watch_write_addr),
    .watch_write_data   (watch_write_data),
    .watch_write_mask   (watch_write_mask),
    .pool_count         (pool_count),
    .pool_push          (pool_push),
    .pool_first         (pool_first),
    .pool_second        (pool_second),
    .free_count         (free_count),
    .record_free_valid  (record_free_valid),
    .pool_take          (pool_take),
    .line_free_valid    (line_free_valid),
    .line_free_index    (line_free_index),
    .update_valid       (update_valid),
    .update_set         (update_set),
    .update_way         (update_way),
    .update_head_valid  (update_head_valid),
    .update_head        (update_head),
    .update_free        (update_free),
    .update_final       (update_final),
    .update_accept      (update_accept),
    .update_free_judged (update_free_judged),
    .queue_valid        (queue_valid),
    .queue_started      (queue_started),
    .queue_set          (queue_set),
    .queue_way          (queue_way),
    .queue_count        (queue_count),
    .walk_start_next    (walk_start_next),
    .walker_hold        (walker_hold),
    .refusal_count      (refusal_count),
    .loop_valid         (loop_valid),
    .loop_set           (loop_set),
    .loop_way           (loop_way),
    .loop_record_write  (loop_record_write),
    .loop_record_index  (loop_record_index),
    .loop_record        (loop_record),
    .loop_walk          (loop_walk),
    .loop_walk_prev     (loop_walk_prev),
    .loop_walk_target   (loop_walk_target),
    .loop_walk_offset   (loop_walk_offset),
    .loop_walk_data     (loop_walk_data),
    .loop_walk_seq      (loop_walk_seq),
    .loop_walk_head     (loop_walk_head),
    .loop_walk_final    (loop_walk_final),
    .loop_refuse        (loop_refuse),
    .loop_refuse_reason (loop_refuse_reason),
    .loop_refuse_waiter (loop_refuse_waiter)
  );

  // FREE RECORDS
  fwe_free_map u_free_map (
    .clk               (clk),
    .rst_n             (reset_n_q),
    .scan_en           (scan_en),
    .pool_count        (pool_count),
    .pool_push         (pool_push),
    .pool_first        (pool_first),
    .pool_second       (pool_second),
    .free_count        (free_count),
    .pool_take         (pool_take),
    .record_free_valid (record_free_valid),
    .record_free_index (record_free_index),
    .line_free_valid   (line_free_valid),
    .line_free_index   (line_free_index)
  );

  // WALK QUEUE
  logic         start;
  logic         bypass_start;
  logic         release_walk;
  logic         head_change_valid;
  logic [6:0]   head_change_set;
  logic [3:0]   head_change_way;
  logic [9:0]   head_change_head;
  logic [1:0]   head_pointer;
  logic         alloc_now;
  logic         merge_into_head;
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

  fwe_walk_queue u_walk_queue (
    .clk               (clk),
    .rst_n             (reset_n_q),
    .scan_en           (scan_en),
    .loop_valid        (loop_valid),
    .loop_set          (loop_set),
    .loop_way          (loop_way),
    .loop_record_write (loop_record_write),
    .loop_walk         (loop_walk),
    .loop_walk_prev    (loop_walk_prev),
    .loop_walk_target  (loop_walk_target),
    .loop_walk_offset  (loop_walk_offset),
    .loop_walk_data    (loop_walk_data),
    .loop_walk_seq     (loop_walk_seq),
    .loop_walk_head    (loop_walk_head),
    .loop_walk_final   (loop_walk_final),
    .start             (start),
    .bypass_start      (bypass_start),
    .release_walk      (release_walk),
    .head_change_valid (head_change_valid),
    .head_change_set   (head_change_set),
    .head_change_way   (head_change_way),
    .head_change_head  (head_change_head),
    .update_valid      (update_valid),
    .update_set        (update_set),
    .update_way        (update_way),
    .update_head_valid (update_head_valid),
    .update_head       (update_head),
    .queue_valid       (queue_valid),
    .queue_started     (queue_started),
    .queue_set         (queue_set),
    .queue_way         (queue_way),
    .queue_count       (queue_count),
    .head_pointer      (head_pointer),
    .alloc_now         (alloc_now),
    .merge_into_head   (merge_into_head),
    .run_valid         (run_valid),
    .run_started       (run_started),
    .run_set           (run_set),
    .run_way           (run_way),
    .run_head          (run_head),
    .run_final         (run_final),
    .run_appended      (run_appended),
    .run_word_valid    (run_word_valid),
    .run_word_data     (run_word_data),
    .run_word_seq      (run_word_seq),
    .run_word_boundary (run_word_boundary)
  );

  // WAITER STORE
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [31:0]  bank_addr;
  logic [511:0] bank_write_data;
  logic [511:0] bank_read_data;

  fwe_sram_256x128 u_waiter_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[7:0]),
    .write_data (bank_write_data[127:0]),
    .read_data  (bank_read_data[127:0])
  );

  fwe_sram_256x128 u_waiter_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[15:8]),
    .write_data (bank_write_data[255:128]),
    .read_data  (bank_read_data[255:128])
  );

  fwe_sram_256x128 u_waiter_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .addr       (bank_addr[23:16]),
    .write_data (bank_write_data[383:256]),
    .read_data  (bank_read_data[383:256])
  );

  fwe_sram_256x128 u_waiter_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .addr       (bank_addr[31:24]),
    .write_data (bank_write_data[511:384]),
    .read_data  (bank_read_data[511:384])
  );

  // WALKER
  logic        grant_request;
  logic        grant;
  logic        wake_valid;
  logic [15:0] wake_waiter;
  logic [7:0]  wake_seq;

  fwe_walker u_walker (
    .clk                (clk),
    .rst_n              (reset_n_q),
    .queue_valid        (queue_valid),
    .queue_set          (queue_set),
    .queue_way          (queue_way),
    .queue_count        (queue_count),
    .head_pointer       (head_pointer),
    .alloc_now          (alloc_now),
    .merge_into_head    (merge_into_head),
    .run_valid          (run_valid),
    .run_started        (run_started),
    .run_set            (run_set),
    .run_way            (run_way),
    .run_head           (run_head),
    .run_final          (run_final),
    .run_appended       (run_appended),
    .run_word_valid     (run_word_valid),
    .run_word_data      (run_word_data),
    .run_word_seq       (run_word_seq),
    .run_word_boundary  (run_word_boundary),
    .start              (start),
    .bypass_start       (bypass_start),
    .release_walk       (release_walk),
    .walk_start_next    (walk_start_next),
    .walker_hold        (walker_hold),
    .head_change_valid  (head_change_valid),
    .head_change_set    (head_change_set),
    .head_change_way    (head_change_way),
    .head_change_head   (head_change_head),
    .loop_valid         (loop_valid),
    .loop_set           (loop_set),
    .loop_way           (loop_way),
    .loop_record_write  (loop_record_write),
    .loop_record_index  (loop_record_index),
    .loop_record        (loop_record),
    .loop_walk          (loop_walk),
    .loop_walk_head     (loop_walk_head),
    .loop_walk_final    (loop_walk_final),
    .update_valid       (update_valid),
    .update_set         (update_set),
    .update_way         (update_way),
    .update_head_valid  (update_head_valid),
    .update_head        (update_head),
    .update_free        (update_free),
    .update_final       (update_final),
    .update_accept      (update_accept),
    .update_free_judged (update_free_judged),
    .grant_request      (grant_request),
    .grant              (grant),
    .wake_valid         (wake_valid),
    .wake_waiter        (wake_waiter),
    .wake_seq           (wake_seq),
    .record_free_valid  (record_free_valid),
    .record_free_index  (record_free_index),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_addr          (bank_addr),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data)
  );

  // WAKE OUTPUT
  fwe_wake_output u_wake_output (
    .clk                (clk),
    .rst_n              (reset_n_q),
    .port_rst_n         (rst_n),
    .wk_valid           (wk_valid),
    .wk_waiter          (wk_waiter),
    .wk_reason          (wk_reason),
    .wk_seq             (wk_seq),
    .wk_credit          (wk_credit),
    .st_flags           (st_flags),
    .st_clear           (st_clear),
    .loop_valid         (loop_valid),
    .loop_refuse        (loop_refuse),
    .loop_refuse_reason (loop_refuse_reason),
    .loop_refuse_waiter (loop_refuse_waiter),
    .refusal_count      (refusal_count),
    .grant_request      (grant_request),
    .grant              (grant),
    .wake_valid         (wake_valid),
    .wake_waiter        (wake_waiter),
    .wake_seq           (wake_seq)
  );

  // SCAN
  // Chains are stitched in layout; the byte mask is carried for revision B and unused here.
  assign scan_out = 4'd0;

endmodule
