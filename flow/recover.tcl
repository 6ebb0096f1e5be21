# ----------------------------------------------------------------------------
# recover.tcl
# Power recovery on the routed database
# ----------------------------------------------------------------------------

source $::env(GRK_ROOT)/flow/load_routed.tcl

# The routed nets take sign-off's parasitics, one file a corner. Nets that
# the steps below add or change are estimated from the fitted layer values
# until the extraction at the end.
read_spef -corner slow $::env(GRK_SPEF_SLOW)
read_spef -corner fast $::env(GRK_SPEF_FAST)

proc corner_slack {corner path_delay} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay $path_delay -scenes $corner] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

proc report_state {label} {
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                     [sta::max_fanout_violation_count]}]
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks [corner_slack $corner max] [corner_slack $corner min]
  }
  lassign $slacks slow_setup slow_hold fast_setup fast_hold
  puts [format "Recovery %s: setup %.3f / %.3f ns, hold %.3f / %.3f ns (slow / fast),\
    limit violations %d, %d cells" $label $slow_setup $fast_setup $slow_hold $fast_hold \
    $limits [dict size [masters]]]
}

proc masters {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      dict set result [$inst getName] [$master getName]
    }
  }
  return $result
}

proc count_changes {label before} {
  set added   0
  set resized 0
  set after [masters]
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $master} {
      incr resized
    }
  }
  set removed 0
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  puts "Recovery $label: $added cells added, $resized resized, $removed removed"
  list $added $resized $removed
}

report_state "before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Rerouting and extraction
# ============================================================================

# Placement and connections as routed, to find what must be routed again
proc snapshot {} {
  set ::placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      dict set ::connections [$net getName] [lsort $pins]
    }
  }
}

proc unchanged {inst} {
  set name [$inst getName]
  expr {[dict exists $::placed $name] &&
        [dict get $::placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}
}

# Cells that kept their place and size are locked, so that only new and
# resized cells move. Nets then lose their wires where their pins changed or
# a cell on them was added, moved or resized.
proc route_changes {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    set changed 0
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![unchanged [$iterm getInst]]} {
        set changed 1
      }
    }
    if {$changed || ![dict exists $::connections [$net getName]] ||
        [dict get $::connections [$net getName]] ne [lsort $pins]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  global_route -end_incremental
  puts "Recovery: $rerouted nets routed again"

  detailed_route -output_drc $::reports/5_4_recover_route_drc.rpt
  filler_placement $::fillers
  check_placement -verbose
  global_connect
}

# Extracted as sign-off extracts, and read back at both corners
proc extract_corners {} {
  extract_like_signoff $::kit_dir/rcx_patterns.rules $::reports/5_4_recover {{slow slow} {fast fast}}
}

remove_fillers
snapshot
set block [ord::get_db_block]
global_route -start_incremental

# ============================================================================
# Buffers that the parasitics do not need
# ============================================================================

# A buffer or delay cell on a data net is a candidate. It stays where hold
# slack through it, at either corner, is less than its own delay there plus
# this margin, because taking it out would leave that path short.
set hold_keep 0.05

# Slack and delay over both corners settle most cells at once. The rest are
# judged a corner at a time on the worst hold path through the cell, whose
# own arrivals give the cell's delay on that path.
proc short_at_corner {input output} {
  foreach corner {slow fast} {
    foreach end [find_timing_paths -through $output -path_delay min -scenes $corner] {
      set arrivals [dict create]
      foreach point [get_property $end points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set delay [expr {[dict get $arrivals $output] - [dict get $arrivals $input]}]
      if {[get_property $end slack] < $delay + $::hold_keep} {
        return 1
      }
    }
  }
  return 0
}

proc data_net {net} {
  expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0 &&
        ![$net isDoNotTouch]}
}

proc slack_or_infinite {pin property} {
  set slack [get_property $pin $property]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

set judged    {}
set kept_hold 0
set skipped   0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set input  [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set input_net  [[$inst findITerm [get_property $input name]] getNet]
  set output_net [[$inst findITerm [get_property $output name]] getNet]
  if {[$inst isDoNotTouch] || ![data_net $input_net] || ![data_net $output_net] ||
      [get_property $input is_clock]} {
    incr skipped
    continue
  }

  set hold [slack_or_infinite $output slack_min]
  set delay 0.0
  foreach edge [get_timing_edges -from $input -to $output] {
    foreach property {delay_max_rise delay_max_fall} {
      set delay [expr {max($delay, [get_property $edge $property])}]
    }
  }
  if {$hold < $delay + $hold_keep && [short_at_corner [get_full_name $input] [get_full_name $output]]} {
    incr kept_hold
    continue
  }
  lappend judged [list $name [slack_or_infinite $output slack_max] [$input_net getName] \
    [$output_net getName]]
}

# Taking a buffer out joins its two nets, and the driver of the upper one
# takes the load of the lower one. Its slew and the added delay are judged
# as drive resistance times capacitance at the slow corner. The joined net
# must keep within the fanout limit, the smallest output capacitance limit
# of the cells (0.3 pF) and the transition limit (2.5 ns), each less the
# 20% that repair keeps in hand, and the driver must keep this much setup
# slack. Nets with block pins keep their buffers, because the SRAM inputs
# have tighter slew limits and the tightest hold. Buffers with the most
# setup slack go first.
set fanout_limit 8
set cap_limit    0.24
set slew_limit   2.0
set setup_keep   0.6

proc net_root {net} {
  while {[dict exists $::joined $net]} {
    set net [dict get $::joined $net]
  }
  return $net
}

# Loads, capacitance, block pins and driver pin of a net as routed
proc net_state {name} {
  if {![dict exists $::nets $name]} {
    set loads  0
    set blocks 0
    set driver ""
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set blocks 1
      }
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    dict set ::nets $name [list $loads [get_property [get_nets $name] capacitance] $blocks $driver]
  }
  dict get $::nets $name
}

