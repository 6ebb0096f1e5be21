# ----------------------------------------------------------------------------
# grk_test_controls.sdc
# Scan-mode register and macro enables held by each mode
# ----------------------------------------------------------------------------

# ============================================================================
# Scan-mode register
# ============================================================================

set scan_mode_output [get_pins u_tap.scan_mode*/Q]
if {[llength $scan_mode_output] != 1} {
    error "the scan-mode register of the TAP is not found once"
}

# ============================================================================
# Macro enables
# ============================================================================

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]

set macro_enables      [get_pins -of_objects $macros -filter "name == A_MEN || name == B_MEN"]
set macro_bist_enables [get_pins -of_objects $macros -filter "name =~ *_BIST_EN || name =~ *_BIST_MEN"]
