# ----------------------------------------------------------------------------
# extract_signoff.tcl
# Routed DEF extracted per corner as sign-off extracts it
# ----------------------------------------------------------------------------

set kit_dir  $::env(KIT_DIR)
set sram_dir $::env(GRK_SRAM_DIR)
set out_dir  $::env(GRK_OUT)

# ============================================================================
# Layout
# ============================================================================

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(GRK_MACROS) {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(GRK_DEF)

# ============================================================================
# Cut resistance
# ============================================================================

# The extraction takes each via's resistance from its cut layer in the
# database. A set_layer_rc -via without -corner overwrites that value, as the
# platform's setRC.tcl does with a tenth of the kit's, so the kit's values
# are set again here, in ohms per cut.
set cut_ohms [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ============================================================================
# Extraction
# ============================================================================

# The rules hold the nominal process only. The slow and fast files take its
# capacitance times 1.12 and 0.88 through the capacitance unit, with the same
# resistance.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
file mkdir $out_dir
write_spef $out_dir/grk_typ.spef

set source [open $out_dir/grk_typ.spef]
set text   [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "the capacitance unit of grk_typ.spef is not 1 PF"
  }
  set target [open $out_dir/grk_$corner.spef w]
  puts -nonewline $target $scaled
  close $target
}
