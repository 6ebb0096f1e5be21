# ----------------------------------------------------------------------------
# grk_func.sdc
# Functional mode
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
# so it is held at 0 here as a static signal.
set_case_analysis 0 $scan_mode_output

# The scan enable and scan inputs are held low by the test controller outside
# the scan modes.
set_case_analysis 0 [get_ports {scan_en scan_in*}]

# MBIST is idle. Its collars hold BIST_EN and BIST_MEN of every macro port at
# 0, which turns off the macros' BIST pin checks.
set_case_analysis 0 $macro_bist_enables

# ============================================================================
# Environment, ports and crossings
# ============================================================================

source [file join $sdc_dir grk_environment.sdc]
source [file join $sdc_dir grk_ports.sdc]
source [file join $sdc_dir grk_crossings.sdc]
