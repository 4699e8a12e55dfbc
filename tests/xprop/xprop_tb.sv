// Four-state test that every control output leaves X once a reset has acted.
`timescale 1ps / 1ps

module xprop_watch #(
    parameter NAME     = "",
    parameter WIDTH    = 1,
    parameter DEADLINE = 3
) (
    input             clk,
    input             active,
    input [31:0]      edges,
    input [WIDTH-1:0] value
);

  // The value is sampled between edges and counted as the one that the last edge gave.
  integer known_from = -1;
  integer first_miss = -1;

  always @(negedge clk)
    if (active) begin
      if ($isunknown(value)) begin
        known_from = -1;
        if (edges >= DEADLINE && first_miss < 0)
          first_miss = edges;
      end else if (known_from < 0) begin
        known_from = edges;
      end
    end

  task report(output integer failed);
    failed = active && (first_miss >= 0 || known_from < 0);
    if (!active)
      $display("%-28s not watched, its domain is not reset", NAME);
    else if (failed)
      $display("%-28s FAIL X after edge %0d, deadline %0d, last value %b", NAME,
               first_miss >= 0 ? first_miss : edges, DEADLINE, value);
    else
      $display("%-28s known from edge %0d, deadline %0d, ends %0h", NAME, known_from,
               DEADLINE, value);
  endtask

endmodule

module xprop_tb;

  localparam integer CORE_HALF   = 588;
  localparam integer FABRIC_HALF = 1250;
  localparam integer CORE_RESET  = 16;    // core_clk cycles, the interface's minimum
  localparam integer FABRIC_RESET = 5;    // fabric_clk cycles
  localparam integer RUN         = 300;   // core_clk cycles after the release

  // Deadlines in rising edges after the reset falls, the first being edge 1. An output is
  // known from edge N when the value that edge N gives it is known. The interface gives edge 3
  // for the core ports' valids and ready and three fabric cycles for the AHB port. The rest
  // must be known by the end of the shortest reset.
  localparam integer PORT_EDGE   = 3;
  localparam integer CORE_EDGE   = CORE_RESET;
  localparam integer FABRIC_EDGE = 3;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg fabric_rst_n = 1'b1;

  always #CORE_HALF core_clk = !core_clk;
  always #FABRIC_HALF fabric_clk = !fabric_clk;

  // SCENARIO
  reg [8*8-1:0] scenario;
  reg core_watched;
  reg fabric_watched;

  initial begin
    if (!$value$plusargs("reset=%s", scenario))
      scenario = "both";
    core_watched   = scenario == "core" || scenario == "both";
    fabric_watched = scenario == "fabric" || scenario == "both";
    if (!core_watched && !fabric_watched)
      $fatal(1, "+reset= takes core, fabric or both, not %0s", scenario);
  end

  // EDGE COUNTS
  integer core_edges = 0;
  integer fabric_edges = 0;

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  always @(posedge fabric_clk)
    fabric_edges <= fabric_edges + 1;

  // IDLE INPUTS
  // ahb_hready is high throughout, as on a bus whose master is in reset too.
  wire [88:0] scan_out;
  wire [3:0]  vault_ready;
  wire [5:0]  vault_alloc_slot [0:3];
  wire [3:0]  vault_credit;
  wire [1:0]  vault_credit_link [0:3];
  wire        rsp_valid;
  wire        rsp_first;
  wire        rsp_last;
  wire [63:0] rsp_header;
  wire [255:0] rsp_data;
  wire [3:0]  tag_valid;
  wire [10:0] tag_id [0:3];
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;

  tanager_rob dut (
      .core_clk            (core_clk),
      .fabric_clk          (fabric_clk),
      .core_rst_n          (core_rst_n),
      .fabric_rst_n        (fabric_rst_n),
      .test_mode           (1'b0),
      .scan_en             (1'b0),
      .scan_in             (89'd0),
      .scan_out            (scan_out),
      .vault0_ready        (vault_ready[0]),
      .vault0_alloc_valid  (1'b0),
      .vault0_alloc_header (64'd0),
      .vault0_alloc_slot   (vault_alloc_slot[0]),
      .vault0_cpl_valid    (1'b0),
      .vault0_cpl_slot     (6'd0),
      .vault0_cpl_flit     (3'd0),
      .vault0_cpl_data     (128'd0),
      .vault0_credit       (vault_credit[0]),
      .vault0_credit_link  (vault_credit_link[0]),
      .vault1_ready        (vault_ready[1]),
      .vault1_alloc_valid  (1'b0),
      .vault1_alloc_header (64'd0),
      .vault1_alloc_slot   (vault_alloc_slot[1]),
      .vault1_cpl_valid    (1'b0),
      .vault1_cpl_slot     (6'd0),
      .vault1_cpl_flit     (3'd0),
      .vault1_cpl_data     (128'd0),
      .vault1_credit       (vault_credit[1]),
      .vault1_credit_link  (vault_credit_link[1]),
      .vault2_ready        (vault_ready[2]),
      .vault2_alloc_valid  (1'b0),
      .vault2_alloc_header (64'd0),
      .vault2_alloc_slot   (vault_alloc_slot[2]),
      .vault2_cpl_valid    (1'b0),
      .vault2_cpl_slot     (6'd0),
      .vault2_cpl_flit     (3'd0),
      .vault2_cpl_data     (128'd0),
      .vault2_credit       (vault_credit[2]),
      .vault2_credit_link  (vault_credit_link[2]),
      .vault3_ready        (vault_ready[3]),
      .vault3_alloc_valid  (1'b0),
      .vault3_alloc_header (64'd0),
      .vault3_alloc_slot   (vault_alloc_slot[3]),
      .vault3_cpl_valid    (1'b0),
      .vault3_cpl_slot     (6'd0),
      .vault3_cpl_flit     (3'd0),
      .vault3_cpl_data     (128'd0),
      .vault3_credit       (vault_credit[3]),
      .vault3_credit_link  (vault_credit_link[3]),
      .rsp_valid           (rsp_valid),
      .rsp_ready           (1'b1),
      .rsp_first           (rsp_first),
      .rsp_last            (rsp_last),
      .rsp_header          (rsp_header),
      .rsp_data            (rsp_data),
      .tag0_valid          (tag_valid[0]),
      .tag0_ready          (1'b1),
      .tag0_id             (tag_id[0]),
      .tag1_valid          (tag_valid[1]),
      .tag1_ready          (1'b1),
      .tag1_id             (tag_id[1]),
      .tag2_valid          (tag_valid[2]),
      .tag2_ready          (1'b1),
      .tag2_id             (tag_id[2]),
      .tag3_valid          (tag_valid[3]),
      .tag3_ready          (1'b1),
      .tag3_id             (tag_id[3]),
      .ahb_hsel            (1'b0),
      .ahb_haddr           (12'd0),
      .ahb_htrans          (2'd0),
      .ahb_hwrite          (1'b0),
      .ahb_hsize           (3'd2),
      .ahb_hburst          (3'd0),
      .ahb_hprot           (4'd0),
      .ahb_hwdata          (32'd0),
      .ahb_hready          (1'b1),
      .ahb_hrdata          (ahb_hrdata),
      .ahb_hreadyout       (ahb_hreadyout),
      .ahb_hresp           (ahb_hresp)
  );

  // TOP CONTROL OUTPUTS
  xprop_watch #("vault0_ready", 1, PORT_EDGE) watch_ready0 (core_clk, core_watched, core_edges, vault_ready[0]);
  xprop_watch #("vault1_ready", 1, PORT_EDGE) watch_ready1 (core_clk, core_watched, core_edges, vault_ready[1]);
  xprop_watch #("vault2_ready", 1, PORT_EDGE) watch_ready2 (core_clk, core_watched, core_edges, vault_ready[2]);
  xprop_watch #("vault3_ready", 1, PORT_EDGE) watch_ready3 (core_clk, core_watched, core_edges, vault_ready[3]);
  xprop_watch #("vault0_alloc_slot", 6, CORE_EDGE) watch_slot0 (core_clk, core_watched, core_edges, vault_alloc_slot[0]);
  xprop_watch #("vault1_alloc_slot", 6, CORE_EDGE) watch_slot1 (core_clk, core_watched, core_edges, vault_alloc_slot[1]);
  xprop_watch #("vault2_alloc_slot", 6, CORE_EDGE) watch_slot2 (core_clk, core_watched, core_edges, vault_alloc_slot[2]);
  xprop_watch #("vault3_alloc_slot", 6, CORE_EDGE) watch_slot3 (core_clk, core_watched, core_edges, vault_alloc_slot[3]);
  xprop_watch #("vault0_credit", 1, CORE_EDGE) watch_credit0 (core_clk, core_watched, core_edges, vault_credit[0]);
  xprop_watch #("vault1_credit", 1, CORE_EDGE) watch_credit1 (core_clk, core_watched, core_edges, vault_credit[1]);
  xprop_watch #("vault2_credit", 1, CORE_EDGE) watch_credit2 (core_clk, core_watched, core_edges, vault_credit[2]);
  xprop_watch #("vault3_credit", 1, CORE_EDGE) watch_credit3 (core_clk, core_watched, core_edges, vault_credit[3]);
  xprop_watch #("rsp_valid", 1, PORT_EDGE) watch_rsp_valid (core_clk, core_watched, core_edges, rsp_valid);
  xprop_watch #("rsp_first", 1, CORE_EDGE) watch_rsp_first (core_clk, core_watched, core_edges, rsp_first);
  xprop_watch #("rsp_last", 1, CORE_EDGE) watch_rsp_last (core_clk, core_watched, core_edges, rsp_last);
  xprop_watch #("tag0_valid", 1, PORT_EDGE) watch_tag0 (core_clk, core_watched, core_edges, tag_valid[0]);
  xprop_watch #("tag1_valid", 1, PORT_EDGE) watch_tag1 (core_clk, core_watched, core_edges, tag_valid[1]);
  xprop_watch #("tag2_valid", 1, PORT_EDGE) watch_tag2 (core_clk, core_watched, core_edges, tag_valid[2]);
  xprop_watch #("tag3_valid", 1, PORT_EDGE) watch_tag3 (core_clk, core_watched, core_edges, tag_valid[3]);
  xprop_watch #("ahb_hreadyout", 1, FABRIC_EDGE) watch_hreadyout (fabric_clk, fabric_watched, fabric_edges, ahb_hreadyout);
  xprop_watch #("ahb_hresp", 1, FABRIC_EDGE) watch_hresp (fabric_clk, fabric_watched, fabric_edges, ahb_hresp);

  // PARTITION CONTROL OUTPUTS
  // The flags are, from the left: vault_ready, vault_credit, out_valid, out_first, out_last,
  // stat_retire, stat_drop, stat_error.
  `define PARTITION_WATCH(n) \
    wire [7:0] partition``n = {dut.u_vault``n.vault_ready, dut.u_vault``n.vault_credit, \
        dut.u_vault``n.out_valid, dut.u_vault``n.out_first, dut.u_vault``n.out_last, \
        dut.u_vault``n.stat_retire, dut.u_vault``n.stat_drop, dut.u_vault``n.stat_error}; \
    xprop_watch #("u_vault``n flags", 8, CORE_EDGE) watch_flags``n (core_clk, core_watched, core_edges, partition``n); \
    xprop_watch #("u_vault``n vault_alloc_slot", 6, CORE_EDGE) watch_partition_slot``n \
        (core_clk, core_watched, core_edges, dut.u_vault``n.vault_alloc_slot);

  `PARTITION_WATCH(0)
  `PARTITION_WATCH(1)
  `PARTITION_WATCH(2)
  `PARTITION_WATCH(3)

  // RESET
  // The reset under test falls before the first edge of either clock, while every flop is X,
  // and is held for the interface's minimum low time. The other domain's synchronizer
  // releases itself, so that domain runs from X, and assertions there may fire.
  integer failures = 0;
  integer failed;

  initial begin
    #100;
    if (core_watched)
      core_rst_n = 1'b0;
    if (fabric_watched)
      fabric_rst_n = 1'b0;
    if (core_watched)
      #(2 * CORE_HALF * CORE_RESET);
    else
      #(2 * FABRIC_HALF * FABRIC_RESET);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    $display("%0s reset released after %0d core_clk and %0d fabric_clk edges", scenario,
             core_edges, fabric_edges);
    #(2 * CORE_HALF * RUN);

    $display("control outputs after the %0s reset, in rising edges of their clock from the reset's fall (%0d core_clk, %0d fabric_clk in all):",
             scenario, core_edges, fabric_edges);
    watch_ready0.report(failed);        failures = failures + failed;
    watch_ready1.report(failed);        failures = failures + failed;
    watch_ready2.report(failed);        failures = failures + failed;
    watch_ready3.report(failed);        failures = failures + failed;
    watch_slot0.report(failed);         failures = failures + failed;
    watch_slot1.report(failed);         failures = failures + failed;
    watch_slot2.report(failed);         failures = failures + failed;
    watch_slot3.report(failed);         failures = failures + failed;
    watch_credit0.report(failed);       failures = failures + failed;
    watch_credit1.report(failed);       failures = failures + failed;
    watch_credit2.report(failed);       failures = failures + failed;
    watch_credit3.report(failed);       failures = failures + failed;
    watch_rsp_valid.report(failed);     failures = failures + failed;
    watch_rsp_first.report(failed);     failures = failures + failed;
    watch_rsp_last.report(failed);      failures = failures + failed;
    watch_tag0.report(failed);          failures = failures + failed;
    watch_tag1.report(failed);          failures = failures + failed;
    watch_tag2.report(failed);          failures = failures + failed;
    watch_tag3.report(failed);          failures = failures + failed;
    watch_flags0.report(failed);        failures = failures + failed;
    watch_flags1.report(failed);        failures = failures + failed;
    watch_flags2.report(failed);        failures = failures + failed;
    watch_flags3.report(failed);        failures = failures + failed;
    watch_partition_slot0.report(failed); failures = failures + failed;
    watch_partition_slot1.report(failed); failures = failures + failed;
    watch_partition_slot2.report(failed); failures = failures + failed;
    watch_partition_slot3.report(failed); failures = failures + failed;
    watch_hreadyout.report(failed);     failures = failures + failed;
    watch_hresp.report(failed);         failures = failures + failed;
    if (failures)
      $display("FAIL %0s reset: %0d control outputs X after the reset acted", scenario, failures);
    else
      $display("PASS %0s reset: no control output X after the reset acted", scenario);
    $finish;
  end

endmodule
