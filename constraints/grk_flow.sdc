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

# Scan mode, scan_en and the MBIST enables stay free, so that the shift paths
# get hold repair, the MBIST paths are timed with the functional ones at the
# core clock, and the reset synchronizers' scan bypass from rst_n is timed as
# in the scan modes. Held at 0, scan mode hid that bypass, and the reset tree
# that it drives missed recovery by 0.87 ns in shift and capture. Scan mode
# itself changes only while the clocks are stopped and every mode of sign-off
# holds it constant, so its own paths into the core and register-port clocks
# are not timed.
set_false_path -from [get_clocks tck] -through $scan_mode_output -to [get_clocks {clk axi_aclk}]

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

# With scan mode free, the chain ends reach scan_out through its gates. The
# tester strobes scan_out at least one shift period after a capture pulse, as
# in the capture mode, and the scan simulation asserts it.
set_multicycle_path -setup 5 -end -to $scan_outputs
set_multicycle_path -hold  4 -end -to $scan_outputs
