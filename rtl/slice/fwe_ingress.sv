// Ingress queue of a slice with op credit return.
module fwe_ingress #(
  parameter int INGRESS_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // SLICE OP PORT
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [6:0]  op_set,
  input  logic [30:0] op_tag,
  input  logic [2:0]  op_offset,
  input  logic [63:0] op_data,
  input  logic [1:0]  op_cond,
  input  logic [15:0] op_waiter,
  output logic        op_credit,

  // HEAD
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [6:0]  head_set,
  output logic [30:0] head_tag,
  output logic [2:0]  head_offset,
  output logic [63:0] head_data,
  output logic [1:0]  head_cond,
  output logic [15:0] head_waiter,
  input  logic        issue,
  input  logic        init_done
);

  localparam int POINTER_BITS = $clog2(INGRESS_DEPTH);
  localparam int COUNT_BITS = $clog2(INGRESS_DEPTH + 1);
  localparam int OWED_BITS = $clog2(INGRESS_DEPTH + 2);

  // ENTRIES
  // Each entry is the first register of the op port, clocked only when the op is written into it.
  logic [1:0]  entry_kind [INGRESS_DEPTH];
  logic [6:0]  entry_set [INGRESS_DEPTH];
  logic [30:0] entry_tag [INGRESS_DEPTH];
  logic [2:0]  entry_offset [INGRESS_DEPTH];
  logic [63:0] entry_data [INGRESS_DEPTH];
  logic [1:0]  entry_cond [INGRESS_DEPTH];
  logic [15:0] entry_waiter [INGRESS_DEPTH];

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;

  for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : gen_entry
    logic        entry_clk;
    logic [1:0]  kind_q;
    logic [6:0]  set_q;
    logic [30:0] tag_q;
    logic [2:0]  offset_q;
    logic [63:0] data_q;
    logic [1:0]  cond_q;
    logic [15:0] waiter_q;

    fwe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (op_valid && write_pointer_q == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind_q <= op_kind;
      set_q <= op_set;
      tag_q <= op_tag;
      offset_q <= op_offset;
      data_q <= op_data;
      cond_q <= op_cond;
      waiter_q <= op_waiter;
    end

    assign entry_kind[i] = kind_q;
    assign entry_set[i] = set_q;
    assign entry_tag[i] = tag_q;
    assign entry_offset[i] = offset_q;
    assign entry_data[i] = data_q;
    assign entry_cond[i] = cond_q;
    assign entry_waiter[i] = waiter_q;
  end

  // POINTERS
  // An op written into an empty queue is at the head in the next cycle, so the queue adds no cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (op_valid)
        write_pointer_q <= write_pointer_q == POINTER_BITS'(INGRESS_DEPTH - 1) ? '0 : write_pointer_q + 1'b1;
      if (issue)
        read_pointer_q <= read_pointer_q == POINTER_BITS'(INGRESS_DEPTH - 1) ? '0 : read_pointer_q + 1'b1;
      count_q <= count_q + COUNT_BITS'(op_valid) - COUNT_BITS'(issue);
    end
  end

  assign head_valid = count_q != '0;
  assign head_kind = entry_kind[read_pointer_q];
  assign head_set = entry_set[read_pointer_q];
  assign head_tag = entry_tag[read_pointer_q];
  assign head_offset = entry_offset[read_pointer_q];
  assign head_data = entry_data[read_pointer_q];
  assign head_cond = entry_cond[read_pointer_q];
  assign head_waiter = entry_waiter[read_pointer_q];

  // CREDIT RETURN
  logic                 credit_q;
  logic                 credits_granted_q;
  logic [OWED_BITS-1:0] owed_q;
  logic [OWED_BITS-1:0] owed_total;

  always_comb begin
    owed_total = owed_q + OWED_BITS'(issue);
    if (init_done && !credits_granted_q)
      owed_total = owed_total + OWED_BITS'(INGRESS_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_granted_q <= 1'b0;
      owed_q <= '0;
    end else begin
      credits_granted_q <= credits_granted_q || init_done;
      owed_q <= owed_total == '0 ? '0 : owed_total - 1'b1;
    end
  end

  // The credit output follows the port reset, so it is low from the second cycle of reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      credit_q <= 1'b0;
    else
      credit_q <= rst_n && owed_total != '0;
  end

  assign op_credit = credit_q;

endmodule
