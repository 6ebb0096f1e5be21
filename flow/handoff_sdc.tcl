# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Clock arrivals behind the port budgets of one mode and corner
# ----------------------------------------------------------------------------

set kit_dir  $::env(KIT_DIR)
set sram_dir $::env(GRK_SRAM_DIR)
set mode     $::env(GRK_MODE)
set corner   $::env(GRK_CORNER)

# ============================================================================
# Layout, libraries and parasitics of the corner
# ============================================================================

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(GRK_MACROS) {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(GRK_DEF)

set cell_libs  [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set macro_libs [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

read_liberty $kit_dir/lib/sg13g2_stdcell_[dict get $cell_libs $corner].lib
foreach macro $::env(GRK_MACROS) {
  read_liberty $sram_dir/lib/${macro}_[dict get $macro_libs $corner].lib
}
read_spef $::env(GRK_SPEF)

# ============================================================================
# Mode constraints
# ============================================================================

# The mode's own constraints are read as sign-off reads them, one corner a
# session, so the arrival helper makes the same choice of reference register.
set ::clock_tree_built 1
source $::env(GRK_ROOT)/constraints/grk_$mode.sdc

# ============================================================================
# Arrivals
# ============================================================================

# For each clock, the helper's own reference register at this corner, the mean
# arrival and the rising arrival at every register it averages, in ns. They
# are read through the helper's inner procedures, so they are exactly what it
# ranks, and the writer stops where its own ranking disagrees with the
# helper's choice. The writer then picks one register for all corners.
set report [open $::env(GRK_ARRIVALS) w]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  lassign [::clock_arrival::measure $name] name pins means
  if {[dict size $means] != 1} {
    error "$name: expected the arrivals of one corner, found [dict size $means]"
  }
  set mean [lindex [dict values $means] 0]
  set reference [dict get [at_mean_arrival $name] -reference_pin]

  puts $report [join [list mean $name [format %.9f [expr {$mean * 1e9}]]] \t]
  puts $report [join [list chosen $name [get_full_name $reference]] \t]
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set time [lindex [dict values [dict get $rising $name]] 0]
    puts $report [join [list arrival $name [get_full_name $pin] [format %.9f [expr {$time * 1e9}]]] \t]
  }
}
close $report
