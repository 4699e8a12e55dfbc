// AHB-Lite slave with the CONTROL, STATUS, counter and ID registers.
module ahb_registers (
    input             clk,
    input             rst_n,

    input             ahb_hsel,
    input      [11:0] ahb_haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [1:0]  ahb_htrans,
    input             ahb_hwrite,
    input      [2:0]  ahb_hsize,
    input      [31:0] ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input             ahb_hready,
    output reg [31:0] ahb_hrdata,
    output            ahb_hreadyout,
    output            ahb_hresp,

    output reg [3:0]  control,
    output            control_changed,
    input             config_done,
    input             core_active,
    input      [31:0] retired,
    input      [31:0] dropped,
    input      [31:0] errors
);

  // ADDRESS DECODE
  wire       request   = ahb_hsel && ahb_htrans[1];
  wire [2:0] word      = ahb_haddr[4:2];
  wire       mapped    = ahb_haddr[11:5] == 7'd0 && ahb_haddr[1:0] == 2'd0 && word <= 3'd5;
  wire       core_word = word == 3'd2 || word == 3'd3 || word == 3'd4;
  wire       refuse    = ahb_hsize != 3'd2 || !mapped || (core_word && !core_active);

  // ADDRESS PHASE
  // No reset here: an address phase taken while the internal reset is still
  // held must survive it and complete once the reset ends.
  reg phase_valid;
  reg phase_write;
  reg phase_error;
  reg phase_control;

  always @(posedge clk)
    if (ahb_hready) begin
      phase_valid   <= request;
      phase_write   <= ahb_hwrite;
      phase_error   <= refuse;
      phase_control <= word == 3'd0;
    end

  // DATA PHASE
  reg  error_second;
  wire error_first = phase_valid && phase_error && !error_second;

  always @(posedge clk)
    if (!rst_n)
      error_second <= 1'b0;
    else
      error_second <= error_first;

  // A transfer still pending after three cycles in reset was taken before the
  // reset, or is a power-up value. It is released without effect so that a
  // bus whose ready follows this slave can load the master's idle cycles. The
  // count runs during reset, so it has no reset of its own.
  reg  [1:0] reset_wait;
  wire       stale = reset_wait == 2'd3;

  always @(posedge clk)
    if (!rst_n && phase_valid && !ahb_hready)
      reset_wait <= stale ? reset_wait : reset_wait + 2'd1;
    else
      reset_wait <= 2'd0;

  assign ahb_hreadyout = rst_n ? !error_first : (!phase_valid || stale);
  assign ahb_hresp     = rst_n && phase_valid && phase_error;

  // CONTROL
  wire control_write = rst_n && phase_valid && phase_write && phase_control && !phase_error;

  assign control_changed = control_write && ahb_hwdata[3:0] != control;

  always @(posedge clk)
    if (!rst_n)
      control <= 4'd0;
    else if (control_write)
      control <= ahb_hwdata[3:0];

  // READ DATA
  // Read data is sampled at the end of the address phase. A write to CONTROL
  // in the same cycle is forwarded.
  wire [3:0] control_now = control_write ? ahb_hwdata[3:0] : control;
  wire       done_now    = config_done && !control_changed;
  reg [31:0] read_value;

  always @(*)
    case (word)
      3'd0:    read_value = {28'd0, control_now};
      3'd1:    read_value = {30'd0, done_now, core_active};
      3'd2:    read_value = retired;
      3'd3:    read_value = dropped;
      3'd4:    read_value = errors;
      3'd5:    read_value = 32'h524F4231;
      default: read_value = 32'd0;
    endcase

  always @(posedge clk)
    if (ahb_hready && request && !ahb_hwrite)
      ahb_hrdata <= read_value;

endmodule
