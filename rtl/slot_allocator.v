// Slot allocation and the vault's ready and slot credit signals.
module slot_allocator (
    input             clk,
    input             rst_n,
    input             pin_rst_n,     // the partition's reset pin, a cycle ahead of rst_n

    input             cfg_valid,
    input      [3:0]  cfg_ordered,

    output reg        vault_ready,
    input             vault_alloc_valid,
    input      [63:0] vault_alloc_header,
    output reg [5:0]  vault_alloc_slot,
    output reg        vault_credit,
    output reg [1:0]  vault_credit_link,

    input      [63:0] allocated,
    input      [3:0]  list_full,

    output reg        alloc_take,
    output reg [5:0]  alloc_slot,
    output reg [63:0] alloc_select,  // one-hot of the slot taken, zeros when none
    output reg [63:0] alloc_header,
    output            alloc_ordered,

    input             release_request,
    input      [1:0]  release_link,

    output reg        stat_error
);

  // INPUT REGISTERS
  // Whether the shown slot is still free is settled before the request is registered, so
  // alloc_take and alloc_select drive the slot state without further gating.
  reg        alloc_valid;
  reg [3:0]  ordered_links;
  reg        shown_free;
  reg [63:0] shown_select;  // vault_alloc_slot, one-hot

  wire shown_taken = |(alloc_select & shown_select);
  wire request     = vault_alloc_valid & vault_ready;
  wire take_next   = request & shown_free & ~shown_taken;

  always @(posedge clk)
    if (!rst_n) begin
      vault_ready   <= 1'b0;
      alloc_valid   <= 1'b0;
      alloc_take    <= 1'b0;
      alloc_select  <= 64'b0;
      ordered_links <= 4'b0;
    end else begin
      vault_ready   <= cfg_valid;
      alloc_valid   <= request;
      alloc_take    <= take_next;
      alloc_select  <= {64{take_next}} & shown_select;
      ordered_links <= cfg_ordered;
    end

  always @(posedge clk) begin
    alloc_slot   <= vault_alloc_slot;
    alloc_header <= vault_alloc_header;
  end

  // ALLOCATION
  wire [1:0] link         = alloc_header[12:11];
  wire       want_ordered = ordered_links[link];
  wire       link_full    = list_full[link];

  assign alloc_ordered = want_ordered & ~link_full;

  always @(posedge clk)
    if (!rst_n || !pin_rst_n)
      stat_error <= 1'b0;
    else
      stat_error <= (alloc_valid & ~alloc_take) | (alloc_take & want_ordered & link_full);

  // NEXT SLOT
  // The outcome of a request is known only a cycle after it is sampled, so the slot on
  // show is left out of the search. When it is the only free slot it is shown again.
  wire [63:0] free_next  = ~allocated & ~alloc_select;
  wire [63:0] candidates = free_next & ~shown_select;
  wire [63:0] candidate_grant;
  wire [63:0] unused_from;
  wire [5:0]  candidate_index;
  wire        candidate_any;

  find_first search (
      .request     (candidates),
      .grant       (candidate_grant),
      .from_lowest (unused_from),
      .index       (candidate_index),
      .any         (candidate_any)
  );

  always @(posedge clk)
    if (!rst_n) begin
      vault_alloc_slot <= 6'd0;
      shown_select     <= 64'd1;
      shown_free       <= 1'b1;
    end else begin
      vault_alloc_slot <= candidate_any ? candidate_index : vault_alloc_slot;
      shown_select     <= candidate_any ? candidate_grant : shown_select;
      shown_free       <= candidate_any | |(free_next & shown_select);
    end

  // SLOT CREDIT
  // The slot state is cleared at the same edge, so the freed slot can be shown in the cycle
  // after the credit. The credit falls quiet with the reset pin, like vault_ready.
  always @(posedge clk)
    if (!rst_n || !pin_rst_n) begin
      vault_credit      <= 1'b0;
      vault_credit_link <= 2'b0;
    end else begin
      vault_credit      <= release_request;
      vault_credit_link <= release_link;
    end

endmodule
