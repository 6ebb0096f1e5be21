# ----------------------------------------------------------------------------
# handoff.tcl
# Parasitics, abstract and timing models of the final layout
# ----------------------------------------------------------------------------

set kit_dir  $::env(KIT_DIR)
set sram_dir $::env(GRK_SRAM_DIR)
set out_dir  $::env(GRK_OUT)

# ============================================================================
# Parasitics of every corner
# ============================================================================

# Extracted once from the DEF with the kit's rules, as sign-off extracts it.
# The rules hold the nominal process only, so the slow and fast files take its
# capacitance times 1.12 and 0.88 through their capacitance unit, and their
# resistance as it is.
if {$::env(GRK_STEP) eq "parasitics"} {
  read_lef $kit_dir/lef/sg13g2_tech.lef
  read_lef $kit_dir/lef/sg13g2_stdcell.lef
  foreach macro $::env(GRK_MACROS) {
    read_lef $sram_dir/lef/$macro.lef
  }
  read_def $::env(GRK_DEF)

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
  file mkdir $out_dir/spef
  write_spef $out_dir/spef/grk_typ.spef

  set source [open $out_dir/spef/grk_typ.spef]
  set text   [read $source]
  close $source
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
      error "the capacitance unit of grk_typ.spef is not 1 PF"
    }
    set target [open $out_dir/spef/grk_$corner.spef w]
    puts -nonewline $target $scaled
    close $target
  }
  exit
}

# ============================================================================
# Libraries of the corner
# ============================================================================

set corner $::env(GRK_CORNER)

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
# so the delivered functional constraints are read from a copy without the
# drivers.
set source [open $out_dir/sdc/grk_func.sdc]
set text   [read $source]
close $source
set sdc_copy $out_dir/views_$corner.sdc
set target [open $sdc_copy w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $target
source $sdc_copy
file delete $sdc_copy

# ============================================================================
# Timing model
# ============================================================================

read_spef $out_dir/spef/grk_$corner.spef
write_timing_model -library_name grk_$corner $out_dir/lib/grk_$corner.lib

# ============================================================================
# Abstract, netlist and scan chains
# ============================================================================

# The netlist keeps the antenna diodes, whose pins the parasitics name, and
# leaves out the fillers only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/grk.lef

  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $out_dir/grk.v

  set ::scan_chains_file $out_dir/grk_scan_chains.def
  source $::env(GRK_ROOT)/flow/scan_chains.tcl
}
