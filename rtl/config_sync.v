// Four-phase transfer of CONTROL from the fabric domain to the core domain.
module config_sync (
    input            fabric_clk,
    input            fabric_rst_n,
    input      [3:0] control,
    input            control_changed,
    input            core_active,      // core reset status, synchronized
    output           config_done,

    input            core_clk,
    input            core_rst_n,
    output reg       cfg_valid,
    output reg [3:0] cfg_ordered
);

  // FABRIC HALF
  // The value is sent again after a fabric reset, after every change and
  // after a core reset ends. The data register loads only when a transfer
  // starts, never in reset, so a reset cannot change it under a capture.
  reg       pending;
  reg       request;
  reg [3:0] data;
  reg       acknowledge;           // core flop
  wire      acknowledge_sync;
  wire      start = pending && !request && !acknowledge_sync && core_active;

  always @(posedge fabric_clk)
    if (!fabric_rst_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      pending <= control_changed || !core_active || (pending && !start);
      request <= core_active && (start || (request && !acknowledge_sync));
    end

  always @(posedge fabric_clk)
    if (fabric_rst_n && start)
      data <= control;

  assign config_done = !pending && !request;

  sync_2ff acknowledge_synchronizer (
      .clk   (fabric_clk),
      .rst_n (fabric_rst_n),
      .d     (acknowledge),
      .q     (acknowledge_sync)
  );

  // CORE HALF
  // A request is taken only after it has been seen low since the core reset,
  // so one left over from before the reset is never captured.
  reg  armed;
  wire request_sync;
  wire capture = armed && request_sync && !acknowledge;

  sync_2ff request_synchronizer (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (request),
      .q     (request_sync)
  );

  always @(posedge core_clk)
    if (!core_rst_n) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
      cfg_valid   <= 1'b0;
    end else begin
      armed       <= armed || !request_sync;
      acknowledge <= armed && request_sync;
      cfg_valid   <= cfg_valid || capture;
    end

  always @(posedge core_clk)
    if (capture)
      cfg_ordered <= data;

endmodule
