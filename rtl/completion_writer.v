// Completion input register and the flit checks that guard the payload write.
module completion_writer (
    input              clk,
    input              rst_n,
    input              pin_rst_n,      // the partition's reset pin, a cycle ahead of rst_n
    input              vault_ready,

    input              vault_cpl_valid,
    input      [5:0]   vault_cpl_slot,
    input      [2:0]   vault_cpl_flit,
    input      [127:0] vault_cpl_data,

    input      [63:0]  allocated,
    input      [63:0]  size,
    input      [511:0] mask,

    output reg [5:0]   cpl_slot,
    output reg [63:0]  cpl_select,
    output reg [2:0]   cpl_flit,
    output reg [7:0]   cpl_flit_select,
    output reg [127:0] cpl_data,
    output             cpl_accept,

    output reg         stat_drop
);

  // INPUT REGISTER
  // Slot and flit are also kept one-hot, decoded ahead of the register, because the
  // checks below and the slot state enables would otherwise start with wide decoders.
  // cpl_select is all zeros when no flit is taken.
  reg  cpl_valid;
  wire taken = vault_cpl_valid & vault_ready;

  always @(posedge clk)
    if (!rst_n) begin
      cpl_valid  <= 1'b0;
      cpl_select <= 64'b0;
    end else begin
      cpl_valid  <= taken;
      cpl_select <= {63'b0, taken} << vault_cpl_slot;
    end

  always @(posedge clk) begin
    cpl_slot        <= vault_cpl_slot;
    cpl_flit        <= vault_cpl_flit;
    cpl_flit_select <= 8'b1 << vault_cpl_flit;
    cpl_data        <= vault_cpl_data;
  end

  // SLOT SELECT
  wire [63:0] held;

  genvar slot;
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : slot_held
      assign held[slot] = |(mask[8 * slot +: 8] & cpl_flit_select);
    end
  endgenerate

  // FLIT CHECKS
  wire slot_allocated = |(allocated & cpl_select);
  wire slot_size      = |(size & cpl_select);
  wire outside_size   = cpl_flit[2] & ~slot_size;
  wire duplicate      = |(held & cpl_select);

  assign cpl_accept = slot_allocated & ~outside_size & ~duplicate;

  always @(posedge clk)
    if (!rst_n || !pin_rst_n)
      stat_drop <= 1'b0;
    else
      stat_drop <= cpl_valid & ~cpl_accept;

endmodule
