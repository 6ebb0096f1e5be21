# ----------------------------------------------------------------------------
# grk_flow.sdc
# Synthesis, placement and routing at the core clock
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

set core_period          7.14
set register_port_divide 2

source [file join $sdc_dir grk_clocks.sdc]

# ============================================================================
# Mode
# ============================================================================

source [file join $sdc_dir grk_test_controls.sdc]

# Scan mode comes from a TAP register that changes only while clk is stopped,
# so it is held at 0 here as a static signal. scan_en and the MBIST enables
# stay free, so that the shift paths get hold repair and the MBIST paths are
# timed with the functional ones at the core clock.
set_case_analysis 0 $scan_mode_output

# ============================================================================
# Environment, ports and crossings
# ============================================================================

source [file join $sdc_dir grk_environment.sdc]
source [file join $sdc_dir grk_ports.sdc]
source [file join $sdc_dir grk_scan_ports.sdc]
source [file join $sdc_dir grk_crossings.sdc]

# ============================================================================
# Scan inputs
# ============================================================================

# scan_en and scan_in change only at the 40 ns shift rate. Five core periods
# bound them no looser than shift does.
set_multicycle_path -setup 5 -end -from $scan_inputs
set_multicycle_path -hold  4 -end -from $scan_inputs
