// Readout of retired slots onto the out stream under out credits.
module readout (
    input              clk,
    input              rst_n,
    input              pin_rst_n,      // the partition's reset pin, a cycle ahead of rst_n

    input              out_credit,

    input              load,
    input      [5:0]   load_slot,
    output             take,

    input      [63:0]  size,
    input      [127:0] link,

    output             header_read_enable,
    output             payload_read_enable,
    output reg [5:0]   read_slot,
    output reg [2:0]   read_flit,
    input      [63:0]  header_read_data,
    input      [127:0] payload_read_data,

    output reg         out_valid,
    output reg         out_first,
    output reg         out_last,
    output reg [63:0]  out_header,
    output reg [127:0] out_data,

    output             release_request,
    output     [5:0]   release_slot,
    output     [1:0]   release_link
);

  // OUT CREDITS
  // Counted in flits and spent when the read is issued, so reads in flight are already
  // counted. The top returns one pulse for each beat that it takes, worth two flits. A beat
  // taken at once is back in the count seven cycles after its first flit was issued, so a
  // stream holds six credits. The other ten let the top's lane fall five beats behind while
  // it serves other partitions, and catch up afterwards.
  localparam OUT_CREDITS = 5'd16;

  reg       out_credit_q;
  reg [4:0] credit_count;
  reg       active;

  // The size and link of a new slot are looked up in the cycle after it is loaded. Its
  // first flit is never its last, so the lookup is always in time.
  reg       read_size;
  reg [1:0] read_link;

  always @(posedge clk)
    if (!rst_n) begin
      read_size <= 1'b0;
      read_link <= 2'b0;
    end else begin
      read_size <= size[read_slot];
      read_link <= link[2 * read_slot +: 2];
    end

  wire issue      = active & |credit_count;
  wire last_flit  = read_flit == {read_size, 2'b11};
  wire last_issue = issue & last_flit;

  always @(posedge clk)
    if (!rst_n) begin
      out_credit_q <= 1'b0;
      credit_count <= OUT_CREDITS;
    end else begin
      out_credit_q <= out_credit;
      credit_count <= credit_count + {3'b0, out_credit_q, 1'b0} - {4'b0, issue};
    end

  // SLOT AND FLIT
  assign take = ~active | last_issue;

  always @(posedge clk)
    if (!rst_n) begin
      active    <= 1'b0;
      read_slot <= 6'd0;
      read_flit <= 3'd0;
    end else if (take) begin
      active    <= load;
      read_slot <= load ? load_slot : read_slot;
      read_flit <= 3'd0;
    end else if (issue) begin
      read_flit <= read_flit + 3'd1;
    end

  assign header_read_enable  = issue & (read_flit == 3'd0);
  assign payload_read_enable = issue;

  assign release_request = last_issue;
  assign release_slot    = read_slot;
  assign release_link    = read_link;

  // READ PIPELINE
  reg read_valid;
  reg read_first;
  reg read_last;

  // The out stream falls quiet with the reset pin, a cycle before the rest.
  always @(posedge clk)
    if (!rst_n || !pin_rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
    end else begin
      read_valid <= issue;
      read_first <= header_read_enable;
      read_last  <= last_issue;
      out_valid  <= read_valid;
      out_first  <= read_first;
      out_last   <= read_last;
    end

  always @(posedge clk) begin
    out_header <= header_read_data;
    out_data   <= payload_read_data;
  end

endmodule
