// Highest staging use with rsp_ready low, in beats held in the macros and in entries in use.
module staging_probe (
    input         clk,
    input         rst_n,
    input         write_valid,
    input         entry_freed,
    input [127:0] written,
    input         beat_valid,
    input         skid_valid,
    input         rsp_valid,
    input         rsp_ready
);

  localparam int ENTRIES = 128;
  localparam int PORT_STAGES = 3;       // macro outputs, skid buffer, output register

  int occupancy = 0;
  int highest = 0;
  int highest_in_use = 0;
  bit mismatch = 1'b0;

  // A beat read out of the macros keeps its entry in use until it leaves the port.
  int in_use;

  always_comb
    in_use = occupancy + int'(beat_valid) + int'(skid_valid) + int'(rsp_valid);

  always @(posedge clk)
    if (!rst_n)
      occupancy <= 0;
    else
      occupancy <= occupancy + int'(write_valid) - int'(entry_freed);

  always @(posedge clk) begin
    // peaks while rsp_ready is low
    if (!rsp_ready && occupancy > highest) highest <= occupancy;
    if (!rsp_ready && in_use > highest_in_use) highest_in_use <= in_use;

    // The count from the ports must match the buffer's own entry flags.
    if (rst_n && occupancy != $countones(written) && !mismatch) begin
      mismatch <= 1'b1;
      $display("BENCH FAIL staging count %0d beats, entry flags %0d", occupancy, $countones(written));
    end
  end

  final begin
    $display("staging highest occupancy %0d beats in the macros, %0d of %0d entries in use",
             highest, highest_in_use, ENTRIES);
    if (highest < ENTRIES - PORT_STAGES)
      $display("BENCH FAIL staging never held more than %0d beats in the macros, expected %0d",
               highest, ENTRIES - PORT_STAGES);
    if (highest_in_use < ENTRIES)
      $display("BENCH FAIL staging never had more than %0d of %0d entries in use", highest_in_use, ENTRIES);
  end

endmodule

bind tanager_rob staging_probe probe (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .write_valid (write_valid),
    .entry_freed (entry_freed),
    .written     (staging_fifo.written),
    .beat_valid  (beat_valid),
    .skid_valid  (response_port.skid_valid),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready)
);
