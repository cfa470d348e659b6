// Behavioural model of the 128x64 two-port register file macro.
module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  reg [63:0] read_q;

  assign rdata_out = read_q;

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      read_q <= mem[raddr_in];
  end

  // WRITE PORT
  // Non-blocking update, so a read at the same edge returns the old word.
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
