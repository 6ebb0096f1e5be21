# ----------------------------------------------------------------------------
# grk_capture.sdc
# Scan capture at the core clock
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
# so it is held at 1 here as a static signal. It opens the clock gates,
# bypasses the reset synchronizers and turns off every macro.
set_case_analysis 1 $scan_mode_output

# The scan enable is low for the capture pulses, so no register samples the
# scan inputs, which the tester holds low as well.
set_case_analysis 0 [get_ports {scan_en scan_in*}]

# ============================================================================
# Environment, ports and crossings
# ============================================================================

source [file join $sdc_dir grk_environment.sdc]
source [file join $sdc_dir grk_ports.sdc]
source [file join $sdc_dir grk_scan_ports.sdc]
source [file join $sdc_dir grk_crossings.sdc]

# ============================================================================
# Scan ports
# ============================================================================

# The tester strobes scan_out only in shift, at least one 40 ns shift period
# after a capture pulse. Five core periods bound it no looser than shift does.
set_multicycle_path -setup 5 -end -to [get_ports scan_out*]
set_multicycle_path -hold  4 -end -to [get_ports scan_out*]
