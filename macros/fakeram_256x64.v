// Behavioural model of the 256x64 single-port RAM macro.
module fakeram_256x64 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [63:0]  wd_in,
  output [63:0]  rd_out
);

  reg [63:0] mem [0:255];
  reg [63:0] read_q;

  assign rd_out = read_q;

  // ACCESS
  // Read data is the word before this edge's write.
  always @(posedge clk) begin
    if (ce_in) begin
      read_q <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
