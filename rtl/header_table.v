// Header storage of every slot.
module header_table (
    input         clk,
    input         write_enable,
    input  [5:0]  write_slot,
    input  [63:0] write_data,
    input         read_enable,
    input  [5:0]  read_slot,
    output [63:0] read_data
);

  sram_2p_64x64 memory (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_slot),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_slot),
      .write_data    (write_data)
  );

endmodule
