# ----------------------------------------------------------------------------
# grk_shift.sdc
# Scan shift at 25 MHz
# ----------------------------------------------------------------------------

# The shared parts lie beside this file. A copy read elsewhere by the flow
# finds them under the checkout that GRK_ROOT names.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir grk_clocks.sdc]]} {
    set sdc_dir [file join $::env(GRK_ROOT) constraints]
}

# ============================================================================
# Clocks
# ============================================================================

# In shift the tester drives clk and axi_aclk alike, at 40 ns with the same
# edges.
set core_period          40.0
set register_port_divide 1

source [file join $sdc_dir grk_clocks.sdc]

# ============================================================================
# Mode
# ============================================================================

source [file join $sdc_dir grk_test_controls.sdc]

# Scan mode comes from a TAP register that changes only while clk is stopped,
# so it is held at 1 here as a static signal. It opens the clock gates,
# bypasses the reset synchronizers and turns off every macro. scan_en stays
# free, so both the shift and the capture paths are timed at the shift period.
set_case_analysis 1 $scan_mode_output

# ============================================================================
# Environment, ports and crossings
# ============================================================================

source [file join $sdc_dir grk_environment.sdc]
source [file join $sdc_dir grk_ports.sdc]
source [file join $sdc_dir grk_scan_ports.sdc]
source [file join $sdc_dir grk_crossings.sdc]
