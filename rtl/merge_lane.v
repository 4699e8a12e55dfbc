// Input register, flit FIFO and beat packing for one partition's out stream.
module merge_lane (
    input          clk,
    input          rst_n,
    input          scan_en,

    // Partition out stream
    input          out_valid,
    input          out_first,
    input          out_last,
    input  [63:0]  out_header,
    input  [127:0] out_data,
    output reg     out_credit,

    // Beat offered for the next cycle, if this lane is not granted in this one
    output         offer,
    output         offer_first,

    // Beat written in a granted cycle
    output         beat_first,
    output         beat_last,
    output         beat_size,      // header bit 13, valid with beat_first
    output [255:0] beat_data,
    output [63:0]  beat_header,
    input          beat_grant
);

  // INPUT REGISTER
  reg          input_valid;
  reg          input_first;
  reg          input_last;
  reg  [127:0] input_data;
  reg  [63:0]  input_header;
  wire         input_clk;
  wire         header_clk;

  always @(posedge clk)
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= out_valid;

  clock_gate input_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (out_valid),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    input_first <= out_first;
    input_last  <= out_last;
    input_data  <= out_data;
  end

  clock_gate header_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (out_valid && out_first),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
  );

  always @(posedge header_clk)
    input_header <= out_header;

  // FLIT FIFO
  // The input register is written into the tail entry in every valid cycle and
  // kept only when the flit is not taken straight through, so the storage
  // enable never waits for the grant.
  wire         fifo_empty;
  wire [129:0] fifo_head;
  wire         pop;

  wire         head_valid = input_valid || !fifo_empty;
  wire [129:0] head       = fifo_empty ? {input_first, input_last, input_data} : fifo_head;
  wire         bypass     = fifo_empty && pop;
  wire         fifo_push  = input_valid && !bypass;
  wire         fifo_pop   = pop && !fifo_empty;

  flop_fifo #(
      .WIDTH         (130),
      .DEPTH         (10),
      .POINTER_WIDTH (4),
      .COUNT_WIDTH   (4)
  ) flits (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .store      (input_valid),
      .push       (fifo_push),
      .write_data ({input_first, input_last, input_data}),
      .pop        (fifo_pop),
      .head       (fifo_head),
      .empty      (fifo_empty)
  );

  // BEAT PACKING
  // Even flits wait in the low half, odd flits leave from the FIFO head.
  reg          low_valid;
  reg          low_first;
  reg  [127:0] low_data;
  wire         low_load = head_valid && !low_valid;
  wire         low_clk;

  assign pop = head_valid && (!low_valid || beat_grant);

  always @(posedge clk)
    if (!rst_n)
      low_valid <= 1'b0;
    else if (low_valid)
      low_valid <= !beat_grant;
    else
      low_valid <= head_valid;

  clock_gate low_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (low_load),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
  );

  always @(posedge low_clk) begin
    low_first <= head[129];
    low_data  <= head[127:0];
  end

  // CREDIT RETURN
  always @(posedge clk)
    if (!rst_n)
      out_credit <= 1'b0;
    else
      out_credit <= pop;

  // HEADERS
  // At most three responses start within the ten flits that credits allow.
  wire       header_empty;

  flop_fifo #(
      .WIDTH         (64),
      .DEPTH         (3),
      .POINTER_WIDTH (2),
      .COUNT_WIDTH   (2)
  ) headers (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .store      (input_valid && input_first),
      .push       (input_valid && input_first),
      .write_data (input_header),
      .pop        (beat_grant && beat_first),
      .head       (beat_header),
      .empty      (header_empty)
  );

  // OFFER
  // The arbiter decides one cycle ahead, so the lane predicts its beat for the
  // next cycle from its own registers and the partition pins. A lane granted
  // in this cycle has no beat in the next one, which the arbiter knows, so the
  // offer assumes no grant and the grant never loops back within a cycle.
  reg  [3:0] held;                 // copy of the FIFO count
  wire       idle_pop     = low_load && !fifo_empty;
  wire       idle_push    = input_valid && !(fifo_empty && low_load);
  wire [3:0] idle_held    = held + {3'd0, idle_push} - {3'd0, idle_pop};

  always @(posedge clk)
    if (!rst_n)
      held <= 4'd0;
    else
      held <= held + {3'd0, fifo_push} - {3'd0, fifo_pop};

  assign offer       = (low_valid || head_valid) && (out_valid || idle_held != 4'd0);
  assign offer_first = low_valid ? low_first : head[129];

  // GRANTED BEAT
  wire beat_valid = low_valid && head_valid;

  assign beat_first = low_first;
  assign beat_last  = head[128];
  assign beat_size  = beat_header[13];
  assign beat_data  = {head[127:0], low_data};

  // CHECKS
  always @(posedge clk)
    if (rst_n) begin
      assert (!(beat_grant && !beat_valid));
      assert (!(low_load && head[128]));
      assert (!(beat_valid && head[129]));
      assert (!(beat_valid && beat_first && header_empty));
      assert (fifo_empty == (held == 4'd0));
    end

endmodule
