// Highest staging occupancy of a run, in beats written and not yet read.
module staging_probe (
    input         clk,
    input         rst_n,
    input         write_valid,
    input         entry_freed,
    input [127:0] written
);

  int occupancy = 0;
  int highest = 0;
  bit mismatch = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      occupancy <= 0;
    else
      occupancy <= occupancy + int'(write_valid) - int'(entry_freed);

  always @(posedge clk) begin
    if (occupancy > highest) highest <= occupancy;

    // The count from the ports must match the buffer's own entry flags.
    if (rst_n && occupancy != $countones(written) && !mismatch) begin
      mismatch <= 1'b1;
      $display("BENCH FAIL staging count %0d beats, entry flags %0d", occupancy, $countones(written));
    end
  end

  final begin
    $display("staging highest occupancy %0d beats", highest);
    if (highest <= 64) $display("BENCH FAIL staging never held more than 64 beats");
  end

endmodule

bind staging_fifo staging_probe probe (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (write_valid),
    .entry_freed (entry_freed),
    .written     (written)
);
