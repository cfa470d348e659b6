// Top of the flag-wait and barrier engine: ports, resets, top units and the four slices.
module fwe_top
  import fwe_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csr_clk,
  input  logic        csr_rst_n,

  // STORE NOTIFY
  input  logic        sn_valid,
  output logic        sn_ready,
  input  logic [45:0] sn_addr,
  input  logic [63:0] sn_data,
  input  logic [7:0]  sn_mask,
  input  logic [1:0]  sn_opcode,

  // REGISTRATION
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [45:0] wr_addr,
  input  logic [63:0] wr_value,
  input  logic [1:0]  wr_cond,
  input  logic [15:0] wr_waiter,

  // FLAG STORE
  output logic        fs_valid,
  input  logic        fs_ready,
  output logic [45:0] fs_addr,
  output logic [63:0] fs_data,
  output logic [7:0]  fs_mask,

  // WAKE LANES
  output logic        wk0_valid,
  input  logic        wk0_ready,
  output logic [15:0] wk0_waiter,
  output logic [1:0]  wk0_reason,
  output logic [7:0]  wk0_seq,
  output logic        wk1_valid,
  input  logic        wk1_ready,
  output logic [15:0] wk1_waiter,
  output logic [1:0]  wk1_reason,
  output logic [7:0]  wk1_seq,

  // REGISTER PORT
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // SCAN
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_n_clk;
  logic core_rst_n_csr;
  logic port_rst_n_csr;
  logic handshake_rst_n_clk;

  fwe_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (core_rst_n_clk)
  );

  fwe_sync #(
    .WIDTH (1)
  ) u_csr_core_reset_sync (
    .clk   (csr_clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (core_rst_n_csr)
  );

  fwe_sync #(
    .WIDTH (1)
  ) u_csr_port_reset_sync (
    .clk   (csr_clk),
    .clear (1'b0),
    .d     (csr_rst_n),
    .q     (port_rst_n_csr)
  );

  logic reset;
  logic csr_reset;
  logic handshake_reset;
  logic handshake_rst_n_q;

  assign reset = ~core_rst_n_clk;
  assign csr_reset = ~(core_rst_n_csr & port_rst_n_csr);

  // The core half of the register-port handshake takes the port half's reset through a second
  // synchronizer, so the port half is always in reset before the core half clears its answer.
  // The combined reset is registered once in csr_clk first, so that the synchronizer samples a
  // single flop and never the glitch of two synchronizer outputs changing in one cycle.
  always_ff @(posedge csr_clk) begin
    handshake_rst_n_q <= ~csr_reset;
  end

  fwe_sync #(
    .WIDTH (1)
  ) u_handshake_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (handshake_rst_n_q),
    .q     (handshake_rst_n_clk)
  );

  assign handshake_reset = ~handshake_rst_n_clk;

  // The port half waits for the core half to pass through its reset before it raises a request
  // taken after a reset, so the core half's reset state is sent back into csr_clk.
  logic handshake_rst_n_csr;

  fwe_sync #(
    .WIDTH (1)
  ) u_handshake_status_sync (
    .clk   (csr_clk),
    .clear (1'b0),
    .d     (handshake_rst_n_clk),
    .q     (handshake_rst_n_csr)
  );

  // SLICE RESETS
  // One register per slice, all loaded from the same synchronizer, so the slices leave reset together.
  logic [3:0] slice_rst_n_q;

  always_ff @(posedge clk) begin
    slice_rst_n_q <= {4{core_rst_n_clk}};
  end

  // INPUT
  logic       accept;
  logic       init_done;
  logic       accept_enable_q;
  logic       sn_head_valid;
  sn_entry_t  sn_head;
  logic [1:0] sn_head_older;
  logic [1:0] sn_next_opcode;
  logic [1:0] sn_next_slice;
  logic       sn_pop;
  logic       wr_head_valid;
  wr_entry_t  wr_head;
  logic [1:0] wr_head_older;
  logic [1:0] wr_next_slice;
  logic [1:0] wr_held_next;
  logic       wr_pop;
  logic       store_accepted;
  logic       arrive_accepted;
  logic       wait_accepted;

  always_ff @(posedge clk) begin
    if (reset)
      accept_enable_q <= 1'b0;
    else
      accept_enable_q <= accept & init_done;
  end

  fwe_input u_input (
    .clk             (clk),
    .reset           (reset),
    .accept_enable   (accept_enable_q),
    .sn_valid        (sn_valid),
    .sn_ready        (sn_ready),
    .sn_addr         (sn_addr),
    .sn_data         (sn_data),
    .sn_mask         (sn_mask),
    .sn_opcode       (sn_opcode),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_addr         (wr_addr),
    .wr_value        (wr_value),
    .wr_cond         (wr_cond),
    .wr_waiter       (wr_waiter),
    .sn_head_valid   (sn_head_valid),
    .sn_head         (sn_head),
    .sn_head_older   (sn_head_older),
    .sn_next_opcode  (sn_next_opcode),
    .sn_next_slice   (sn_next_slice),
    .sn_pop          (sn_pop),
    .wr_head_valid   (wr_head_valid),
    .wr_head         (wr_head),
    .wr_head_older   (wr_head_older),
    .wr_next_slice   (wr_next_slice),
    .wr_held_next    (wr_held_next),
    .wr_pop          (wr_pop),
    .store_accepted  (store_accepted),
    .arrive_accepted (arrive_accepted),
    .wait_accepted   (wait_accepted)
  );

  // DISTRIBUTION
  logic            arrival_valid;
  arrival_t        arrival;
  logic            arrival_ready;
  logic            flag_valid;
  flag_store_t     flag;
  logic            flag_released;
  logic            flag_pop;
  logic [3:0]      op_valid;
  slice_op_t [3:0] op;
  logic [3:0]      op_credit;
  logic            bad_opcode;

  fwe_distribute u_distribute (
    .clk            (clk),
    .reset          (reset),
    .sn_head_valid  (sn_head_valid),
    .sn_head        (sn_head),
    .sn_head_older  (sn_head_older),
    .sn_next_opcode (sn_next_opcode),
    .sn_next_slice  (sn_next_slice),
    .sn_pop         (sn_pop),
    .wr_head_valid  (wr_head_valid),
    .wr_head        (wr_head),
    .wr_head_older  (wr_head_older),
    .wr_next_slice  (wr_next_slice),
    .wr_pop         (wr_pop),
    .arrival_valid  (arrival_valid),
    .arrival        (arrival),
    .arrival_ready  (arrival_ready),
    .flag_valid     (flag_valid),
    .flag           (flag),
    .flag_released  (flag_released),
    .flag_pop       (flag_pop),
    .op_valid       (op_valid),
    .op             (op),
    .op_credit      (op_credit),
    .bad_opcode     (bad_opcode)
  );

  // BARRIER
  logic        flag_sent;
  logic        entry_request;
  logic        entry_write;
  logic [8:0]  entry_index;
  logic [63:0] entry_write_data;
  logic        entry_done;
  logic [63:0] entry_read_data;
  logic        collision;

  fwe_barrier u_barrier (
    .clk              (clk),
    .reset            (reset),
    .init_done        (init_done),
    .arrival_valid    (arrival_valid),
    .arrival          (arrival),
    .arrival_ready    (arrival_ready),
    .wr_held_next     (wr_held_next),
    .wr_pop           (wr_pop),
    .fs_valid         (fs_valid),
    .fs_ready         (fs_ready),
    .fs_addr          (fs_addr),
    .fs_data          (fs_data),
    .fs_mask          (fs_mask),
    .flag_sent        (flag_sent),
    .flag_valid       (flag_valid),
    .flag             (flag),
    .flag_released    (flag_released),
    .flag_pop         (flag_pop),
    .entry_request    (entry_request),
    .entry_write      (entry_write),
    .entry_index      (entry_index),
    .entry_write_data (entry_write_data),
    .entry_done       (entry_done),
    .entry_read_data  (entry_read_data),
    .collision        (collision)
  );

  // WAKE LANES
  logic [3:0]  wk_valid;
  wake_t [3:0] wk;
  logic [3:0]  wk_credit;
  logic [1:0]  wake_sent;

  fwe_wake_merge u_wake_merge (
    .clk          (clk),
    .reset        (reset),
    .grant_enable (init_done),
    .wk_valid     (wk_valid),
    .wk           (wk),
    .wk_credit    (wk_credit),
    .wk0_valid    (wk0_valid),
    .wk0_ready    (wk0_ready),
    .wk0_waiter   (wk0_waiter),
    .wk0_reason   (wk0_reason),
    .wk0_seq      (wk0_seq),
    .wk1_valid    (wk1_valid),
    .wk1_ready    (wk1_ready),
    .wk1_waiter   (wk1_waiter),
    .wk1_reason   (wk1_reason),
    .wk1_seq      (wk1_seq),
    .wake_sent    (wake_sent)
  );

  // REGISTER BLOCK
  logic [7:0] st_flags [4];
  logic [7:0] st_clear [4];

  fwe_csr u_csr (
    .clk              (clk),
    .reset            (reset),
    .handshake_reset  (handshake_reset),
    .handshake_live   (handshake_rst_n_csr),
    .scan_en          (scan_en),
    .csr_clk          (csr_clk),
    .csr_reset        (csr_reset),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .accept           (accept),
    .init_done        (init_done),
    .collision        (collision),
    .bad_opcode       (bad_opcode),
    .st_flags         (st_flags),
    .st_clear         (st_clear),
    .store_accepted   (store_accepted),
    .wait_accepted    (wait_accepted),
    .arrive_accepted  (arrive_accepted),
    .wake_sent        (wake_sent),
    .flag_sent        (flag_sent),
    .entry_request    (entry_request),
    .entry_write      (entry_write),
    .entry_index      (entry_index),
    .entry_write_data (entry_write_data),
    .entry_done       (entry_done),
    .entry_read_data  (entry_read_data)
  );

  // SLICES
  fwe_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n_q[0]),
    .op_valid   (op_valid[0]),
    .op_kind    (op[0].kind),
    .op_set     (op[0].set),
    .op_tag     (op[0].tag),
    .op_offset  (op[0].offset),
    .op_data    (op[0].data),
    .op_mask    (op[0].mask),
    .op_cond    (op[0].cond),
    .op_waiter  (op[0].waiter),
    .op_credit  (op_credit[0]),
    .wk_valid   (wk_valid[0]),
    .wk_waiter  (wk[0].waiter),
    .wk_reason  (wk[0].reason),
    .wk_seq     (wk[0].seq),
    .wk_credit  (wk_credit[0]),
    .st_flags   (st_flags[0]),
    .st_clear   (st_clear[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  fwe_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n_q[1]),
    .op_valid   (op_valid[1]),
    .op_kind    (op[1].kind),
    .op_set     (op[1].set),
    .op_tag     (op[1].tag),
    .op_offset  (op[1].offset),
    .op_data    (op[1].data),
    .op_mask    (op[1].mask),
    .op_cond    (op[1].cond),
    .op_waiter  (op[1].waiter),
    .op_credit  (op_credit[1]),
    .wk_valid   (wk_valid[1]),
    .wk_waiter  (wk[1].waiter),
    .wk_reason  (wk[1].reason),
    .wk_seq     (wk[1].seq),
    .wk_credit  (wk_credit[1]),
    .st_flags   (st_flags[1]),
    .st_clear   (st_clear[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  fwe_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n_q[2]),
    .op_valid   (op_valid[2]),
    .op_kind    (op[2].kind),
    .op_set     (op[2].set),
    .op_tag     (op[2].tag),
    .op_offset  (op[2].offset),
    .op_data    (op[2].data),
    .op_mask    (op[2].mask),
    .op_cond    (op[2].cond),
    .op_waiter  (op[2].waiter),
    .op_credit  (op_credit[2]),
    .wk_valid   (wk_valid[2]),
    .wk_waiter  (wk[2].waiter),
    .wk_reason  (wk[2].reason),
    .wk_seq     (wk[2].seq),
    .wk_credit  (wk_credit[2]),
    .st_flags   (st_flags[2]),
    .st_clear   (st_clear[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  fwe_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n_q[3]),
    .op_valid   (op_valid[3]),
    .op_kind    (op[3].kind),
    .op_set     (op[3].set),
    .op_tag     (op[3].tag),
    .op_offset  (op[3].offset),
    .op_data    (op[3].data),
    .op_mask    (op[3].mask),
    .op_cond    (op[3].cond),
    .op_waiter  (op[3].waiter),
    .op_credit  (op_credit[3]),
    .wk_valid   (wk_valid[3]),
    .wk_waiter  (wk[3].waiter),
    .wk_reason  (wk[3].reason),
    .wk_seq     (wk[3].seq),
    .wk_credit  (wk_credit[3]),
    .st_flags   (st_flags[3]),
    .st_clear   (st_clear[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in layout.
  assign scan_out[19:16] = 4'b0000;

endmodule
