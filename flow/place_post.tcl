# ----------------------------------------------------------------------------
# place_post.tcl
# Scan stitch after global placement
# ----------------------------------------------------------------------------

if {[info exists ::env(GRK_NO_SCAN)] && $::env(GRK_NO_SCAN)} {
  puts "Warning: scan stitch skipped (GRK_NO_SCAN)"
} else {
  source $::env(GRK_ROOT)/flow/scan_stitch.tcl
}

# Lockup latches, tie cells and scan-out gates join the supplies here.
global_connect
