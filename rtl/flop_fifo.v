// Flip-flop FIFO with a clock gate on every entry.
module flop_fifo #(
    parameter WIDTH         = 8,
    parameter DEPTH         = 4,
    parameter POINTER_WIDTH = 2,   // holds DEPTH - 1
    parameter COUNT_WIDTH   = 3    // holds DEPTH
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,

    input                      store,        // write the entry at the tail
    input                      push,         // and keep it
    input  [WIDTH-1:0]         write_data,
    input                      pop,

    output [WIDTH-1:0]         head,
    output                     empty
);

  localparam integer LAST = DEPTH - 1;

  // POINTERS
  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [POINTER_WIDTH-1:0] read_pointer;
  reg [COUNT_WIDTH-1:0]   count;

  wire [POINTER_WIDTH-1:0] write_pointer_next =
      (write_pointer == LAST[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
  wire [POINTER_WIDTH-1:0] read_pointer_next =
      (read_pointer == LAST[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;

  // Push and pop only select among precomputed values, because both can
  // come late from an input port.
  wire [COUNT_WIDTH-1:0] count_up   = count + 1'b1;
  wire [COUNT_WIDTH-1:0] count_down = count - 1'b1;

  always @(posedge clk)
    if (!rst_n) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer  <= {POINTER_WIDTH{1'b0}};
      count         <= {COUNT_WIDTH{1'b0}};
    end else begin
      if (push)
        write_pointer <= write_pointer_next;
      if (pop)
        read_pointer <= read_pointer_next;
      case ({push, pop})
        2'b10:   count <= count_up;
        2'b01:   count <= count_down;
        default: count <= count;
      endcase
    end

  wire full = count == DEPTH[COUNT_WIDTH-1:0];

  assign empty = count == {COUNT_WIDTH{1'b0}};

  // STORAGE
  wire [DEPTH*WIDTH-1:0] entries;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : entry
      wire             entry_clk;
      reg [WIDTH-1:0]  value;

      clock_gate gate (
          .clk         (clk),
          .rst_n       (rst_n),
          .enable      (store && write_pointer == i),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        value <= write_data;

      assign entries[i*WIDTH +: WIDTH] = value;
    end
  endgenerate

  // HEAD
  reg [WIDTH-1:0] head_value;
  integer j;

  // The head is an AND-OR over the decoded pointer. Written as a priority chain, it mapped to
  // about 1,500 more cells over the top's FIFOs.
  always @(*) begin
    head_value = {WIDTH{1'b0}};
    for (j = 0; j < DEPTH; j = j + 1)
      head_value = head_value
                 | ({WIDTH{read_pointer == j[POINTER_WIDTH-1:0]}} & entries[j*WIDTH +: WIDTH]);
  end

  assign head = head_value;

  // CHECKS
  // Checks start once the FIFO has been reset, so a random start is never judged. The flag
  // drives nothing else and is removed in synthesis.
  reg reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (rst_n && reset_seen) begin
      assert (!(store && full && !pop));
      assert (!(push && !store));
      assert (!(pop && empty));
    end

endmodule
