# ----------------------------------------------------------------------------
# picture.tcl
# Picture of a placed or routed layout
# ----------------------------------------------------------------------------

set kit_dir  $::env(KIT_DIR)
set sram_dir $::env(GRK_SRAM_DIR)

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(GRK_MACROS) {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(GRK_DEF)

# Cells, macros and pins, without the power grid and wires. The window is
# opened by gui::show, since save_image draws nothing in a session started
# with -gui and -exit.
set image_commands {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::env(GRK_IMAGE)
}
gui::show $image_commands false
