// Slice selection, op credits and per-slice arbitration of stores, registrations and flag stores.
module fwe_distribute
  import fwe_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  // STORE NOTIFY ENTRIES
  input  logic            sn_head_valid,
  input  sn_entry_t       sn_head,
  input  logic [1:0]      sn_head_older,
  input  logic [1:0]      sn_next_opcode,
  input  logic [1:0]      sn_next_slice,
  output logic            sn_pop,

  // REGISTRATION ENTRIES
  input  logic            wr_head_valid,
  input  wr_entry_t       wr_head,
  input  logic [1:0]      wr_head_older,
  input  logic [1:0]      wr_next_slice,
  output logic            wr_pop,

  // BARRIER ARRIVALS
  output logic            arrival_valid,
  output arrival_t        arrival,
  input  logic            arrival_ready,

  // FLAG STORES
  input  logic            flag_valid,
  input  flag_store_t     flag,
  input  logic            flag_released,
  output logic            flag_pop,

  // SLICE OP BUSES
  output logic [3:0]      op_valid,
  output slice_op_t [3:0] op,
  input  logic [3:0]      op_credit,

  output logic            bad_opcode
);

  // HEAD DECODE
  logic [1:0] sn_slice;
  logic [1:0] wr_slice;
  logic [1:0] flag_slice;
  logic       sn_store;
  logic       sn_arrive;
  logic       sn_reserved;

  assign sn_slice = sn_head.line[8:7];
  assign wr_slice = wr_head.line[8:7];
  assign flag_slice = flag.line[8:7];
  assign sn_store = sn_head_valid & (sn_head.opcode == OPCODE_STORE);
  assign sn_arrive = sn_head_valid & (sn_head.opcode == OPCODE_ARRIVE);
  assign sn_reserved = sn_head_valid & sn_head.opcode[1];

  // ACCEPT ORDER
  // A head waits while an older entry of the other port is still held for the same slice.
  logic sn_blocked;
  logic wr_blocked;

  assign sn_blocked = (sn_head_older != 2'd0 && wr_slice == sn_slice)
                    | (sn_head_older == 2'd2 && wr_next_slice == sn_slice);
  assign wr_blocked = (wr_head_older != 2'd0 && sn_head.opcode == OPCODE_STORE && sn_slice == wr_slice)
                    | (wr_head_older == 2'd2 && sn_next_opcode == OPCODE_STORE && sn_next_slice == wr_slice);

  // OP CREDITS
  logic [4:0] credit_q [4];
  logic [3:0] credit_ok;

  always_comb begin
    for (int s = 0; s < 4; s++)
      credit_ok[s] = credit_q[s] != 5'd0;
  end

  // CANDIDATES
  logic [3:0] flag_candidate;
  logic [3:0] wr_candidate;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      flag_candidate[s] = flag_valid & flag_released & (flag_slice == 2'(s));
      wr_candidate[s] = wr_head_valid & ~wr_blocked & (wr_slice == 2'(s));
    end
  end

  // ARBITRATION
  // A released flag store goes first, because a stream of stores to its slice could hold it for ever.
  logic [3:0] flag_issue;
  logic [3:0] wr_issue;
  logic [3:0] sn_issue;
  logic [3:0] issue;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      flag_issue[s] = flag_candidate[s] & credit_ok[s];
      wr_issue[s] = wr_candidate[s] & credit_ok[s] & ~flag_issue[s];
      sn_issue[s] = sn_store & ~sn_blocked & (sn_slice == 2'(s)) & credit_ok[s] & ~flag_issue[s];
    end
  end

  assign issue = flag_issue | wr_issue | sn_issue;

  assign flag_pop = |flag_issue;
  assign wr_pop = |wr_issue;
  assign arrival_valid = sn_arrive & arrival_ready;
  assign sn_pop = (|sn_issue) | arrival_valid | sn_reserved;

  // CREDIT COUNTERS
  // Both sums are formed ahead of the issue decision, which only selects one.
  logic [4:0] credit_plus [4];
  logic [4:0] credit_minus [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_plus[s] = credit_q[s] + {4'd0, op_credit[s]};
      credit_minus[s] = credit_plus[s] - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 4; s++)
        credit_q[s] <= '0;
    end else begin
      for (int s = 0; s < 4; s++)
        credit_q[s] <= issue[s] ? credit_minus[s] : credit_plus[s];
    end
  end

  // ARRIVAL ENTRY
  assign arrival.addr = sn_head.addr;
  assign arrival.line = sn_head.line;
  assign arrival.counter = sn_head.counter;
  assign arrival.limit = sn_head.data[15:0] - 16'd1;
  assign arrival.limit_zero = sn_head.data[15:0] == 16'd0;
  assign arrival.generation = sn_head.data[63:16];

  // OP REGISTERS
  // The op fields load every cycle from the candidate that would win, chosen without the credit
  // check, and only op_valid waits for the issue decision. The slice reads the fields with op_valid.
  always_ff @(posedge clk) begin
    if (reset)
      op_valid <= '0;
    else
      op_valid <= issue;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (flag_candidate[s]) begin
        op[s].kind <= OP_STORE;
        op[s].set <= flag.line[6:0];
        op[s].tag <= flag.addr[45:15];
        op[s].offset <= flag.addr[5:3];
        op[s].data <= {16'h0000, flag.generation};
        op[s].mask <= 8'hFF;
        op[s].cond <= 2'd0;
        op[s].waiter <= 16'd0;
      end else if (wr_candidate[s]) begin
        op[s].kind <= OP_WAIT;
        op[s].set <= wr_head.line[6:0];
        op[s].tag <= wr_head.tag;
        op[s].offset <= wr_head.offset;
        op[s].data <= wr_head.value;
        op[s].mask <= 8'h00;
        op[s].cond <= wr_head.cond;
        op[s].waiter <= wr_head.waiter;
      end else begin
        op[s].kind <= OP_STORE;
        op[s].set <= sn_head.line[6:0];
        op[s].tag <= sn_head.addr[45:15];
        op[s].offset <= sn_head.addr[5:3];
        op[s].data <= sn_head.data;
        op[s].mask <= sn_head.mask;
        op[s].cond <= 2'd0;
        op[s].waiter <= 16'd0;
      end
    end
  end

  // BAD OPCODE
  always_ff @(posedge clk) begin
    if (reset)
      bad_opcode <= 1'b0;
    else
      bad_opcode <= sn_reserved;
  end

endmodule
