// Vault partition of the response reorder buffer.
module rob_vault (
    input          core_clk,
    input          core_rst_n,
    input          test_mode,
    input          scan_en,
    input  [11:0]  scan_in,
    output [11:0]  scan_out,

    output         vault_ready,
    input          vault_alloc_valid,
    input  [63:0]  vault_alloc_header,
    output [5:0]   vault_alloc_slot,

    input          vault_cpl_valid,
    input  [5:0]   vault_cpl_slot,
    input  [2:0]   vault_cpl_flit,
    input  [127:0] vault_cpl_data,

    output         vault_credit,
    output [1:0]   vault_credit_link,

    output         out_valid,
    output         out_first,
    output         out_last,
    output [63:0]  out_header,
    output [127:0] out_data,
    input          out_credit,

    input  [3:0]   tag_credit,

    input          cfg_valid,
    input  [3:0]   cfg_ordered,

    output         stat_retire,
    output         stat_drop,
    output         stat_error
);

  // SCAN
  // Chains are stitched after placement. The partition has no use for test_mode, because
  // its reset arrives already synchronized.
  assign scan_out = 12'b0;

  wire unused_test = test_mode | (|scan_in);

  // RESET
  // The reset is registered here like every other input, which gives the reset tree a
  // whole cycle to reach every flop and clock gate. The flops behind vault_ready,
  // vault_credit, out_valid and the stat outputs also take the pin itself, so that the
  // ports fall quiet a cycle earlier, together with the top's own outputs.
  reg reset_n;

  always @(posedge core_clk)
    reset_n <= core_rst_n;

  // SLOT STATE
  wire [63:0]  slot_allocated;
  wire [63:0]  slot_size;
  wire [127:0] slot_link;
  wire [63:0]  slot_ordered;
  wire [511:0] slot_mask;
  wire [63:0]  slot_complete;
  wire [63:0]  slot_complete_next;
  wire [63:0]  slot_retired;

  wire         alloc_take;
  wire [5:0]   alloc_slot;
  wire [63:0]  alloc_select;
  wire [63:0]  alloc_header;
  wire         alloc_ordered;

  wire [5:0]   cpl_slot;
  wire [63:0]  cpl_select;
  wire [2:0]   cpl_flit;
  wire [7:0]   cpl_flit_select;
  wire [127:0] cpl_data;
  wire         cpl_accept;

  wire [63:0]  retire_hit;
  wire         release_request;
  wire [5:0]   release_slot;
  wire [1:0]   release_link;

  slot_state slot_state (
      .clk             (core_clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .alloc_select    (alloc_select),
      .alloc_size      (alloc_header[13]),
      .alloc_link      (alloc_header[12:11]),
      .alloc_ordered   (alloc_ordered),
      .cpl_select      (cpl_select),
      .cpl_flit_select (cpl_flit_select),
      .retire_hit      (retire_hit),
      .release_valid   (release_request),
      .release_slot    (release_slot),
      .allocated       (slot_allocated),
      .size            (slot_size),
      .link            (slot_link),
      .ordered         (slot_ordered),
      .mask            (slot_mask),
      .complete        (slot_complete),
      .complete_next   (slot_complete_next),
      .retired         (slot_retired)
  );

  // ALLOCATION
  // vault_ready takes the reset pin unregistered, so it falls in the cycle after the reset
  // arrives and not one cycle behind the rest of the partition.
  wire [3:0] list_full;

  slot_allocator slot_allocator (
      .clk                (core_clk),
      .rst_n              (reset_n),
      .pin_rst_n          (core_rst_n),
      .cfg_valid          (cfg_valid & core_rst_n),
      .cfg_ordered        (cfg_ordered),
      .vault_ready        (vault_ready),
      .vault_alloc_valid  (vault_alloc_valid),
      .vault_alloc_header (vault_alloc_header),
      .vault_alloc_slot   (vault_alloc_slot),
      .vault_credit       (vault_credit),
      .vault_credit_link  (vault_credit_link),
      .allocated          (slot_allocated),
      .list_full          (list_full),
      .alloc_take         (alloc_take),
      .alloc_slot         (alloc_slot),
      .alloc_select       (alloc_select),
      .alloc_header       (alloc_header),
      .alloc_ordered      (alloc_ordered),
      .release_request    (release_request),
      .release_link       (release_link),
      .stat_error         (stat_error)
  );

  wire         header_read_enable;
  wire         payload_read_enable;
  wire [5:0]   read_slot;
  wire [2:0]   read_flit;
  wire [63:0]  header_read_data;
  wire [127:0] payload_read_data;

  header_table header_table (
      .clk          (core_clk),
      .write_enable (alloc_take),
      .write_slot   (alloc_slot),
      .write_data   (alloc_header),
      .read_enable  (header_read_enable),
      .read_slot    (read_slot),
      .read_data    (header_read_data)
  );

  // COMPLETION
  completion_writer completion_writer (
      .clk             (core_clk),
      .rst_n           (reset_n),
      .pin_rst_n       (core_rst_n),
      .vault_ready     (vault_ready),
      .vault_cpl_valid (vault_cpl_valid),
      .vault_cpl_slot  (vault_cpl_slot),
      .vault_cpl_flit  (vault_cpl_flit),
      .vault_cpl_data  (vault_cpl_data),
      .allocated       (slot_allocated),
      .size            (slot_size),
      .mask            (slot_mask),
      .cpl_slot        (cpl_slot),
      .cpl_select      (cpl_select),
      .cpl_flit        (cpl_flit),
      .cpl_flit_select (cpl_flit_select),
      .cpl_data        (cpl_data),
      .cpl_accept      (cpl_accept),
      .stat_drop       (stat_drop)
  );

  payload_store payload_store (
      .clk          (core_clk),
      .write_enable (cpl_accept),
      .write_slot   (cpl_slot),
      .write_flit   (cpl_flit),
      .write_data   (cpl_data),
      .read_enable  (payload_read_enable),
      .read_slot    (read_slot),
      .read_flit    (read_flit),
      .read_data    (payload_read_data)
  );

  // RETIREMENT
  wire [3:0]  head_ready;
  wire [23:0] head_slot;
  wire [63:0] unordered_complete;
  wire [3:0]  pop;

  order_lists order_lists (
      .clk                (core_clk),
      .rst_n              (reset_n),
      .scan_en            (scan_en),
      .push_valid         (alloc_take & alloc_ordered),
      .push_link          (alloc_header[12:11]),
      .push_slot          (alloc_slot),
      .pop                (pop),
      .complete           (slot_complete),
      .complete_next      (slot_complete_next),
      .ordered            (slot_ordered),
      .retired            (slot_retired),
      .list_full          (list_full),
      .head_ready         (head_ready),
      .head_slot          (head_slot),
      .unordered_complete (unordered_complete)
  );

  wire       readout_take;
  wire       readout_load;
  wire [5:0] readout_slot;

  retire_arbiter retire_arbiter (
      .clk                (core_clk),
      .rst_n              (reset_n),
      .pin_rst_n          (core_rst_n),
      .scan_en            (scan_en),
      .tag_credit         (tag_credit),
      .head_ready         (head_ready),
      .head_slot          (head_slot),
      .unordered_complete (unordered_complete),
      .link               (slot_link),
      .retired            (slot_retired),
      .readout_take       (readout_take),
      .pop                (pop),
      .retire_hit         (retire_hit),
      .readout_load       (readout_load),
      .readout_slot       (readout_slot),
      .stat_retire        (stat_retire)
  );

  // READOUT
  readout readout (
      .clk                 (core_clk),
      .rst_n               (reset_n),
      .pin_rst_n           (core_rst_n),
      .out_credit          (out_credit),
      .load                (readout_load),
      .load_slot           (readout_slot),
      .take                (readout_take),
      .size                (slot_size),
      .link                (slot_link),
      .header_read_enable  (header_read_enable),
      .payload_read_enable (payload_read_enable),
      .read_slot           (read_slot),
      .read_flit           (read_flit),
      .header_read_data    (header_read_data),
      .payload_read_data   (payload_read_data),
      .out_valid           (out_valid),
      .out_first           (out_first),
      .out_last            (out_last),
      .out_header          (out_header),
      .out_data            (out_data),
      .release_request     (release_request),
      .release_slot        (release_slot),
      .release_link        (release_link)
  );

endmodule
