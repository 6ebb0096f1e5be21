# ----------------------------------------------------------------------------
# load_routed.tcl
# Routed database at both corners for repairs
# ----------------------------------------------------------------------------

set kit_dir  $::env(KIT_DIR)
set sram_dir $::env(GRK_SRAM_DIR)
set reports  $::env(GRK_REPORTS)
set fillers  {sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# Libraries
# ============================================================================

define_corners slow fast
read_liberty -corner slow $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(GRK_MACROS) {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

# ============================================================================
# Database and constraints
# ============================================================================

read_db $::env(GRK_DB)

set ::clock_tree_built 1
source $::env(GRK_FLOW_SDC)
source $::env(GRK_LAYER_RC)
source $::env(GRK_ROOT)/flow/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
