// Two wake lanes, each merging two slices through its queue.
module fwe_wake_merge
  import fwe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        grant_enable,

  // SLICE WAKES
  input  logic [3:0]  wk_valid,
  input  wake_t [3:0] wk,
  output logic [3:0]  wk_credit,

  // LANE 0
  output logic        wk0_valid,
  input  logic        wk0_ready,
  output logic [15:0] wk0_waiter,
  output logic [1:0]  wk0_reason,
  output logic [7:0]  wk0_seq,

  // LANE 1
  output logic        wk1_valid,
  input  logic        wk1_ready,
  output logic [15:0] wk1_waiter,
  output logic [1:0]  wk1_reason,
  output logic [7:0]  wk1_seq,

  output logic [1:0]  wake_sent
);

  logic        queue_read_enable [2];
  logic [6:0]  queue_read_addr [2];
  logic [63:0] queue_read_data [2];
  logic        queue_write_enable [2];
  logic [6:0]  queue_write_addr [2];
  logic [63:0] queue_write_data [2];
  wake_t       out_wake [2];

  // LANE 0
  fwe_wake_lane u_lane0 (
    .clk                (clk),
    .reset              (reset),
    .grant_enable       (grant_enable),
    .wake_valid         (wk_valid[1:0]),
    .wake               (wk[1:0]),
    .wake_credit        (wk_credit[1:0]),
    .queue_read_enable  (queue_read_enable[0]),
    .queue_read_addr    (queue_read_addr[0]),
    .queue_read_data    (queue_read_data[0]),
    .queue_write_enable (queue_write_enable[0]),
    .queue_write_addr   (queue_write_addr[0]),
    .queue_write_data   (queue_write_data[0]),
    .out_valid          (wk0_valid),
    .out_ready          (wk0_ready),
    .out_wake           (out_wake[0]),
    .wake_sent          (wake_sent[0])
  );

  fwe_sram_rf128x64 u_wake_queue0 (
    .clk          (clk),
    .read_enable  (queue_read_enable[0]),
    .read_addr    (queue_read_addr[0]),
    .read_data    (queue_read_data[0]),
    .write_enable (queue_write_enable[0]),
    .write_addr   (queue_write_addr[0]),
    .write_data   (queue_write_data[0]),
    .write_mask   ({64{1'b1}})
  );

  assign wk0_waiter = out_wake[0].waiter;
  assign wk0_reason = out_wake[0].reason;
  assign wk0_seq = out_wake[0].seq;

  // LANE 1
  fwe_wake_lane u_lane1 (
    .clk                (clk),
    .reset              (reset),
    .grant_enable       (grant_enable),
    .wake_valid         (wk_valid[3:2]),
    .wake               (wk[3:2]),
    .wake_credit        (wk_credit[3:2]),
    .queue_read_enable  (queue_read_enable[1]),
    .queue_read_addr    (queue_read_addr[1]),
    .queue_read_data    (queue_read_data[1]),
    .queue_write_enable (queue_write_enable[1]),
    .queue_write_addr   (queue_write_addr[1]),
    .queue_write_data   (queue_write_data[1]),
    .out_valid          (wk1_valid),
    .out_ready          (wk1_ready),
    .out_wake           (out_wake[1]),
    .wake_sent          (wake_sent[1])
  );

  fwe_sram_rf128x64 u_wake_queue1 (
    .clk          (clk),
    .read_enable  (queue_read_enable[1]),
    .read_addr    (queue_read_addr[1]),
    .read_data    (queue_read_data[1]),
    .write_enable (queue_write_enable[1]),
    .write_addr   (queue_write_addr[1]),
    .write_data   (queue_write_data[1]),
    .write_mask   ({64{1'b1}})
  );

  assign wk1_waiter = out_wake[1].waiter;
  assign wk1_reason = out_wake[1].reason;
  assign wk1_seq = out_wake[1].seq;

endmodule
