# ----------------------------------------------------------------------------
# grk_crossings.sdc
# Bounds on the core reset and the TAP crossings
# ----------------------------------------------------------------------------

# ============================================================================
# Core reset
# ============================================================================

# rst_n is asynchronous to clk. It reaches the reset synchronizer, and in the
# scan modes the reset pins of the core registers through the bypass, so its
# delay is bounded to one core period and it has no hold check. The input
# delay of 0 only gives the bound a start.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# TAP and core
# ============================================================================

# tck is asynchronous to clk. The MBIST request enters the core through a
# two-flop synchronizer, so its delay is bounded to one core period and it has
# no hold check.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The MBIST done flag enters the TAP through a two-flop synchronizer, and the
# pass, fail and macro index are held while done is high, so these paths are
# bounded to one core period and have no hold check.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
