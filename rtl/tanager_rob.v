// Response reorder quadrant with four vault partitions and one response port.
module tanager_rob (
    input          core_clk,
    input          fabric_clk,
    input          core_rst_n,
    input          fabric_rst_n,
    input          test_mode,
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [88:0]  scan_in,         // bits 88 to 48 are stitched after placement
    /* verilator lint_on UNUSEDSIGNAL */
    output [88:0]  scan_out,

    output         vault0_ready,
    input          vault0_alloc_valid,
    input  [63:0]  vault0_alloc_header,
    output [5:0]   vault0_alloc_slot,
    input          vault0_cpl_valid,
    input  [5:0]   vault0_cpl_slot,
    input  [2:0]   vault0_cpl_flit,
    input  [127:0] vault0_cpl_data,
    output         vault0_credit,
    output [1:0]   vault0_credit_link,

    output         vault1_ready,
    input          vault1_alloc_valid,
    input  [63:0]  vault1_alloc_header,
    output [5:0]   vault1_alloc_slot,
    input          vault1_cpl_valid,
    input  [5:0]   vault1_cpl_slot,
    input  [2:0]   vault1_cpl_flit,
    input  [127:0] vault1_cpl_data,
    output         vault1_credit,
    output [1:0]   vault1_credit_link,

    output         vault2_ready,
    input          vault2_alloc_valid,
    input  [63:0]  vault2_alloc_header,
    output [5:0]   vault2_alloc_slot,
    input          vault2_cpl_valid,
    input  [5:0]   vault2_cpl_slot,
    input  [2:0]   vault2_cpl_flit,
    input  [127:0] vault2_cpl_data,
    output         vault2_credit,
    output [1:0]   vault2_credit_link,

    output         vault3_ready,
    input          vault3_alloc_valid,
    input  [63:0]  vault3_alloc_header,
    output [5:0]   vault3_alloc_slot,
    input          vault3_cpl_valid,
    input  [5:0]   vault3_cpl_slot,
    input  [2:0]   vault3_cpl_flit,
    input  [127:0] vault3_cpl_data,
    output         vault3_credit,
    output [1:0]   vault3_credit_link,

    output         rsp_valid,
    input          rsp_ready,
    output         rsp_first,
    output         rsp_last,
    output [63:0]  rsp_header,
    output [255:0] rsp_data,

    output         tag0_valid,
    input          tag0_ready,
    output [10:0]  tag0_id,
    output         tag1_valid,
    input          tag1_ready,
    output [10:0]  tag1_id,
    output         tag2_valid,
    input          tag2_ready,
    output [10:0]  tag2_id,
    output         tag3_valid,
    input          tag3_ready,
    output [10:0]  tag3_id,

    input          ahb_hsel,
    input  [11:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [2:0]   ahb_hburst,
    input  [3:0]   ahb_hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output [31:0]  ahb_hrdata,
    output         ahb_hreadyout,
    output         ahb_hresp
);

  // RESETS
  wire        core_reset_n;
  wire [3:0]  partition_reset_n;
  wire        fabric_reset_n;
  wire        core_active;
  wire        cfg_valid;
  wire [3:0]  cfg_ordered;
  wire [3:0]  partition_cfg_valid;
  wire [15:0] partition_cfg_ordered;

  reset_control reset_control (
      .core_clk              (core_clk),
      .core_rst_n            (core_rst_n),
      .fabric_clk            (fabric_clk),
      .fabric_rst_n          (fabric_rst_n),
      .test_mode             (test_mode),
      .core_reset_n          (core_reset_n),
      .partition_reset_n     (partition_reset_n),
      .cfg_valid             (cfg_valid),
      .cfg_ordered           (cfg_ordered),
      .partition_cfg_valid   (partition_cfg_valid),
      .partition_cfg_ordered (partition_cfg_ordered),
      .fabric_reset_n        (fabric_reset_n),
      .core_active           (core_active)
  );

  // PARTITIONS
  wire [3:0]   out_valid;
  wire [3:0]   out_first;
  wire [3:0]   out_last;
  wire [255:0] out_header;
  wire [511:0] out_data;
  wire [3:0]   out_credit;
  wire [15:0]  tag_credit;
  wire [3:0]   stat_retire;
  wire [3:0]   stat_drop;
  wire [3:0]   stat_error;

  rob_vault u_vault0 (
      .core_clk           (core_clk),
      .core_rst_n         (partition_reset_n[0]),
      .test_mode          (test_mode),
      .scan_en            (scan_en),
      .scan_in            (scan_in[11:0]),
      .scan_out           (scan_out[11:0]),
      .vault_ready        (vault0_ready),
      .vault_alloc_valid  (vault0_alloc_valid),
      .vault_alloc_header (vault0_alloc_header),
      .vault_alloc_slot   (vault0_alloc_slot),
      .vault_cpl_valid    (vault0_cpl_valid),
      .vault_cpl_slot     (vault0_cpl_slot),
      .vault_cpl_flit     (vault0_cpl_flit),
      .vault_cpl_data     (vault0_cpl_data),
      .vault_credit       (vault0_credit),
      .vault_credit_link  (vault0_credit_link),
      .out_valid          (out_valid[0]),
      .out_first          (out_first[0]),
      .out_last           (out_last[0]),
      .out_header         (out_header[63:0]),
      .out_data           (out_data[127:0]),
      .out_credit         (out_credit[0]),
      .tag_credit         (tag_credit[3:0]),
      .cfg_valid          (partition_cfg_valid[0]),
      .cfg_ordered        (partition_cfg_ordered[3:0]),
      .stat_retire        (stat_retire[0]),
      .stat_drop          (stat_drop[0]),
      .stat_error         (stat_error[0])
  );

  rob_vault u_vault1 (
      .core_clk           (core_clk),
      .core_rst_n         (partition_reset_n[1]),
      .test_mode          (test_mode),
      .scan_en            (scan_en),
      .scan_in            (scan_in[23:12]),
      .scan_out           (scan_out[23:12]),
      .vault_ready        (vault1_ready),
      .vault_alloc_valid  (vault1_alloc_valid),
      .vault_alloc_header (vault1_alloc_header),
      .vault_alloc_slot   (vault1_alloc_slot),
      .vault_cpl_valid    (vault1_cpl_valid),
      .vault_cpl_slot     (vault1_cpl_slot),
      .vault_cpl_flit     (vault1_cpl_flit),
      .vault_cpl_data     (vault1_cpl_data),
      .vault_credit       (vault1_credit),
      .vault_credit_link  (vault1_credit_link),
      .out_valid          (out_valid[1]),
      .out_first          (out_first[1]),
      .out_last           (out_last[1]),
      .out_header         (out_header[127:64]),
      .out_data           (out_data[255:128]),
      .out_credit         (out_credit[1]),
      .tag_credit         (tag_credit[7:4]),
      .cfg_valid          (partition_cfg_valid[1]),
      .cfg_ordered        (partition_cfg_ordered[7:4]),
      .stat_retire        (stat_retire[1]),
      .stat_drop          (stat_drop[1]),
      .stat_error         (stat_error[1])
  );

  rob_vault u_vault2 (
      .core_clk           (core_clk),
      .core_rst_n         (partition_reset_n[2]),
      .test_mode          (test_mode),
      .scan_en            (scan_en),
      .scan_in            (scan_in[35:24]),
      .scan_out           (scan_out[35:24]),
      .vault_ready        (vault2_ready),
      .vault_alloc_valid  (vault2_alloc_valid),
      .vault_alloc_header (vault2_alloc_header),
      .vault_alloc_slot   (vault2_alloc_slot),
      .vault_cpl_valid    (vault2_cpl_valid),
      .vault_cpl_slot     (vault2_cpl_slot),
      .vault_cpl_flit     (vault2_cpl_flit),
      .vault_cpl_data     (vault2_cpl_data),
      .vault_credit       (vault2_credit),
      .vault_credit_link  (vault2_credit_link),
      .out_valid          (out_valid[2]),
      .out_first          (out_first[2]),
      .out_last           (out_last[2]),
      .out_header         (out_header[191:128]),
      .out_data           (out_data[383:256]),
      .out_credit         (out_credit[2]),
      .tag_credit         (tag_credit[11:8]),
      .cfg_valid          (partition_cfg_valid[2]),
      .cfg_ordered        (partition_cfg_ordered[11:8]),
      .stat_retire        (stat_retire[2]),
      .stat_drop          (stat_drop[2]),
      .stat_error         (stat_error[2])
  );

  rob_vault u_vault3 (
      .core_clk           (core_clk),
      .core_rst_n         (partition_reset_n[3]),
      .test_mode          (test_mode),
      .scan_en            (scan_en),
      .scan_in            (scan_in[47:36]),
      .scan_out           (scan_out[47:36]),
      .vault_ready        (vault3_ready),
      .vault_alloc_valid  (vault3_alloc_valid),
      .vault_alloc_header (vault3_alloc_header),
      .vault_alloc_slot   (vault3_alloc_slot),
      .vault_cpl_valid    (vault3_cpl_valid),
      .vault_cpl_slot     (vault3_cpl_slot),
      .vault_cpl_flit     (vault3_cpl_flit),
      .vault_cpl_data     (vault3_cpl_data),
      .vault_credit       (vault3_credit),
      .vault_credit_link  (vault3_credit_link),
      .out_valid          (out_valid[3]),
      .out_first          (out_first[3]),
      .out_last           (out_last[3]),
      .out_header         (out_header[255:192]),
      .out_data           (out_data[511:384]),
      .out_credit         (out_credit[3]),
      .tag_credit         (tag_credit[15:12]),
      .cfg_valid          (partition_cfg_valid[3]),
      .cfg_ordered        (partition_cfg_ordered[15:12]),
      .stat_retire        (stat_retire[3]),
      .stat_drop          (stat_drop[3]),
      .stat_error         (stat_error[3])
  );

  // Top chains are stitched after placement
  assign scan_out[88:48] = 41'd0;

  // MERGE
  wire         write_valid;
  wire [6:0]   write_address;
  wire         write_last;
  wire [255:0] write_data;
  wire         entry_freed;
  wire         response_read;
  wire [63:0]  head_header;
  wire [1:0]   head_partition;
  wire         head_pop;

  response_merge response_merge (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .out_valid      (out_valid),
      .out_first      (out_first),
      .out_last       (out_last),
      .out_header     (out_header),
      .out_data       (out_data),
      .out_credit     (out_credit),
      .write_valid    (write_valid),
      .write_address  (write_address),
      .write_last     (write_last),
      .write_data     (write_data),
      .entry_freed    (entry_freed),
      .response_read  (response_read),
      .head_header    (head_header),
      .head_partition (head_partition),
      .head_pop       (head_pop)
  );

  // STAGING
  wire         port_room;
  wire         beat_valid;
  wire         beat_first;
  wire         beat_last;
  wire [255:0] beat_data;
  wire         beat_accept;

  staging_fifo staging_fifo (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .write_valid   (write_valid),
      .write_address (write_address),
      .write_last    (write_last),
      .write_data    (write_data),
      .port_room     (port_room),
      .entry_freed   (entry_freed),
      .response_read (response_read),
      .beat_valid    (beat_valid),
      .beat_first    (beat_first),
      .beat_last     (beat_last),
      .beat_data     (beat_data),
      .beat_accept   (beat_accept)
  );

  // RESPONSE PORT
  wire        tag_push;
  wire [1:0]  tag_link;
  wire [10:0] tag_id;
  wire [1:0]  tag_partition;

  response_port response_port (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .beat_valid     (beat_valid),
      .beat_first     (beat_first),
      .beat_last      (beat_last),
      .beat_data      (beat_data),
      .beat_accept    (beat_accept),
      .entry_freed    (entry_freed),
      .port_room      (port_room),
      .head_header    (head_header),
      .head_partition (head_partition),
      .head_pop       (head_pop),
      .rsp_valid      (rsp_valid),
      .rsp_ready      (rsp_ready),
      .rsp_first      (rsp_first),
      .rsp_last       (rsp_last),
      .rsp_header     (rsp_header),
      .rsp_data       (rsp_data),
      .tag_push       (tag_push),
      .tag_link       (tag_link),
      .tag_id         (tag_id),
      .tag_partition  (tag_partition)
  );

  // TAG RETURN
  wire [3:0]  tag_valid;
  wire [43:0] tag_id_out;

  tag_return tag_return (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .tag_push      (tag_push),
      .tag_link      (tag_link),
      .tag_id        (tag_id),
      .tag_partition (tag_partition),
      .tag_valid     (tag_valid),
      .tag_ready     ({tag3_ready, tag2_ready, tag1_ready, tag0_ready}),
      .tag_id_out    (tag_id_out),
      .tag_credit    (tag_credit)
  );

  assign {tag3_valid, tag2_valid, tag1_valid, tag0_valid} = tag_valid;
  assign {tag3_id, tag2_id, tag1_id, tag0_id}             = tag_id_out;

  // REGISTERS
  wire [3:0]  control;
  wire        control_changed;
  wire        config_done;
  wire [31:0] retired;
  wire [31:0] dropped;
  wire [31:0] errors;
  wire        counters_valid;

  ahb_registers ahb_registers (
      .clk             (fabric_clk),
      .rst_n           (fabric_reset_n),
      .ahb_hsel        (ahb_hsel),
      .ahb_haddr       (ahb_haddr),
      .ahb_htrans      (ahb_htrans),
      .ahb_hwrite      (ahb_hwrite),
      .ahb_hsize       (ahb_hsize),
      .ahb_hwdata      (ahb_hwdata),
      .ahb_hready      (ahb_hready),
      .ahb_hrdata      (ahb_hrdata),
      .ahb_hreadyout   (ahb_hreadyout),
      .ahb_hresp       (ahb_hresp),
      .control         (control),
      .control_changed (control_changed),
      .config_done     (config_done),
      .core_active     (core_active && counters_valid),
      .retired         (retired),
      .dropped         (dropped),
      .errors          (errors)
  );

  // DOMAIN CROSSINGS
  config_sync config_sync (
      .fabric_clk      (fabric_clk),
      .fabric_rst_n    (fabric_reset_n),
      .control         (control),
      .control_changed (control_changed),
      .core_active     (core_active),
      .config_done     (config_done),
      .core_clk        (core_clk),
      .core_rst_n      (core_reset_n),
      .cfg_valid       (cfg_valid),
      .cfg_ordered     (cfg_ordered)
  );

  status_sync status_sync (
      .core_clk       (core_clk),
      .core_rst_n     (core_reset_n),
      .stat_retire    (stat_retire),
      .stat_drop      (stat_drop),
      .stat_error     (stat_error),
      .fabric_clk     (fabric_clk),
      .fabric_rst_n   (fabric_reset_n),
      .core_active    (core_active),
      .retired        (retired),
      .dropped        (dropped),
      .errors         (errors),
      .counters_valid (counters_valid)
  );

endmodule
