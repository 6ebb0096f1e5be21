# ----------------------------------------------------------------------------
# spares.tcl
# Spare-cell clusters on a grid over the core
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Every standard cell lies within the bound (x plus y) of a cluster's
# centre. The pitch leaves room for clusters moved off macros and channels.
set spare_bound 250.0
set port_bound  100.0
set pitch       215.0
set edge_keep   15.0
set row_width   36.0
set tie_fanout  8

# ============================================================================
# Cluster contents
# ============================================================================

# Cell, master and count; the tie-low cells come on top, one for every
# eight tied inputs
set cluster_mix {
  inv   sg13g2_inv_2          2
  buf   sg13g2_buf_4          1
  nand  sg13g2_nand2_1        2
  nor   sg13g2_nor2_1         2
  and   sg13g2_and2_1         1
  or    sg13g2_or2_1          1
  aoi   sg13g2_a21oi_1        1
  oai   sg13g2_o21ai_1        1
  xor   sg13g2_xor2_1         1
  mux   sg13g2_mux2_1         1
  flop  sg13g2_sdfrbpq_1      2
  latch sg13g2_dllrq_1        1
  gate  sg13g2_slgcp_1        1
  delay sg13g2_dlygate4sd3_1  1
  diode sg13g2_antennanp      1
  high  sg13g2_tiehi          1
}
set held_cells {flop latch gate}
set free_cells {diode high}

set db [ord::get_db]
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}
set tie_master [master_of sg13g2_tielo]

# Members in placing order: each entry is cell name, master and the number
# of inputs to tie
set members {}
set tied_inputs 0
foreach {cell master_name count} $cluster_mix {
  set master [master_of $master_name]
  set inputs 0
  if {$cell ni $free_cells} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $cell$index $master $inputs]
    incr tied_inputs $inputs
  }
}
# Ties go first in each row, so each feeds the cells beside it.
set ordered {}
set load 0
set ties 0
foreach member $members {
  if {[lindex $member 2] > 0 && ($ties == 0 || $load + [lindex $member 2] > $ties * $tie_fanout)} {
    lappend ordered [list tielo$ties $tie_master 0]
    incr ties
  }
  incr load [lindex $member 2]
  lappend ordered $member
}

# Rows of the cluster, filled up to the row width
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set cluster_rows {{}}
set filled 0.0
foreach member $ordered {
  set width [expr {double([[lindex $member 1] getWidth]) / $dbu}]
  if {$filled + $width > $row_width && $filled > 0.0} {
    lappend cluster_rows {}
    set filled 0.0
  }
  lset cluster_rows end [concat [lindex $cluster_rows end] [list $member]]
  set filled [expr {$filled + $width}]
}
set cluster_w 0.0
foreach cluster_row $cluster_rows {
  set width 0.0
  foreach member $cluster_row {
    set width [expr {$width + double([[lindex $member 1] getWidth]) / $dbu}]
  }
  set cluster_w [expr {max($cluster_w, $width)}]
}
set cluster_h [expr {[llength $cluster_rows] * $row_height}]

# ============================================================================
# Places a cluster may take
# ============================================================================

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

proc boxes_of {master_name} {
  set boxes {}
  foreach macro $::macro_boxes {
    if {[lindex $macro 1] eq $master_name} {
      lappend boxes [lrange $macro 2 5]
    }
  }
  return [lsort -real -index 1 [lsort -real -index 0 $boxes]]
}

# Named channels, whose tracks the channel check counts: the west channel
# beside the banks, the centre channel between the bank pairs and the
# corridor under the south banks
set banks  [boxes_of RM_IHPSG13_2P_256x32_c2_bm_bist]
lassign [lindex $banks 0] south_west_x0 south_y0 south_west_x1 south_y1
lassign [lindex $banks 1] south_east_x0 - - -
lassign [lindex $banks 2] - north_y0 - north_y1
set channel [expr {double($::env(GRK_CHANNEL))}]
set channels [list \
  [list [expr {$south_west_x0 - $channel}] $south_y0 $south_west_x0 $core_y1] \
  [list $south_west_x1 $north_y0 $south_east_x0 $north_y1] \
  [list $south_west_x1 $south_y0 $south_east_x0 $south_y1] \
  [list $south_west_x0 [expr {$south_y0 - $channel}] $core_x1 $south_y0]]

