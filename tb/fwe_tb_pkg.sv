package fwe_tb_pkg;
  import fwe_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TOP_STICKY = 12'h00C;
  localparam logic [11:0] REG_SLICE_STICKY = 12'h010;
  localparam logic [11:0] REG_STORE_COUNT = 12'h020;
  localparam logic [11:0] REG_WAIT_COUNT = 12'h024;
  localparam logic [11:0] REG_ARRIVE_COUNT = 12'h028;
  localparam logic [11:0] REG_WAKE_COUNT = 12'h02C;
  localparam logic [11:0] REG_FLAG_COUNT = 12'h030;
  localparam logic [11:0] REG_BARRIER_INDEX = 12'h040;
  localparam logic [11:0] REG_BARRIER_LO = 12'h044;
  localparam logic [11:0] REG_BARRIER_HI = 12'h048;

  localparam logic [31:0] ID_REVISION_A = 32'h4657_0041;

  // SIZES
  localparam int SLICES = 4;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int RECORDS = 1024;
  localparam int BARRIERS = 512;
  localparam int INIT_CYCLES = 256;

  // Counter indices used by the model and the register checks.
  localparam int COUNT_STORE = 0;
  localparam int COUNT_WAIT = 1;
  localparam int COUNT_ARRIVE = 2;
  localparam int COUNT_WAKE = 3;
  localparam int COUNT_FLAG = 4;

  // ADDRESS BUILDERS
  function automatic logic [45:0] line_address(input int slice, input int set, input logic [30:0] tag, input int word);
    logic [8:0] hash;
    logic [45:0] addr;
    hash = {slice[1:0], set[6:0]};
    addr[45:15] = tag;
    addr[14:6] = hash ^ fold9(tag);
    addr[5:3] = word[2:0];
    addr[2:0] = 3'b000;
    return addr;
  endfunction

  function automatic logic [45:0] barrier_address(input int index, input logic [33:0] btag);
    logic [45:0] addr;
    addr[45:12] = btag;
    addr[11:3] = index[8:0] ^ barrier_fold9(btag);
    addr[2:0] = 3'b000;
    return addr;
  endfunction

  function automatic int slice_of(input logic [45:0] addr);
    logic [8:0] hash;
    hash = line_hash(addr);
    return int'(hash[8:7]);
  endfunction

  function automatic int set_of(input logic [45:0] addr);
    logic [8:0] hash;
    hash = line_hash(addr);
    return int'(hash[6:0]);
  endfunction

  function automatic longint line_key(input logic [45:0] addr);
    return longint'(addr[45:6]);
  endfunction

  function automatic string cond_name(input logic [1:0] cond);
    case (cond)
      COND_EQ: return "EQ";
      COND_NE: return "NE";
      COND_GE: return "GE";
      default: return "ANY";
    endcase
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a run repeats exactly in either
  // simulator and whatever seed the simulator gives $urandom.
  class fwe_random;
    logic [63:0] state;

    function new(input longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(input int limit);
      logic [63:0] value;
      if (limit <= 1) return 0;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] word64();
      return next();
    endfunction
  endclass

endpackage
