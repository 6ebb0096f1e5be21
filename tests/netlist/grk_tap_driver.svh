// ----------------------------------------------------------------------------
// grk_tap_driver.svh
// TAP instruction codes and IR and DR scans
// ----------------------------------------------------------------------------

// ============================================================================
// Instructions
// ============================================================================

localparam logic [3:0] IR_CAPTURE      = 4'b0001;
localparam logic [3:0] IR_IDCODE       = 4'b0001;
localparam logic [3:0] IR_BYPASS       = 4'b1111;
localparam logic [3:0] IR_MBIST_START  = 4'b1000;
localparam logic [3:0] IR_SCAN_MODE    = 4'b1001;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;

localparam logic [31:0] IDCODE = 32'h16B4B001;

// ============================================================================
// Scans
// ============================================================================

// tap_tdo holds TDO from the last rising edge of tck. tap_tdo_active counts
// the samples in Exit1 and Update at which TDO was not 0.
logic tap_tdo;
int   tap_tdo_active = 0;

// TMS and TDI change on the falling edge and TDO is sampled on the rising one
task automatic tap_step(input logic mode, input logic data);
  @(negedge tck);
  tms = mode;
  tdi = data;
  @(posedge tck);
  tap_tdo = tdo;
endtask

// From Run-Test/Idle through one IR or DR scan and back to Run-Test/Idle.
// The last falling edge of tck is the one in Update.
task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                        output logic [31:0] data_out);
  data_out = '0;
  tap_step(1'b1, 1'b0);
  if (instruction) begin
    tap_step(1'b1, 1'b0);
  end
  tap_step(1'b0, 1'b0);
  tap_step(1'b0, 1'b0);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data_in[i]);
    data_out[i] = tap_tdo;
  end
  tap_step(1'b1, 1'b0);
  tap_tdo_active += (tap_tdo !== 1'b0);
  tap_step(1'b0, 1'b0);
  tap_tdo_active += (tap_tdo !== 1'b0);
endtask
