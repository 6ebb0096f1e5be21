# ----------------------------------------------------------------------------
# floorplan_size.tcl
# Die and core size from the netlist's area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ============================================================================
# Area of the netlist
# ============================================================================

proc master_area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Every flop but the scan type is swapped to it after the floorplan, so the
# size counts the swapped area.
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_area   [master_area_um2 $scan_master $dbu]

set cell_area  0.0
set macro_area 0.0
set scan_delta 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area_um2 $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_dfrbp* [$master getName]]} {
    set scan_delta [expr {$scan_delta + $scan_area - $area}]
    incr flop_count
  }
}

# ============================================================================
# Core and die
# ============================================================================

set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_x     [expr {double([$site getWidth]) / $dbu}]
set row_y      [expr {double([$site getHeight]) / $dbu}]
set margin     $::env(GRK_EDGE_MARGIN)
set aspect     $::env(GRK_ASPECT)
set use        [expr {$::env(GRK_UTILIZATION) / 100.0}]

# Timing repair, the clock tree and hold buffers add to the cells after this
# point, so the core is sized for the grown cell area.
set growth      $::env(GRK_CELL_GROWTH)
set grown_cells [expr {($cell_area + $scan_delta) * (1.0 + $growth)}]
set design_area [expr {$grown_cells + $macro_area}]
set core_target [expr {$design_area / $use}]
set core_width  [expr {$site_x * round(sqrt($core_target * $aspect) / $site_x)}]
set core_height [expr {$row_y * round($core_target / $core_width / $row_y)}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# ============================================================================
# Report
# ============================================================================

set core_area [expr {$core_width * $core_height}]
puts "Floorplan size"
puts [format "  %-28s %12.0f um2" "standard cells" $cell_area]
puts [format "  %-28s %12.0f um2 (%d flops)" "scan swap" $scan_delta $flop_count]
puts [format "  %-28s %12.0f um2 (%.0f%%)" "growth after placement" \
  [expr {$grown_cells - $cell_area - $scan_delta}] [expr {100 * $growth}]]
puts [format "  %-28s %12.0f um2" "macros" $macro_area]
puts [format "  %-28s %12.0f um2" "design" $design_area]
puts [format "  %-28s %12.2f x %.2f um" "core" $core_width $core_height]
puts [format "  %-28s %12.2f x %.2f um" "die" $die_width $die_height]
puts [format "  %-28s %12.3f" "core aspect (width/height)" [expr {$core_width / $core_height}]]
puts [format "  %-28s %12.1f %%" "utilization when grown" [expr {100.0 * $design_area / $core_area}]]
puts [format "  %-28s %12.1f %%" "utilization as synthesized" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
