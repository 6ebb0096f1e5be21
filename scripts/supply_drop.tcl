# ----------------------------------------------------------------------------
# supply_drop.tcl
# Static drop of one rail from chosen supply pins
# ----------------------------------------------------------------------------

if {[catch {

  set supply   1.20
  set net_name $::env(GRK_NET)

  # ==========================================================================
  # Layout
  # ==========================================================================

  read_lef $::env(KIT_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(KIT_DIR)/lef/sg13g2_stdcell.lef
  foreach macro $::env(GRK_MACROS) {
    read_lef $::env(GRK_SRAM_DIR)/lef/$macro.lef
  }
  read_def $::env(GRK_DEF)

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in the layout"
  }
  set ground [expr {[$net getSigType] eq "GROUND"}]

  # ==========================================================================
  # Instance powers
  # ==========================================================================

  # The power file names instances as the netlist does, without the DEF's
  # escapes.
  foreach inst [$block getInsts] {
    set layout_inst([string map {\\ ""} [$inst getName]]) $inst
  }

  set file   [open $::env(GRK_POWER)]
  set header [split [gets $file] \t]
  foreach column {instance cell total_w} {
    set index($column) [lsearch -exact $header $column]
    if {$index($column) < 0} {
      error "power file has no column $column"
    }
  }

  set mismatches 0
  proc mismatch {text} {
    if {[incr ::mismatches] <= 20} {
      puts "power file: $text"
    }
  }

  set rows       0
  set file_power 0.0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    set name   [lindex $fields $index(instance)]
    set cell   [lindex $fields $index(cell)]
    set power  [lindex $fields $index(total_w)]
    incr rows

    if {![info exists layout_inst($name)]} {
      mismatch "$name is not in the layout"
      continue
    }
    if {[info exists powered($name)]} {
      mismatch "$name is listed twice"
      continue
    }
    set powered($name) 1
    set inst $layout_inst($name)
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
      mismatch "$name is $cell, the layout has $master"
      continue
    }
    if {![string is double -strict $power] || $power < 0} {
      error "power file: $name has power '$power'"
    }

    if {$power > 0} {
      set_pdnsim_inst_power -inst [$inst getName] -power $power
      set file_power [expr {$file_power + $power}]
    }
  }
  close $file

  foreach name [array names layout_inst] {
    if {![info exists powered($name)]} {
      mismatch "$name of the layout is missing"
    }
  }
  if {$mismatches > 0} {
    error "$mismatches mismatches between the power file ($rows rows) and the layout\
      ([array size layout_inst] instances)"
  }

  # ==========================================================================
  # Feed pins
  # ==========================================================================

  # GRK_DROP_PINS holds boxes in um as NET:x0,y0,x1,y1. A pin of the net
  # whose shape lies inside one of them is removed, so that the solver feeds
  # the rail at the other pins only.
  set drops {}
  if {[info exists ::env(GRK_DROP_PINS)]} {
    set number {(-?[0-9.]+)}
    foreach entry $::env(GRK_DROP_PINS) {
      if {![regexp "^(\[^:\]+):$number,$number,$number,$number\$" $entry -> drop_net x0 y0 x1 y1]} {
        error "cannot read drop box '$entry'"
      }
      if {$drop_net eq $net_name} {
        lappend drops [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      }
    }
  }

  puts [format "%-8s %-10s %10s %10s %10s %10s  %s" pin layer x0 y0 x1 y1 use]
  set feeds 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set dropped 0
      foreach box [$bpin getBoxes] {
        foreach drop $drops {
          lassign $drop x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box yMin] >= $y0
              && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set dropped 1
            set matched($drop) 1
          }
        }
      }

      set use [expr {$dropped ? "dropped" : "feed"}]
      foreach box [$bpin getBoxes] {
        puts [format "%-8s %-10s %10.2f %10.2f %10.2f %10.2f  %s" [$bterm getName] \
          [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMax] / double($dbu)}] $use]
      }

      if {$dropped} {
        odb::dbBPin_destroy $bpin
      } elseif {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
        incr feeds
      }
    }
  }

  foreach drop $drops {
    if {![info exists matched($drop)]} {
      error "drop box [lmap value $drop {expr {$value / double($dbu)}}] holds no pin of $net_name"
    }
  }

  # Without a pin the solver would invent its own sources.
  if {$feeds == 0} {
    error "no feed pin left on $net_name"
  }

  # ==========================================================================
  # Solve
  # ==========================================================================

  # No Liberty is read, so every instance current comes from the power file
  # and every layer resistance from the technology LEF.
  set_pdnsim_net_voltage -net VDD -voltage $supply

  set work $::env(GRK_WORK)
  file mkdir $work
  set voltage_file $work/$net_name.voltage.csv
  tee -variable solver_report \
    [list analyze_power_grid -net $net_name -voltage_file $voltage_file]

  if {![regexp {Total power\s*:\s*(\S+) W} $solver_report -> solver_power]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $solver_report -> solver_drop]} {
    error "cannot read the solver's report"
  }

  # The report gives three digits, so the power must agree to one percent.
  if {abs($solver_power - $file_power) > 0.01 * $file_power} {
    error "the solver drew $solver_power W, the power file holds $file_power W"
  }

  # ==========================================================================
  # Worst instance pin
  # ==========================================================================

  set file [open $voltage_file]
  gets $file
  set worst_drop -1.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst_name term layer x y voltage
    set drop [expr {$ground ? $voltage : $supply - $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_at   "$inst_name/$term ($x, $y)"
    }
  }
  close $file
  if {$worst_drop < 0} {
    error "no instance pin in $voltage_file"
  }

  # The report rounds to three digits and covers the grid's own nodes, which
  # cannot be worse than the worst instance pin.
  if {abs($worst_drop - $solver_drop) > 0.005 * $solver_drop + 1e-6} {
    error "worst pin drops $worst_drop V, the solver reports $solver_drop V"
  }
  set worst_pct [expr {100.0 * $worst_drop / $supply}]

  puts ""
  puts [format "%-14s %s"        net           $net_name]
  puts [format "%-14s %d"        feed_pins     $feeds]
  puts [format "%-14s %.4e W"    power         $file_power]
  puts [format "%-14s %.3f mV"   worst_drop    [expr {1000.0 * $worst_drop}]]
  puts [format "%-14s %.3f %%"   worst_pct     $worst_pct]
  puts [format "%-14s %s"        worst_pin     $worst_at]
  puts [format "FIGURE drop_%s_pct %.3f" $net_name $worst_pct]

} message]} {
  puts "Error: $message"
  exit 1
}
