// Simulation model of the 128 x 64 two-port register file macro.
module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

  reg [63:0] words [0:127];

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= words[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
