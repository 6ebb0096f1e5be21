# ----------------------------------------------------------------------------
# grk_clocks.sdc
# Core, register port and TAP clocks
# ----------------------------------------------------------------------------

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period $core_period [get_ports clk]

# ============================================================================
# Register port clock
# ============================================================================

# axi_aclk is made outside from clk and enters on its own pin, with its rising
# edges on rising edges of clk. It is declared as a clock generated at that pin
# so that every path between the two clocks is timed as a synchronous path.
create_generated_clock -name axi_aclk \
    -source [get_ports clk] \
    -divide_by $register_port_divide \
    [get_ports axi_aclk]

# ============================================================================
# TAP clock
# ============================================================================

create_clock -name tck -period 50.0 [get_ports tck]

# ============================================================================
# Uncertainty and propagation
# ============================================================================

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
