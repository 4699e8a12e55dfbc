// Simulation model of the 64 x 64 two-port register file macro.
module fakeregfile_64x64 (
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

  reg [63:0] words [0:63];

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= words[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
