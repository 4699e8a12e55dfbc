// Staging buffer of 128 beats, read in order as the head response's beats arrive.
module staging_fifo (
    input          clk,
    input          rst_n,

    // Write side
    input          write_valid,
    input  [6:0]   write_address,
    input          write_last,
    input  [255:0] write_data,

    // Read side
    input          port_room,
    output         entry_freed,
    output         response_read,  // the last beat of a response is read

    // Beat held at the macro outputs
    output reg     beat_valid,
    output reg     beat_first,
    output reg     beat_last,
    output [255:0] beat_data,
    input          beat_accept
);

  // MACROS
  reg  [6:0] read_pointer;
  reg        head_ready;           // entry at read_pointer is written
  reg        head_last;
  wire       read = head_ready && port_room;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : bank
      sram_2p_128x64 memory (
          .clk           (clk),
          .read_enable   (read),
          .read_address  (read_pointer),
          .read_data     (beat_data[64*m +: 64]),
          .write_enable  (write_valid),
          .write_address (write_address),
          .write_data    (write_data[64*m +: 64])
      );
    end
  endgenerate

  assign entry_freed   = read;
  assign response_read = read && head_last;

  // ENTRY FLAGS
  reg  [127:0] written;
  reg  [127:0] last_flag;

  always @(posedge clk)
    if (!rst_n)
      written <= 128'd0;
    else begin
      if (write_valid)
        written[write_address] <= 1'b1;
      if (read)
        written[read_pointer] <= 1'b0;
    end

  always @(posedge clk)
    if (write_valid)
      last_flag[write_address] <= write_last;

  // HEAD ENTRY
  // head_ready and head_last are kept one cycle ahead so that the macro's read
  // enable comes straight from flops. An entry written in this cycle can be
  // read in the next one, never in the same one.
  wire [127:0] written_after = {written[0], written[127:1]};
  wire [127:0] last_after    = {last_flag[0], last_flag[127:1]};
  wire [6:0]   next_pointer  = read_pointer + 7'd1;
  wire         write_here    = write_valid && write_address == read_pointer;
  wire         write_next    = write_valid && write_address == next_pointer;

  always @(posedge clk)
    if (!rst_n) begin
      read_pointer <= 7'd0;
      head_ready   <= 1'b0;
    end else if (read) begin
      read_pointer <= next_pointer;
      head_ready   <= written_after[read_pointer] || write_next;
    end else
      head_ready   <= head_ready || write_here;

  always @(posedge clk)
    if (read)
      head_last <= write_next ? write_last : last_after[read_pointer];
    else if (write_here)
      head_last <= write_last;

  // OUTPUT BEAT
  // The macros hold their read data until the next read, so the beat stays
  // there until the port takes it.
  reg next_first;

  always @(posedge clk)
    if (!rst_n) begin
      beat_valid <= 1'b0;
      next_first <= 1'b1;
    end else begin
      beat_valid <= read || (beat_valid && !beat_accept);
      if (read)
        next_first <= head_last;
    end

  always @(posedge clk)
    if (read) begin
      beat_first <= next_first;
      beat_last  <= head_last;
    end

  // CHECKS
  // Checks start once the buffer has been reset, so a random start is never judged. The flag
  // drives nothing else and is removed in synthesis.
  reg reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (rst_n && reset_seen) begin
      assert (!(write_valid && written[write_address]));
      assert (!(read && write_here));
      assert (!(read && !written[read_pointer]));
      assert (!(read && beat_valid && !beat_accept));
      assert (head_ready == written[read_pointer]);
    end

endmodule
