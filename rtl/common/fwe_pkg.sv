// Shared encodings and hash functions of the flag-wait engine.
package fwe_pkg;

  // OP KINDS
  localparam logic [1:0] OP_STORE = 2'd0;
  localparam logic [1:0] OP_WAIT = 2'd1;

  // STORE-NOTIFY OPCODES
  localparam logic [1:0] OPCODE_STORE = 2'd0;
  localparam logic [1:0] OPCODE_ARRIVE = 2'd1;

  // WAIT CONDITIONS
  localparam logic [1:0] COND_EQ = 2'd0;
  localparam logic [1:0] COND_NE = 2'd1;
  localparam logic [1:0] COND_GE = 2'd2;
  localparam logic [1:0] COND_ANY = 2'd3;

  // WAKE REASONS
  localparam logic [1:0] REASON_WOKEN = 2'd0;
  localparam logic [1:0] REASON_REFUSED_FULL = 2'd1;
  localparam logic [1:0] REASON_REFUSED_RECORDS = 2'd2;

  // LINE HASH
  function automatic logic [8:0] fold9(input logic [30:0] tag);
    fold9 = tag[8:0] ^ tag[17:9] ^ tag[26:18] ^ {5'b0, tag[30:27]};
  endfunction

  function automatic logic [8:0] line_hash(input logic [45:0] addr);
    line_hash = addr[14:6] ^ fold9(addr[45:15]);
  endfunction

  // BARRIER COUNTER HASH
  function automatic logic [8:0] barrier_fold9(input logic [33:0] tag);
    barrier_fold9 = tag[8:0] ^ tag[17:9] ^ tag[26:18] ^ {2'b0, tag[33:27]};
  endfunction

  function automatic logic [8:0] barrier_index(input logic [45:0] addr);
    barrier_index = addr[11:3] ^ barrier_fold9(addr[45:12]);
  endfunction

  // WAIT CONDITION TEST
  function automatic logic condition_holds(input logic [1:0] cond, input logic [63:0] word, input logic [63:0] value);
    case (cond)
      COND_EQ: condition_holds = (word == value);
      COND_NE: condition_holds = (word != value);
      COND_GE: condition_holds = (word >= value);
      default: condition_holds = 1'b1;
    endcase
  endfunction

  // WAKE CREDITS
  // Two slices share one 128-row lane queue, so 64 credits each can never overflow it.
  localparam int WAKE_CREDITS = 64;

  // SLICE OP BUS
  typedef struct packed {
    logic [1:0]  kind;
    logic [6:0]  set;
    logic [30:0] tag;
    logic [2:0]  offset;
    logic [63:0] data;
    logic [7:0]  mask;
    logic [1:0]  cond;
    logic [15:0] waiter;
  } slice_op_t;

  // WAKE
  typedef struct packed {
    logic [15:0] waiter;
    logic [1:0]  reason;
    logic [7:0]  seq;
  } wake_t;

  // TOP INPUT ENTRIES
  typedef struct packed {
    logic [1:0]  opcode;
    logic [45:3] addr;
    logic [63:0] data;
    logic [7:0]  mask;
    logic [8:0]  line;           // line hash
    logic [8:0]  counter;        // barrier counter index
  } sn_entry_t;

  typedef struct packed {
    logic [30:0] tag;
    logic [2:0]  offset;
    logic [8:0]  line;
    logic [63:0] value;
    logic [1:0]  cond;
    logic [15:0] waiter;
  } wr_entry_t;

  // BARRIER ARRIVAL AND FLAG STORE
  typedef struct packed {
    logic [45:3] addr;
    logic [8:0]  line;
    logic [8:0]  counter;
    logic [15:0] limit;          // expected count minus one
    logic        limit_zero;     // expected count 0
    logic [47:0] generation;
  } arrival_t;

  typedef struct packed {
    logic [45:3] addr;
    logic [8:0]  line;
    logic [47:0] generation;
  } flag_store_t;

endpackage
