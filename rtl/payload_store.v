// Flit storage of every slot in four banks of two 64-bit lanes.
module payload_store (
    input          clk,

    input          write_enable,
    input  [5:0]   write_slot,
    input  [2:0]   write_flit,
    input  [127:0] write_data,

    input          read_enable,
    input  [5:0]   read_slot,
    input  [2:0]   read_flit,
    output [127:0] read_data
);

  wire [3:0] write_bank = {3'b0, write_enable} << write_slot[5:4];
  wire [3:0] read_bank  = {3'b0, read_enable} << read_slot[5:4];

  // BANKS
  wire [511:0] bank_data;

  genvar bank;
  genvar lane;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : payload_bank
      for (lane = 0; lane < 2; lane = lane + 1) begin : payload_lane
        sram_2p_128x64 memory (
            .clk           (clk),
            .read_enable   (read_bank[bank]),
            .read_address  ({read_slot[3:0], read_flit}),
            .read_data     (bank_data[128 * bank + 64 * lane +: 64]),
            .write_enable  (write_bank[bank]),
            .write_address ({write_slot[3:0], write_flit}),
            .write_data    (write_data[64 * lane +: 64])
        );
      end
    end
  endgenerate

  // BANK SELECT
  // The select follows the last read, because the macros hold their data between reads.
  reg [1:0] bank_select;

  always @(posedge clk)
    if (read_enable)
      bank_select <= read_slot[5:4];

  assign read_data = bank_data[128 * bank_select +: 128];

endmodule
