// Shifts random bits through every scan chain of one level's netlist and logs both ends.
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              core_clk = 1'b0;
  logic              fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                log;

  // DESIGN
  // Both resets are held off. No scan flop has a reset, and the clock gates open on scan_en.
`ifdef SCAN_TOP
  tanager_rob dut (
      .core_clk     (core_clk),
      .fabric_clk   (fabric_clk),
      .core_rst_n   (1'b1),
      .fabric_rst_n (1'b1),
      .test_mode    (1'b1),
      .scan_en      (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
  );
`else
  rob_vault dut (
      .core_clk   (core_clk),
      .core_rst_n (1'b1),
      .test_mode  (1'b1),
      .scan_en    (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );
`endif

  // SHIFT
  // Only the named clock pulses, so a chain that holds a flop of the other clock breaks in its
  // own pass and moves in the other one.
  task automatic shift(input string clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int bit_index = 0; bit_index < CHAINS; bit_index++)
        scan_in[bit_index] = 1'($urandom);
      #1;
      $fwrite(log, "%s %0d %b %b\n", clock, cycle, scan_in, scan_out);
      if (clock == "core_clk")
        core_clk = 1'b1;
      else
        fabric_clk = 1'b1;
      #5;
      core_clk   = 1'b0;
      fabric_clk = 1'b0;
      #4;
    end
  endtask

  initial begin
    string file;
    if (!$value$plusargs("log=%s", file))
      file = "shift.log";
    log = $fopen(file, "w");
    if (log == 0)
      $fatal(1, "cannot write %s", file);
    void'($urandom(`SCAN_SEED));
    #10;
    shift("core_clk");
`ifdef SCAN_TOP
    shift("fabric_clk");
`endif
    $fclose(log);
    $finish;
  end

endmodule
