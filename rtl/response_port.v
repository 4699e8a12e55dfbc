// Response port output register with a one-beat skid buffer and the tag push.
module response_port (
    input              clk,
    input              rst_n,
    input              scan_en,

    // Beat at the staging macro outputs
    input              beat_valid,
    input              beat_first,
    input              beat_last,
    input      [255:0] beat_data,
    output             beat_accept,
    input              entry_freed,
    output reg         port_room,

    // Header FIFO head
    input      [63:0]  head_header,
    input      [1:0]   head_partition,
    output             head_pop,

    // Response port
    output reg         rsp_valid,
    input              rsp_ready,
    output reg         rsp_first,
    output reg         rsp_last,
    output reg [63:0]  rsp_header,
    output reg [255:0] rsp_data,

    // Tag of the last beat taken
    output reg         tag_push,
    output reg [1:0]   tag_link,
    output reg [10:0]  tag_id,
    output reg [1:0]   tag_partition
);

  // SKID BUFFER
  reg          skid_valid;
  reg          skid_first;
  reg          skid_last;
  reg  [63:0]  skid_header;
  reg  [255:0] skid_data;
  reg  [1:0]   skid_partition;
  reg  [1:0]   rsp_partition;

  wire output_free = !rsp_valid || rsp_ready;
  wire depart      = rsp_valid && rsp_ready;
  wire skid_load   = beat_valid && (skid_valid ? output_free : !output_free);

  assign beat_accept = beat_valid && (output_free || !skid_valid);
  assign head_pop    = beat_accept && beat_last;

  always @(posedge clk)
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free)
        rsp_valid <= skid_valid || beat_valid;
      if (skid_valid ? output_free : !output_free)
        skid_valid <= beat_valid;
    end

  wire output_load = output_free && (skid_valid || beat_valid);
  wire output_clk;
  wire skid_clk;

  clock_gate output_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (output_load),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
  );

  // The flags are reset so that they are known from reset on, like rsp_valid.
  always @(posedge output_clk)
    if (!rst_n) begin
      rsp_first <= 1'b0;
      rsp_last  <= 1'b0;
    end else if (skid_valid) begin
      rsp_first <= skid_first;
      rsp_last  <= skid_last;
    end else begin
      rsp_first <= beat_first;
      rsp_last  <= beat_last;
    end

  always @(posedge output_clk)
    if (skid_valid) begin
      rsp_header    <= skid_header;
      rsp_data      <= skid_data;
      rsp_partition <= skid_partition;
    end else begin
      rsp_header    <= head_header;
      rsp_data      <= beat_data;
      rsp_partition <= head_partition;
    end

  clock_gate skid_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_first     <= beat_first;
    skid_last      <= beat_last;
    skid_header    <= head_header;
    skid_data      <= beat_data;
    skid_partition <= head_partition;
  end

  // ROOM
  // The output register, the skid buffer and the macro outputs hold three
  // beats. A read starts only while one of them is free.
  reg  [1:0] occupancy;
  wire [1:0] occupancy_next = occupancy + {1'b0, entry_freed} - {1'b0, depart};

  always @(posedge clk)
    if (!rst_n) begin
      occupancy <= 2'd0;
      port_room <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      port_room <= occupancy_next != 2'd3;
    end

  // TAG PUSH
  always @(posedge clk)
    if (!rst_n)
      tag_push <= 1'b0;
    else
      tag_push <= depart && rsp_last;

  always @(posedge clk)
    if (depart && rsp_last) begin
      tag_link      <= rsp_header[12:11];
      tag_id        <= rsp_header[10:0];
      tag_partition <= rsp_partition;
    end

  // CHECKS
  // Checks start once the port has been reset, so a random start is never judged. The flag
  // drives nothing else and is removed in synthesis.
  reg reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (rst_n && reset_seen) begin
      assert (occupancy == {1'b0, rsp_valid} + {1'b0, skid_valid} + {1'b0, beat_valid});
      assert (!(skid_valid && !rsp_valid));
    end

endmodule
