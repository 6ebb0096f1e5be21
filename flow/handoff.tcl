# ----------------------------------------------------------------------------
# handoff.tcl
# Abstract, timing model and parasitics of one corner
# ----------------------------------------------------------------------------

set kit_dir  $::env(KIT_DIR)
set sram_dir $::env(GRK_SRAM_DIR)
set corner   $::env(GRK_CORNER)
set out_dir  $::env(GRK_OUT)

# ============================================================================
# Libraries of the corner
# ============================================================================

set cell_libs  [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set macro_libs [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

read_liberty $kit_dir/lib/sg13g2_stdcell_[dict get $cell_libs $corner].lib
foreach macro $::env(GRK_MACROS) {
  read_liberty $sram_dir/lib/${macro}_[dict get $macro_libs $corner].lib
}
read_db $::env(GRK_DB)

# ============================================================================
# Constraints without port drivers
# ============================================================================

# The timing model would count the clock ports' driving cell into every arc,
# so the functional constraints are read from a copy without the drivers.
set sdc_copy $out_dir/views_sdc_$corner
file mkdir $sdc_copy
foreach path [glob $::env(GRK_ROOT)/constraints/*.sdc] {
  set source [open $path]
  set text   [read $source]
  close $source
  set target [open $sdc_copy/[file tail $path] w]
  foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line]} {
      puts $target $line
    }
  }
  close $target
}
set ::clock_tree_built 1
source $sdc_copy/grk_func.sdc
source $kit_dir/setRC.tcl

# ============================================================================
# Parasitics and timing model
# ============================================================================

# The kit's extraction rules hold one process corner, so one SPEF, written
# in the first session, serves every corner's timing model.
if {![file exists $out_dir/grk.spef]} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out_dir/grk.spef
}
read_spef $out_dir/grk.spef
write_timing_model -library_name grk_$corner $out_dir/lib/grk_$corner.lib

# ============================================================================
# Abstract and scan chains
# ============================================================================

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/grk.lef
  set ::scan_chains_file $out_dir/grk_scan_chains.def
  source $::env(GRK_ROOT)/flow/scan_chains.tcl
}
file delete -force $sdc_copy
