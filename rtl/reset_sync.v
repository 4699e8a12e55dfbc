// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

  // These two flops stay out of the scan chains
  reg [1:0] stages;

  always @(posedge clk or negedge rst_n_in)
    if (!rst_n_in)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};

  assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
