// Event counters of the partitions and their copy into the fabric domain.
module status_sync (
    input              core_clk,
    input              core_rst_n,
    input      [3:0]   stat_retire,    // partition N in bit N
    input      [3:0]   stat_drop,
    input      [3:0]   stat_error,

    input              fabric_clk,
    input              fabric_rst_n,
    input              core_active,    // core reset status, synchronized
    output reg [31:0]  retired,
    output reg [31:0]  dropped,
    output reg [31:0]  errors,
    output reg         counters_valid  // copies taken since the core left reset
);

  // EVENT INPUT REGISTER
  reg [3:0] retire_q;
  reg [3:0] drop_q;
  reg [3:0] error_q;

  always @(posedge core_clk)
    if (!core_rst_n) begin
      retire_q <= 4'd0;
      drop_q   <= 4'd0;
      error_q  <= 4'd0;
    end else begin
      retire_q <= stat_retire;
      drop_q   <= stat_drop;
      error_q  <= stat_error;
    end

  // COUNTERS
  reg [31:0] retired_count;
  reg [31:0] dropped_count;
  reg [31:0] error_count;

  function [31:0] ones(input [3:0] events);
    ones = {31'd0, events[0]} + {31'd0, events[1]} + {31'd0, events[2]} + {31'd0, events[3]};
  endfunction

  always @(posedge core_clk)
    if (!core_rst_n) begin
      retired_count <= 32'd0;
      dropped_count <= 32'd0;
      error_count   <= 32'd0;
    end else begin
      retired_count <= retired_count + ones(retire_q);
      dropped_count <= dropped_count + ones(drop_q);
      error_count   <= error_count + ones(error_q);
    end

  // CORE HALF
  // A new snapshot is taken whenever the previous transfer has finished, and
  // only then, so the fabric never samples it while it changes.
  reg        request;
  reg [95:0] snapshot;
  reg        acknowledge;          // fabric flop
  wire       acknowledge_sync;
  wire       start = !request && !acknowledge_sync;

  always @(posedge core_clk)
    if (!core_rst_n)
      request <= 1'b0;
    else
      request <= start || (request && !acknowledge_sync);

  always @(posedge core_clk)
    if (core_rst_n && start)
      snapshot <= {error_count, dropped_count, retired_count};

  sync_2ff acknowledge_synchronizer (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (acknowledge),
      .q     (acknowledge_sync)
  );

  // FABRIC HALF
  // After either reset the first transfer may carry a snapshot taken before
  // it, so the copies count as valid only from a request that rose after the
  // fabric half saw the core active and the request low.
  reg  fresh;
  wire request_sync;
  wire capture = request_sync && !acknowledge;

  sync_2ff request_synchronizer (
      .clk   (fabric_clk),
      .rst_n (fabric_rst_n),
      .d     (request),
      .q     (request_sync)
  );

  always @(posedge fabric_clk)
    if (!fabric_rst_n) begin
      acknowledge    <= 1'b0;
      fresh          <= 1'b0;
      counters_valid <= 1'b0;
    end else begin
      acknowledge    <= request_sync;
      fresh          <= core_active && (fresh || !request_sync);
      counters_valid <= core_active && (counters_valid || (capture && fresh));
    end

  always @(posedge fabric_clk)
    if (capture)
      {errors, dropped, retired} <= snapshot;

endmodule
