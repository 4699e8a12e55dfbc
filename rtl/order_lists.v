// Per-link order lists and the set of complete unordered slots.
module order_lists (
    input          clk,
    input          rst_n,
    input          scan_en,

    input          push_valid,
    input  [1:0]   push_link,
    input  [5:0]   push_slot,
    input  [3:0]   pop,

    input  [63:0]  complete,
    input  [63:0]  complete_next,
    input  [63:0]  ordered,
    input  [63:0]  retired,

    output [3:0]   list_full,
    output [3:0]   head_ready,
    output [23:0]  head_slot,
    output [63:0]  unordered_complete
);

  // LINK LISTS
  wire [3:0] push_select = {3'b0, push_valid} << push_link;

  genvar link;
  generate
    for (link = 0; link < 4; link = link + 1) begin : list
      wire [5:0] head;

      link_order_list order_list (
          .clk            (clk),
          .rst_n          (rst_n),
          .scan_en        (scan_en),
          .push           (push_select[link]),
          .push_slot      (push_slot),
          .pop            (pop[link]),
          .complete_next  (complete_next),
          .head_ready     (head_ready[link]),
          .head           (head),
          .full           (list_full[link])
      );

      assign head_slot[6 * link +: 6] = head;
    end
  endgenerate

  // UNORDERED SET
  assign unordered_complete = complete & ~ordered & ~retired;

endmodule
