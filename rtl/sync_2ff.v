// Two-flop synchronizer for a single-bit level.
module sync_2ff (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

  reg [1:0] stages;

  always @(posedge clk)
    if (!rst_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], d};

  assign q = stages[1];

endmodule
