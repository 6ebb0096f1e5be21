# ----------------------------------------------------------------------------
# floorplan_post.tcl
# Scan flop swap after the floorplan
# ----------------------------------------------------------------------------

# The swap must come before the power grid, on which it fails in this kit.
if {[info exists ::env(GRK_NO_SCAN)] && $::env(GRK_NO_SCAN)} {
  puts "Warning: scan swap skipped (GRK_NO_SCAN)"
} else {
  source $::env(GRK_ROOT)/flow/scan_swap.tcl
}
