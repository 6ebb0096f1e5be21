# ----------------------------------------------------------------------------
# picture_pins.tcl
# Pictures of the die and its supply pins
# ----------------------------------------------------------------------------

set kit_dir  $::env(KIT_DIR)
set sram_dir $::env(GRK_SRAM_DIR)

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(GRK_MACROS) {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(GRK_DEF)

# Window around the south cut, from the middle VSS pin
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set finger {}
foreach bpin [[$block findBTerm VSS] getBPins] {
  foreach box [$bpin getBoxes] {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    if {[$box yMin] == [$die yMin] && abs(([$box xMin] + [$box xMax]) / 2 - $middle) < 100 * $dbu} {
      set finger [list [$box xMin] [$box xMax]]
    }
  }
}
if {$finger eq ""} {
  error "no VSS pin at the middle of the south edge"
}
set center [expr {double([lindex $finger 0] + [lindex $finger 1]) / 2 / $dbu}]
set window [list [expr {$center - 60}] -8 [expr {$center + 60}] 52]

# Whole die with cells, macros, pins and the spare clusters highlighted,
# then the south cut with the supply nets on TopMetal1 and TopMetal2 only
set image_commands [subst -nocommands {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 4
  save_image -width 1600 $::env(GRK_IMAGE)
  gui::clear_highlights -1

  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Layers/TopVia2" visible true
  gui::set_display_controls "Layers/TopMetal2" visible true
  save_image -area {$window} -width 1200 $::env(GRK_PINS_IMAGE)
}]
gui::show $image_commands false