proc drive_resistance {pin} {
  set port [get_property $pin liberty_port]
  set key  "[get_property [get_property $port lib_cell] name]/[get_property $port name]"
  if {![dict exists $::resistances $key]} {
    set worst 0.0
    foreach port [get_lib_pins */$key] {
      set worst [expr {max($worst, [get_property $port drive_resistance])}]
    }
    dict set ::resistances $key $worst
  }
  dict get $::resistances $key
}

set joined      [dict create]
set nets        [dict create]
set resistances [dict create]
set spent       [dict create]
set candidates  {}
set kept_limit  0
set kept_setup  0
foreach entry [lsort -real -decreasing -index 1 $judged] {
  lassign $entry name _ input_net output_net
  set upper [net_root $input_net]
  set lower [net_root $output_net]
  lassign [net_state $upper] upper_loads upper_cap upper_blocks driver
  lassign [net_state $lower] lower_loads lower_cap lower_blocks
  set loads [expr {$upper_loads - 1 + $lower_loads}]
  set cap   [expr {$upper_cap + $lower_cap}]
  if {$driver eq "" || $upper_blocks || $lower_blocks} {
    incr kept_limit
    continue
  }
  set resistance [drive_resistance [get_pins $driver]]
  if {$loads > $fanout_limit || $cap > $cap_limit || $resistance * $cap > $slew_limit} {
    incr kept_limit
    continue
  }
  set added [expr {$resistance * $lower_cap}]
  if {[dict exists $spent $upper]} {
    set added [expr {$added + [dict get $spent $upper]}]
  }
  if {[slack_or_infinite [get_pins $driver] slack_max] - $added < $setup_keep} {
    incr kept_setup
    continue
  }
  dict set joined $lower $upper
  dict set nets   $upper [list $loads $cap 0 $driver]
  dict set spent  $upper $added
  lappend candidates $name
}
puts "Recovery: [llength $candidates] buffers and delay cells to take out, $kept_hold kept for hold,\
  $kept_setup for setup, $kept_limit for limits, $skipped on clock, port or dont_touch nets"

# An empty or unmatched list would take out every buffer, the clock tree
# too, so every name must resolve and the clock buffers are counted again.
proc clock_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          incr count
        }
      }
    }
  }
  return $count
}

set clock_count [clock_buffers]
set masters_start [masters]
if {[llength $candidates] > 0} {
  set cells [get_cells $candidates]
  if {[llength $cells] != [llength $candidates]} {
    error "[llength $candidates] buffers chosen but [llength $cells] found"
  }
  remove_buffers $cells
}
if {[clock_buffers] != $clock_count} {
  error "the clock tree lost buffers: $clock_count before, [clock_buffers] after"
}
lassign [count_changes "buffer removal" $masters_start] _ _ removed
report_state "after removal"

# ============================================================================
# Repair of what the removal broke
# ============================================================================

# The setup margin covers the nets that are routed again, which stay
# estimated until the extraction. The unchanged nets carry sign-off's
# parasitics, the slow corner's 1.12 times capacitance among them.
set setup_margin 0.1
set hold_margin  0.02

set masters_removed [masters]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
lassign [count_changes "repair" $masters_removed] added_again
report_state "after repair"

# ============================================================================
# Downsizing off the critical paths
# ============================================================================

set masters_repaired [masters]
repair_timing -recover_power 100 -setup_margin $setup_margin
count_changes "power recovery" $masters_repaired
report_state "after power recovery"

# ============================================================================
# Legalization, routing and extraction
# ============================================================================

route_changes
extract_corners
report_state "routed"

# A joined net can be routed longer than its estimate. One more round of
# repair then runs on the extracted parasitics.
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                   [sta::max_fanout_violation_count]}]
if {[corner_slack slow max] < 0.0 || [corner_slack fast max] < 0.0 ||
    [corner_slack slow min] < 0.0 || [corner_slack fast min] < 0.0 || $limits > 0} {
  remove_fillers
  snapshot
  global_route -start_incremental
  set masters_routed [masters]
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  lassign [count_changes "repair after routing" $masters_routed] added_routed
  incr added_again $added_routed
  route_changes
  extract_corners
}

# ============================================================================
# Result
# ============================================================================

report_state "after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas

drt::check_drc -output_file $reports/5_4_recover_drc.rpt
set faults 0
set report [open $reports/5_4_recover_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr faults
  }
}
close $report
set resized [lindex [count_changes "total" $masters_start] 1]
puts "Recovery: $resized cells resized, $removed buffers and delay cells removed,\
  $added_again cells added again by repair, $faults routing faults"

write_db $::env(GRK_OUT).odb
