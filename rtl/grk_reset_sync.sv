// ----------------------------------------------------------------------------
// grk_reset_sync.sv
// Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module grk_reset_sync #(
  parameter logic LATE_OUTPUT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic rst_late_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assertion is synchronous as well as release, so that no reset edge reaches
  // the other core clock domain untimed.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  if (LATE_OUTPUT) begin : g_late
    always_ff @(posedge clk) begin
      stage3 <= stage2;
    end
  end else begin : g_no_late
    assign stage3 = stage2;
  end

  // Scan bypass
  assign rst_n      = scan_mode ? rst_in_n : stage2;
  assign rst_late_n = scan_mode ? rst_in_n : stage3;

endmodule
