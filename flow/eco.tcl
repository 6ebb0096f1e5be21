# ----------------------------------------------------------------------------
# eco.tcl
# Last timing and routing repairs on the routed database
# ----------------------------------------------------------------------------

source $::env(GRK_ROOT)/flow/load_routed.tcl

# Slack at both corners and the detailed router's faults
proc report_state {label} {
  extract_like_signoff $::kit_dir/rcx_patterns.rules $::reports/5_5_eco {{slow slow} {fast fast}}
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                     [sta::max_fanout_violation_count]}]
  set faults 0
  drt::check_drc -output_file $::reports/5_5_eco_drc.rpt
  set report [open $::reports/5_5_eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr faults
    }
  }
  close $report
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, limit violations %d, routing faults %d" \
    $label $setup $hold $limits $faults]
  list $setup $hold $limits $faults
}

lassign [report_state "before"] setup hold limits faults
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Repair
# ============================================================================

# Only a database that misses setup or hold, breaks a slew, capacitance or
# fanout limit, or holds routing faults, is changed. Fillers come out for the repair and go back after routing. Nets of
# cells that the repair adds, sizes or moves lose their wires and are routed
# again.
if {$setup < 0.0 || $hold < 0.0 || $limits > 0 || $faults > 0} {
  remove_fillers
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Delay cells for hold drive slowly, so slew, capacitance and fanout are
  # repaired after them.
  global_route -start_incremental
  repair_timing -setup_margin 0.0 -hold_margin 0.02
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr changed
  }
  global_route -end_incremental
  puts "ECO: $changed cells added, sized or moved"

  detailed_route -output_drc $reports/5_5_eco_route_drc.rpt
  filler_placement $fillers
  check_placement -verbose
  global_connect
  report_state "after"
} else {
  puts "ECO: setup, hold, limits and routing are clean, the database is kept as routed"
}

check_antennas

# ============================================================================
# Result
# ============================================================================

write_db $::env(GRK_OUT).odb
