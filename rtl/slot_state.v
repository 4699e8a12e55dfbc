// Per-slot state: allocation, size, link, mode, flit mask and progress.
module slot_state (
    input          clk,
    input          rst_n,
    input          scan_en,

    input  [63:0]  alloc_select,
    input          alloc_size,
    input  [1:0]   alloc_link,
    input          alloc_ordered,

    input  [63:0]  cpl_select,
    input  [7:0]   cpl_flit_select,

    input  [63:0]  retire_hit,

    input          release_valid,
    input  [5:0]   release_slot,

    output [63:0]  allocated,
    output [63:0]  size,
    output [127:0] link,
    output [63:0]  ordered,
    output [511:0] mask,
    output [63:0]  complete,
    output [63:0]  complete_next,  // complete, or completed by the flit in this cycle
    output [63:0]  retired
);

  // SLOT SELECT
  wire [63:0] alloc_hit   = alloc_select;
  wire [63:0] cpl_hit     = cpl_select;
  wire [63:0] release_hit = {63'b0, release_valid} << release_slot;
  wire        high_half   = |cpl_flit_select[7:4];

  genvar slot;
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : entry

      // GATED STATE
      wire gated_clk;

      clock_gate gate (
          .clk         (clk),
          .rst_n       (rst_n),
          .enable      (alloc_hit[slot] | cpl_hit[slot] | release_hit[slot]),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
      );

      reg       allocated_q;
      reg       size_q;
      reg [1:0] link_q;
      reg       ordered_q;
      reg [7:0] mask_q;
      reg       complete_q;

      // Each slot merges its own flits. A duplicate sets a bit that is already set, so only
      // the size and allocation checks are repeated here.
      wire [7:0] merged     = mask_q | cpl_flit_select;
      wire       flit_fits  = allocated_q & (size_q | ~high_half);
      wire       flits_done = &merged[3:0] & (~size_q | &merged[7:4]);

      // A release and an allocation never meet on one slot, and a completion to a slot
      // that is allocated in the same cycle is dropped.
      always @(posedge gated_clk)
        if (!rst_n || release_hit[slot]) begin
          allocated_q <= 1'b0;
          size_q      <= 1'b0;
          link_q      <= 2'b0;
          ordered_q   <= 1'b0;
          mask_q      <= 8'b0;
          complete_q  <= 1'b0;
        end else if (alloc_hit[slot]) begin
          allocated_q <= 1'b1;
          size_q      <= alloc_size;
          link_q      <= alloc_link;
          ordered_q   <= alloc_ordered;
          mask_q      <= 8'b0;
          complete_q  <= 1'b0;
        end else if (flit_fits) begin
          mask_q      <= merged;
          complete_q  <= flits_done;
        end

      // RETIRED FLAG
      // Kept on the free clock because the set comes at the end of the head-retire loop.
      reg retired_q;

      always @(posedge clk)
        if (!rst_n || release_hit[slot])
          retired_q <= 1'b0;
        else if (retire_hit[slot])
          retired_q <= 1'b1;

      assign allocated[slot]               = allocated_q;
      assign size[slot]                    = size_q;
      assign link[2 * slot + 1 : 2 * slot] = link_q;
      assign ordered[slot]                 = ordered_q;
      assign mask[8 * slot + 7 : 8 * slot] = mask_q;
      assign complete[slot]                = complete_q;
      assign complete_next[slot]           = complete_q | (cpl_hit[slot] & flit_fits & flits_done);
      assign retired[slot]                 = retired_q;
    end
  endgenerate

endmodule
