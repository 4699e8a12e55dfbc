// Order list of one link: a FIFO of slot numbers with its head and next entry in registers.
module link_order_list (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             push,
    input      [5:0]  push_slot,
    input             pop,

    input      [63:0] complete_next,

    output reg        head_ready,
    output reg [5:0]  head,
    output            full
);

  localparam ORDER_DEPTH = 64;

  // POINTERS
  reg [6:0] count;
  reg [5:0] write_pointer;
  reg [5:0] fetch_pointer;  // two entries behind the head

  always @(posedge clk)
    if (!rst_n) begin
      count         <= 7'd0;
      write_pointer <= 6'd0;
      fetch_pointer <= 6'd2;
    end else begin
      count         <= count + {6'b0, push} - {6'b0, pop};
      write_pointer <= write_pointer + {5'b0, push};
      fetch_pointer <= fetch_pointer + {5'b0, pop};
    end

  wire empty         = count == 7'd0;
  wire exactly_one   = count == 7'd1;
  wire more_than_one = |count[6:1];
  wire more_than_two = |count[6:2] | (count[1] & count[0]);

  assign full = count == ORDER_DEPTH;

  // STORAGE
  // Every entry is written here, so the head and next registers are copies of the two oldest.
  // The entry under the write pointer loads the push data in every cycle, which keeps the
  // push decision off the gate enables. It holds no valid slot until the pointer moves on.
  wire [63:0]  write_select = 64'b1 << write_pointer;
  wire [383:0] entries;

  genvar index;
  generate
    for (index = 0; index < ORDER_DEPTH; index = index + 1) begin : entry
      wire      gated_clk;
      reg [5:0] slot;

      clock_gate gate (
          .clk         (clk),
          .rst_n       (rst_n),
          .enable      (write_select[index]),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        slot <= push_slot;

      assign entries[6 * index +: 6] = slot;
    end
  endgenerate

  wire [5:0] fetched = entries[6 * fetch_pointer +: 6];

  // HEAD AND NEXT
  reg [5:0] next;

  always @(posedge clk) begin
    head <= pop ? (more_than_one ? next : push_slot) : (empty ? push_slot : head);
    next <= pop ? (more_than_two ? fetched : push_slot) : (exactly_one ? push_slot : next);
  end

  // HEAD COMPLETE
  // The complete bit of the next head is registered ahead, with a completion that lands in
  // this cycle, so the head-retire loop starts from a flop. A slot that is pushed now has
  // just been allocated and cannot be complete.
  wire head_done = complete_next[head];
  wire next_done = complete_next[next];

  always @(posedge clk)
    if (!rst_n)
      head_ready <= 1'b0;
    else
      head_ready <= pop ? (more_than_one & next_done) : (~empty & head_done);

endmodule
