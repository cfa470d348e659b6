// Entry and record layouts and the sizes shared by the units of one slice.
package fwe_entry_pkg;

  // SIZES
  localparam int WAYS = 4;
  localparam int WALK_DEPTH = 4;
  localparam int REFUSAL_DEPTH = 4;
  localparam int POOL_DEPTH = 4;

  // A walker update that has missed this many write edges holds one ingress op.
  localparam int UPDATE_WAIT = 3;

  // WATCH ENTRY (60 of the 64 bits of a way word)
  typedef struct packed {
    logic [7:0]  seq;       // [59:52]
    logic [9:0]  reserved;  // [51:42]
    logic [9:0]  head;      // [41:32]
    logic [30:0] tag;       // [31:1]
    logic        valid;     // [0]
  } watch_entry_t;

  localparam int ENTRY_BITS = $bits(watch_entry_t);

  // WAITER RECORD (96 of the 128 bits of a bank word)
  typedef struct packed {
    logic [9:0]  next;      // [95:86]
    logic [15:0] waiter;    // [85:70]
    logic [63:0] value;     // [69:6]
    logic [2:0]  offset;    // [5:3]
    logic [1:0]  cond;      // [2:1]
    logic        valid;     // [0]
  } waiter_record_t;

  localparam int RECORD_BITS = $bits(waiter_record_t);

  // PARTIAL ENTRY WRITES
  // A full write replaces the entry. A walker update writes the head when it has one and clears valid when it
  // frees the line.
  function automatic watch_entry_t apply_write(input watch_entry_t entry, input watch_entry_t data, input logic full,
                                               input logic head_valid, input logic line_free);
    watch_entry_t result;
    result = full ? data : entry;
    if (!full && head_valid) result.head = data.head;
    if (!full && line_free) result.valid = 1'b0;
    return result;
  endfunction

  function automatic logic [63:0] write_mask(input logic full, input logic head_valid, input logic line_free);
    watch_entry_t mask;
    mask = '0;
    if (full) mask = '1;
    if (head_valid) mask.head = '1;
    if (line_free) mask.valid = 1'b1;
    return {4'b0000, mask};
  endfunction

endpackage