# Row pieces by their y, after the cut around the macros' halos
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [format %.3f [expr {double([$box yMin]) / $dbu}]]
  dict lappend row_pieces $y [list [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [$row getOrient] $row]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Row piece under the span x0 to x1 at y, or empty
proc row_under {x0 x1 y} {
  set key [format %.3f $y]
  if {![dict exists $::row_pieces $key]} {
    return {}
  }
  foreach piece [dict get $::row_pieces $key] {
    if {[lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1]} {
      return $piece
    }
  }
  return {}
}

# Lower-left corner on rows and sites nearest to a wanted corner, or empty
# where the cluster would leave the rows or enter a channel or a pin window
proc legal_corner {x y} {
  set y [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
  set x [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
  set box [list $x $y [expr {$x + $::cluster_w}] [expr {$y + $::cluster_h}]]
  if {$x < $::core_x0 + $::edge_keep || $y < $::core_y0 + $::edge_keep ||
      [lindex $box 2] > $::core_x1 - $::edge_keep || [lindex $box 3] > $::core_y1 - $::edge_keep} {
    return {}
  }
  foreach channel $::channels {
    if {[overlaps $box $channel]} {
      return {}
    }
  }
  for {set index 0} {$index < [llength $::cluster_rows]} {incr index} {
    if {![llength [row_under $x [lindex $box 2] [expr {$y + $index * $::row_height}]]]} {
      return {}
    }
  }
  foreach cluster $::clusters {
    if {[overlaps $box [lindex $cluster 3]]} {
      return {}
    }
  }
  return [list $x $y]
}

# Nearest legal lower-left corner for a wanted centre, searched outwards
# by x plus y up to a radius
proc find_corner {cx cy radius} {
  set step_x  [expr {10 * $::site_width}]
  set steps_x [expr {int($radius / $step_x)}]
  set steps_y [expr {int($radius / $::row_height)}]
  set offsets {}
  for {set i -$steps_x} {$i <= $steps_x} {incr i} {
    for {set j -$steps_y} {$j <= $steps_y} {incr j} {
      set dx [expr {$i * $step_x}]
      set dy [expr {$j * $::row_height}]
      if {abs($dx) + abs($dy) <= $radius} {
        lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
  }
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset distance dx dy
    set corner [legal_corner [expr {$cx + $dx - $::cluster_w / 2}] [expr {$cy + $dy - $::cluster_h / 2}]]
    if {[llength $corner]} {
      return $corner
    }
  }
  return {}
}

# ============================================================================
# Cluster places
# ============================================================================

set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set step_x  [expr {($core_x1 - $core_x0) / $columns}]
set step_y  [expr {($core_y1 - $core_y0) / $rows}]

# Ports of the units that get a cluster of their own, as wanted centres
proc pin_centres {pattern} {
  set points {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
      }
    }
  }
  if {![llength $points]} {
    error "no placed pin matches $pattern"
  }
  return $points
}

proc median_point {points axis} {
  set sorted [lsort -real -index $axis $points]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

set despread [median_point [pin_centres dsp_*] 1]
set weights  [median_point [pin_centres wgt_*] 1]
set control  [median_point [concat {*}[lmap pattern {s_axi_* scan_* tck tms tdi tdo trst_n} {
  pin_centres $pattern
}]] 0]
set unit_targets [list \
  ingest  [list [expr {$core_x0 + $edge_keep + $cluster_w / 2}] [lindex $despread 1]] \
  weights [list [expr {$core_x1 - $edge_keep - $cluster_w / 2}] [lindex $weights 1]] \
  control [list [lindex $control 0] [expr {$core_y0 + $edge_keep + $cluster_h / 2}]] \
  lanes   [list [expr {($south_west_x1 + $south_east_x0) / 2}] [expr {$south_y1 + 2 * $cluster_h}]]]

# A unit's cluster takes the grid point nearest its ports.
set wanted [dict create]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    dict set wanted [list $column $row] [list [expr {$core_x0 + ($column + 0.5) * $step_x}] \
                                              [expr {$core_y0 + ($row + 0.5) * $step_y}] grid]
  }
}
foreach {unit target} $unit_targets {
  lassign $target x y
  set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $step_x)))}]
  set row    [expr {min($rows - 1, max(0, int(($y - $core_y0) / $step_y)))}]
  dict set wanted [list $column $row] [list $x $y $unit]
}

