# ----------------------------------------------------------------------------
# check_place.tcl
# Constraints, macros, supplies and channels after placement
# ----------------------------------------------------------------------------

set kit_dir  $::env(KIT_DIR)
set sram_dir $::env(GRK_SRAM_DIR)
set sdc_file [file normalize $::env(GRK_FLOW_SDC)]
set faults   0

proc fault {text} {
  global faults
  puts "FAULT: $text"
  incr faults
}

# ============================================================================
# Design and constraints
# ============================================================================

read_liberty $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(GRK_MACROS) {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_db 3_place.odb

# Queries of the constraint files that find nothing are recorded; files that
# they source from elsewhere may search freely.
set constraint_dir [file dirname $sdc_file]
set empty_queries  {}
proc note_empty_query {command code result operation} {
  global constraint_dir empty_queries
  set script [file normalize [info script]]
  if {[string first $constraint_dir/ $script] != 0} {
    return
  }
  if {$code == 0 && [llength $result] == 0 && [string first -quiet $command] < 0} {
    lappend empty_queries "[file tail $script]: $command"
  }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  trace add execution $query leave note_empty_query
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  trace remove execution $query leave note_empty_query
}
source $::env(GRK_ROOT)/flow/parasitics.tcl
source_fitted_rc $::env(GRK_LAYER_RC) slow

foreach query $empty_queries {
  fault "constraint matches nothing: $query"
}

check_setup -unconstrained_endpoints -verbose > check_setup.txt
set report [open check_setup.txt]
set lines  [split [read $report] "\n"]
close $report
foreach line $lines {
  if {[string match -nocase *unconstrained* $line]} {
    fault "unconstrained endpoints: [string trim $line]"
  }
}

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fault "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fault "macro $name has orientation [$inst getOrient], not R0 or MX"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$other getName] $name] > 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fault "macros $name and [$other getName] overlap"
      }
    }
  }
}

# ============================================================================
# Cells and supplies
# ============================================================================

if {[catch {check_placement -verbose} message]} {
  fault "illegal placement: $message"
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 10} {
  fault "[expr {$open_supplies - 10}] more supply pins are not connected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file grid_$net_name.txt} message]} {
    fault "supply $net_name: $message"
  }
}

# ============================================================================
# Pins
# ============================================================================

set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        fault "pin [$bterm getName] is on $layer"
      }
      if {[$box yMax] >= [$die yMax]} {
        fault "pin [$bterm getName] is on the north edge"
      }
    }
  }
}

# ============================================================================
# Channels
# ============================================================================

# Each cut line crosses a macro row; signal nets with pins on both sides and
# a span within the line's ends must pass its openings. Upright layers (Metal2, Metal4)
# cross a row only in its openings.
set pitch_um   0.48
set usable     0.7
set core_x0    [expr {double([$core xMin]) / $dbu}]
set core_x1    [expr {double([$core xMax]) / $dbu}]

proc boxes_of {master_name} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  return [lsort -real -index 1 $boxes]
}

# Pin bounding boxes of the signal nets, in microns
set net_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set x_low 1e12
  set x_high -1e12
  set y_low 1e12
  set y_high -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set x_low  [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low  [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      set x_low  [expr {min($x_low, $x)}]
      set x_high [expr {max($x_high, $x)}]
      set y_low  [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
    }
  }
  if {$x_low <= $x_high} {
    lappend net_boxes [list [expr {$x_low / $dbu}] [expr {$y_low / $dbu}] \
                            [expr {$x_high / $dbu}] [expr {$y_high / $dbu}]]
  }
}

# Prints the nets across a horizontal cut at y from x_low to x_high against
# the tracks of its openings between macros
proc report_cut {name y x_low x_high} {
  global net_boxes pitch_um usable
  set blocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[$box yMin] / double($dbu) < $y && $y < [$box yMax] / double($dbu)} {
      lappend blocked [list [expr {max($x_low, [$box xMin] / double($dbu))}] \
                            [expr {min($x_high, [$box xMax] / double($dbu))}]]
    }
  }
  set open_width 0.0
  set x $x_low
  set openings {}
  foreach interval [lsort -real -index 0 $blocked] {
    lassign $interval start end
    if {$start > $x} {
      set open_width [expr {$open_width + $start - $x}]
      lappend openings [format "%.0f" [expr {$start - $x}]]
    }
    set x [expr {max($x, $end)}]
  }
  if {$x < $x_high} {
    set open_width [expr {$open_width + $x_high - $x}]
    lappend openings [format "%.0f" [expr {$x_high - $x}]]
  }
  set nets   0
  set around 0
  foreach box $net_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y && $y < $by1 && $bx1 > $x_low && $bx0 < $x_high} {
      if {$bx0 >= $x_low && $bx1 <= $x_high} {
        incr nets
      } else {
        incr around
      }
    }
  }
  set tracks [expr {int(2 * $open_width / $pitch_um * $usable)}]
  puts [format "  %-34s %5.0f um {%s} %5d tracks %5d nets (+%d may pass the ends) %s" $name \
    $open_width [join $openings " "] $tracks $nets $around [expr {$nets > $tracks ? "OVER" : ""}]]
}

set ingest [boxes_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set vector [boxes_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set banks  [boxes_of RM_IHPSG13_2P_256x32_c2_bm_bist]

set band_south_y  [expr {([lindex $banks 0 1] + [lindex $banks 0 3]) / 2}]
set bank_west_x   [lindex [lsort -real -index 0 $banks] 0 0]
set vector_west_x [lindex $vector 0 0]
set vector_y      [expr {([lindex $vector end 1] + [lindex $vector end 3]) / 2}]
set ingest_east_x [lindex $ingest 0 2]
if {[lindex $ingest end 3] > $band_south_y} {
  set west_start $ingest_east_x
  set west_y     [expr {([lindex $ingest 0 1] + [lindex $ingest 0 3]) / 2}]
  set west_end   $bank_west_x
} else {
  set west_start $core_x0
  set west_y     [expr {([lindex $ingest end 1] + [lindex $ingest end 3]) / 2}]
  set west_end   $vector_west_x
}

puts "Channel tracks (Metal2 and Metal4 at $pitch_um um, $usable usable) against nets"
report_cut "lane band south (west, centre)" $band_south_y $west_start $core_x1
report_cut "corridor to vector, weight strips" $vector_y $vector_west_x $core_x1
report_cut "west channel" $west_y $core_x0 $west_end

# ============================================================================
# Timing at the slow corner
# ============================================================================

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Result
# ============================================================================

write_def 3_place.def
if {$faults > 0} {
  puts "Placement check: $faults faults"
  exit 1
}
puts "Placement check: clean"
