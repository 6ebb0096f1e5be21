# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid with edge straps and macro straps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

set core_height [expr {double([[$block getCoreArea] dy]) / $dbu}]

# Top straps
set top_width  2.2
set top_pitch  75.6

# The edge straps keep the kit's recommended 5 um between wide TopMetal2
# lines (TM2.bR). They stay 10 um wide, so the TopVia2 arrays of five cut
# rows that pdngen draws under them still fit. The pair's pitch must hold
# two straps and two spaces, or pdngen refuses it.
set edge_width $::env(GRK_EDGE_STRAP)
set edge_space 5.0
set edge_zone  [expr {2 * ($edge_width + $edge_space)}]

# The east-west straps stop one pitch short of the edge straps.
set strap_count [expr {int(($core_height - 2 * $edge_zone - $top_pitch / 2) / $top_pitch)}]

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset [expr {$top_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -pitch $top_pitch \
  -offset [expr {$edge_zone + $top_pitch / 2}] -number_of_straps $strap_count

# Edge straps, one VDD and one VSS along each of the south and north edges
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_width -spacing $edge_space \
  -pitch $edge_zone -offset 2.0 -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_width -spacing $edge_space \
  -pitch $edge_zone -offset [expr {$core_height - $edge_zone + 2.0}] -number_of_straps 1 \
  -starts_with GROUND

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grid
# ============================================================================

# Metal5 straps cross each macro's upright Metal4 supply pins and reach the
# TopMetal1 straps above them. VDDARRAY! covers only the top 18.9 um of the
# 64 x 64 macro (the bottom when mirrored), so a VDD strap and its width must
# fit in that window at any offset: 16 um pitch, 2 um width.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
