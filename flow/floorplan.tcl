# ----------------------------------------------------------------------------
# floorplan.tcl
# Macro stacks, channels and corridor along the data flow
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0     [expr {double([$core xMin]) / $dbu}]
set core_y0     [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set channel      $::env(GRK_CHANNEL)
set halo         $::env(GRK_HALO)
set band_density $::env(PLACE_DENSITY)

# ============================================================================
# Queries
# ============================================================================

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master_name"
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc unit_of {inst} {
  return [lindex [split [$inst getName] .] 0]
}

# Cell area of a unit from the synthesis table, which gives the made-up
# cells of the flat netlist to units by their connections. Its registers are
# counted at the size of the scan flop that replaces them.
proc unit_cell_area {unit} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set scan [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
  set flop [[ord::get_db] findMaster sg13g2_dfrbpq_1]
  set scan_growth [expr {(double([$scan getWidth]) * [$scan getHeight] -
                          double([$flop getWidth]) * [$flop getHeight]) / $dbu / $dbu}]
  set table [open $::env(GRK_UNIT_CELLS)]
  set area 0.0
  foreach line [split [read $table] "\n"] {
    if {[lindex $line 0] eq $unit} {
      lassign $line name cells registers macros unit_area
      set area [expr {$unit_area + $registers * $scan_growth}]
    }
  }
  close $table
  if {$area == 0.0} {
    error "$unit has no row in $::env(GRK_UNIT_CELLS)"
  }
  return $area
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Places the lower-left corner at (x, y) in core coordinates, on the
# manufacturing grid, and returns the y reached in core coordinates
proc place_at {inst x y orient} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set x_dbu [expr {[$core xMin] + $grid * int(round($x * $dbu / $grid))}]
  set y_dbu [expr {[$core yMin] + $grid * int(round($y * $dbu / $grid))}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  return [expr {double($y_dbu - [$core yMin]) / $dbu}]
}

# ============================================================================
# Macro groups
# ============================================================================

set ingest      [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set table       [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]
set vector      [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set covariance  [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set weight      [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]

lassign [size_of [lindex $ingest 0]]     ingest_w ingest_h
set table_h [lindex [size_of [lindex $table 0]] 1]
lassign [size_of [lindex $vector 0]]     vector_w vector_h
lassign [size_of [lindex $covariance 0]] cov_w    cov_h
lassign [size_of [lindex $weight 0]]     weight_w weight_h

# ============================================================================
# Covariance banks and lane band
# ============================================================================

# The lane band between the two bank rows holds the unit that owns the banks,
# at the placement density.
set mac_unit    [unit_of [lindex $covariance 0]]
set mac_area    [unit_cell_area $mac_unit]
set column_w    [expr {2 * $cov_w + $channel}]
set band_height [expr {$mac_area / $band_density / ($column_w - 2 * $halo) + 2 * $halo}]

# The band leaves room below for the corridor, the taller of the vector and
# weight stacks and a control strip of one channel.
set stack_height [expr {2 * max($vector_h, $weight_h) + $channel}]
set band_limit   [expr {$core_height - 2 * $cov_h - 2 * $channel - $stack_height}]
if {$band_height > $band_limit} {
  puts [format "Warning: the lane band needs %.0f um and gets %.0f um" $band_height $band_limit]
  set band_height $band_limit
}
set band_fill [expr {$mac_area / (($column_w - 2 * $halo) * ($band_height - 2 * $halo))}]

set column_x    [expr {$core_width - $column_w}]
set north_y     [expr {$core_height - $cov_h}]
set south_y     [expr {$north_y - $band_height - $cov_h}]
set east_x      [expr {$column_x + $cov_w + $channel}]

place_at [lindex $covariance 0] $column_x $north_y R0
place_at [lindex $covariance 1] $east_x   $north_y R0
place_at [lindex $covariance 2] $column_x $south_y MX
place_at [lindex $covariance 3] $east_x   $south_y MX

# The unit's cells are fenced into the band, where it fits; other cells may
# enter the band.
set band_box [list [expr {$core_x0 + $column_x}] [expr {$core_y0 + $south_y + $cov_h}] \
                   [expr {$core_x0 + $core_width}] [expr {$core_y0 + $north_y}]]
if {$band_fill <= $band_density} {
  set region [odb::dbRegion_create $block lane_band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $band_box {expr {int(round($value * $dbu))}}]
  set group [odb::dbGroup_create $region lane_band]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $mac_unit.* [$inst getName]]} {
      $group addInst $inst
    }
  }
} else {
  puts [format "Warning: no lane band fence, %s would fill it to %.0f%%" $mac_unit [expr {100 * $band_fill}]]
}

# ============================================================================
# Vector and weight stacks under the corridor
# ============================================================================

# Each stack is two macros with their pins facing one interface strip. The
# vector stack takes the west end of the bank column and the weight stack its
# east end, so the gap between them, which every net from the lane band to the
# south-east passes, is as wide as the column allows.
set strip    $channel
set stack_y  [expr {$south_y - $channel}]
set weight_x [expr {$core_width - $weight_w}]
set vector_x $column_x
if {$weight_x - $vector_x - $vector_w < $channel} {
  error "the vector and weight stacks leave less than a channel between them"
}

place_at [lindex $vector 0] $vector_x [expr {$stack_y - $vector_h}] R0
place_at [lindex $vector 1] $vector_x [expr {$stack_y - 2 * $vector_h - $strip}] MX
place_at [lindex $weight 0] $weight_x [expr {$stack_y - $weight_h}] R0
place_at [lindex $weight 1] $weight_x [expr {$stack_y - 2 * $weight_h - $strip}] MX

set vector_strip_y [expr {$stack_y - $vector_h - $strip / 2.0}]

# ============================================================================
# Ingest stack
# ============================================================================

# The stack takes the north-west corner when the west channel keeps its width
# beside it; on a narrower die it moves to the south-west corner.
set ingest_height [expr {4 * $ingest_h + 2 * $strip + 2 * $halo}]
set west_channel  [expr {$column_x - $ingest_w}]
if {$west_channel >= $channel} {
  set ingest_place north-west
  set ingest_top   $core_height
} else {
  set ingest_place south-west
  set ingest_top   $ingest_height
}

set y [expr {$ingest_top - $ingest_h}]
place_at [lindex $ingest 0] 0 $y R0
set y [expr {$y - $strip - $ingest_h}]
place_at [lindex $ingest 1] 0 $y MX
set y [expr {$y - 2 * $halo - $ingest_h}]
place_at [lindex $ingest 2] 0 $y R0
set y [expr {$y - $strip - $ingest_h}]
place_at [lindex $ingest 3] 0 $y MX
set ingest_bottom $y

# ============================================================================
# Pulse table stack
# ============================================================================

# The table strip lines up with the vector strip, so that the pulse builder
# forms one band from the west edge to the vector stack. It stays a channel
# clear of the ingest stack.
set table_height [expr {2 * $table_h + $strip}]
set table_top    [expr {$vector_strip_y + $strip / 2.0 + $table_h}]
if {$ingest_place eq "north-west"} {
  set table_top [expr {min($table_top, $ingest_bottom - $channel)}]
} else {
  set table_top [expr {max($table_top, $ingest_top + $channel + $table_height)}]
}
place_at [lindex $table 0] 0 [expr {$table_top - $table_h}] R0
place_at [lindex $table 1] 0 [expr {$table_top - $table_height}] MX

# ============================================================================
# Checks
# ============================================================================

set all_macros [concat $ingest $table $vector $covariance $weight]
set faults 0
foreach inst $all_macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Error: [$inst getName] lies outside the core"
    incr faults
  }
}
foreach first $all_macros {
  foreach second $all_macros {
    if {$first eq $second || [string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
    set gap_y [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
    if {max($gap_x, $gap_y) < 2 * $halo * $dbu} {
      puts "Error: [$first getName] and [$second getName] are closer than two halos"
      incr faults
    }
  }
}
if {$faults > 0} {
  error "macro placement has $faults faults"
}

# ============================================================================
# Report
# ============================================================================

puts "Macro placement"
puts [format "  %-26s %10.1f um2" "$mac_unit cell area" $mac_area]
puts [format "  %-26s %10.1f um" "lane band height" $band_height]
puts [format "  %-26s %10.1f um" "west channel" $west_channel]
puts [format "  %-26s %10.1f um" "centre channel" $channel]
puts [format "  %-26s %10.1f um" "corridor" $channel]
puts [format "  %-26s %10.1f um" "vector to weight stack" [expr {$weight_x - $vector_x - $vector_w}]]
puts [format "  %-26s %10s" "ingest stack" $ingest_place]
foreach inst $all_macros {
  set box [$inst getBBox]
  puts [format "  %-44s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
