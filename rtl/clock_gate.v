// Integrated clock gate for a group of registers that share one enable.
module clock_gate (
    input  clk,
    input  rst_n,
    input  enable,
    input  test_enable,
    output gated_clk
);

  // Keep the clock running in reset so that gated flops see the synchronous reset
  wire cell_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R gate (
      .CLK  (clk),
      .ENA  (cell_enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
  );

endmodule
