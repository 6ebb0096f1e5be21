// ----------------------------------------------------------------------------
// grk_tb_enable_rule.sv
// Macro enable rule, the cycle after a BIST_EN change
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module grk_tb_enable_rule #(
  parameter int PORTS = 1
) (
  input logic [1:0] clock,
  input logic [1:0] men,
  input logic [1:0] bist_en,
  input logic [1:0] bist_men
);

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    realtime change_time;
    bit      changed;

    initial begin
      change_time = 0.0;
      changed     = 1'b0;
    end

    // Edges rather than a change, so that Verilator keeps it a process
    always @(posedge bist_en[port] or negedge bist_en[port]) begin
      change_time = $realtime;
      changed     = 1'b1;
    end

    // The model itself covers the launching edge and the next one. An access
    // at the edge after those uses an enable driven in the cycle after the
    // change, which the rule forbids as well.
    always @(posedge clock[port]) begin
      if (grk_tb_pkg::checks_on && changed && (men[port] || bist_men[port]) &&
          $realtime - change_time >= 1.5 * grk_tb_pkg::clock_period_ns &&
          $realtime - change_time < 2.5 * grk_tb_pkg::clock_period_ns) begin
        grk_tb_pkg::rule_violations++;
        $error("%m: access at %0t in the cycle after BIST_EN changed at %0t", $time, change_time);
      end
    end

  end

endmodule

bind grk_tb_sram_core grk_tb_enable_rule #(
  .PORTS (PORTS)
) u_enable_rule (
  .clock    (clock_mux),
  .men      (men),
  .bist_en  (bist_en),
  .bist_men (bist_men)
);
