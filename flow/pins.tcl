# ----------------------------------------------------------------------------
# pins.tcl
# Pin sides and windows by port pattern
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Windows from the macro stacks
# ============================================================================

# Boxes in microns of all macros of a master, sorted from south to north
proc macro_boxes {master_name} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {[llength $boxes] == 0} {
    error "no instance of $master_name"
  }
  return [lsort -real -index 1 $boxes]
}

# Interface strips of a stack: the gaps between a mirrored macro and the
# macro above it, whose pins face each other across the gap
proc strips {master_name} {
  set boxes [macro_boxes $master_name]
  set spans {}
  for {set index 0} {$index + 1 < [llength $boxes]} {incr index 2} {
    lappend spans [list [lindex $boxes $index 3] [lindex $boxes [expr {$index + 1}] 1]]
  }
  return $spans
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc window {edge span} {
  return [format "%s:%.2f-%.2f" $edge [lindex $span 0] [lindex $span 1]]
}

set ingest_boxes  [macro_boxes RM_IHPSG13_1P_256x48_c2_bm_bist]
set table_strip   [lindex [strips RM_IHPSG13_1P_256x16_c2_bm_bist] 0]
set weight_strip  [lindex [strips RM_IHPSG13_1P_256x32_c2_bm_bist] 0]

# The core clock enters under the channel between the two covariance columns.
set cov_boxes  [macro_boxes RM_IHPSG13_2P_256x32_c2_bm_bist]
set cov_west   [lindex [lsort -real -index 0 $cov_boxes] 0 2]
set cov_east   [lindex [lsort -real -index 0 $cov_boxes] end 0]
set centre     [expr {($cov_west + $cov_east) / 2.0}]
set clock_span [list [expr {$centre - 20.0}] [expr {$centre + 20.0}]]
set reset_span [list [expr {$centre - 60.0}] [expr {$centre + 60.0}]]

# The south window starts east of any macro whose back lies on the south edge.
set south_start [expr {double([$die xMin]) / $dbu}]
set core_south  [expr {double([[$block getCoreArea] yMin]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] / double($dbu) < $core_south + 1.0} {
    set south_start [expr {max($south_start, [[$inst getBBox] xMax] / double($dbu) + 10.0)}]
  }
}
set south_span [list $south_start [expr {double([$die xMax]) / $dbu}]]

# ============================================================================
# Constraints
# ============================================================================

# West: despreads under the ingest stack, path records at the table strip
# beside the pulse builder. The despread registers are placed with the
# ingest logic under the stack; from pins in the ingest strips every
# despread net ran down the edge margin behind the stack and overflowed it.
set ingest_bottom [lindex $ingest_boxes 0 1]
set despread_span [list [expr {$ingest_bottom - 200.0}] [expr {$ingest_bottom - 10.0}]]
set_io_pin_constraint -pin_names [port_names dsp_*] -region [window left $despread_span]
set_io_pin_constraint -pin_names [port_names path_*] -region [window left $table_strip]

# East: weights at the weight strip
set_io_pin_constraint -pin_names [port_names wgt_*] -region [window right $weight_strip]

# South: clock and reset under the centre channel, then the register port,
# the TAP and scan
set_io_pin_constraint -pin_names [port_names clk]   -region [window bottom $clock_span]
set_io_pin_constraint -pin_names [port_names rst_n] -region [window bottom $reset_span]
set south_ports [concat [port_names s_axi_*] [port_names axi_*] \
  [port_names {tck tms tdi tdo trst_n}] [port_names scan_*]]
set_io_pin_constraint -pin_names $south_ports -region [window bottom $south_span]