# Grid points on a macro move to the nearest free place within half a
# pitch; a point with none is dropped, and the cover check below decides.
set clusters {}
dict for {key target} $wanted {
  lassign $target x y purpose
  set radius [expr {$purpose eq "grid" ? $pitch / 2 : $port_bound / 2}]
  set corner [find_corner $x $y $radius]
  if {![llength $corner]} {
    if {$purpose ne "grid"} {
      error "no place for the $purpose cluster near [format {%.1f %.1f} $x $y]"
    }
    puts [format "Spare grid point %s at %.1f %.1f has no place" $key $x $y]
    continue
  }
  lassign $corner cx cy
  lappend clusters [list $key $purpose $corner \
    [list $cx $cy [expr {$cx + $cluster_w}] [expr {$cy + $cluster_h}]]]
}

# ============================================================================
# Cells and ties
# ============================================================================

set record [open $::env(RESULTS_DIR)/spares.tsv w]
puts $record [join {cluster purpose centre_x centre_y instance master x y orient} "\t"]
set spare_count 0
set tie_cells 0
set tie_nets {}
foreach cluster $clusters {
  lassign $cluster key purpose corner
  lassign $key column row
  lassign $corner x0 y0
  set prefix spare_${column}_${row}
  set centre_x [expr {$x0 + $cluster_w / 2}]
  set centre_y [expr {$y0 + $cluster_h / 2}]
  set tie_net  NULL
  set tie_load 0
  set y $y0
  foreach cluster_row $cluster_rows {
    set orient [lindex [row_under $x0 [expr {$x0 + $cluster_w}] $y] 2]
    set x $x0
    foreach member $cluster_row {
      lassign $member cell master inputs
      set inst [odb::dbInst_create $block $master ${prefix}_$cell]
      $inst setOrient $orient
      $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
      $inst setPlacementStatus FIRM
      if {[$master getName] eq "sg13g2_tielo"} {
        set tie_net [odb::dbNet_create $block tie_${prefix}_[string range $cell 5 end]]
        $tie_net setSigType SIGNAL
        lappend tie_nets $tie_net
        [$inst findITerm L_LO] connect $tie_net
        $inst setDoNotTouch 1
        incr tie_cells
      } else {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {$inputs > 0 && [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
            incr tie_load
          }
        }
        if {[string trimright $cell 0123456789] ni $held_cells} {
          $inst setDoNotTouch 1
        }
        incr spare_count
      }
      puts $record [join [list $prefix $purpose [format %.3f $centre_x] [format %.3f $centre_y] \
        [$inst getName] [$master getName] [format %.3f $x] [format %.3f $y] $orient] "\t"]
      set x [expr {$x + double([$master getWidth]) / $dbu}]
    }
    set y [expr {$y + $row_height}]
  }
}
close $record

# The tie nets are held only once every input is on them.
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# ============================================================================
# Cover and count
# ============================================================================

set centres [lmap cluster $clusters {
  lassign [lindex $cluster 3] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}]
set worst 0.0
set worst_cell ""
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cell_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e30
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
puts [format "Spares: %d clusters on a %d x %d grid, %d spare cells and %d tie cells,\
  %.2f%% of %d cells" [llength $clusters] $columns $rows $spare_count $tie_cells \
  [expr {100.0 * $spare_count / $cell_count}] $cell_count]
puts [format "Spares: farthest cell %.1f um from a cluster centre (%s), bound %.0f" \
  $worst $worst_cell $spare_bound]
if {$worst > $spare_bound} {
  error [format "cell %s lies %.1f um from every cluster" $worst_cell $worst]
}
