# ----------------------------------------------------------------------------
# place_repair.tcl
# Setup repair before detailed placement
# ----------------------------------------------------------------------------

# The stock placement stage repairs only slew, capacitance and fanout, so
# setup is repaired here and legalized by the detailed placement after it.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
report_worst_slack -max
report_tns
