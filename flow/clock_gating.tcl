# ----------------------------------------------------------------------------
# clock_gating.tcl
# Clock gates on register enables ahead of synthesis
# ----------------------------------------------------------------------------

set out_file $::env(GRK_GATED)
set sources  {}
foreach line [split [read [open $::env(GRK_RTL_LIST)]] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}

# ============================================================================
# Design
# ============================================================================

foreach library $::env(GRK_LIBERTY) {
  yosys read_liberty -lib $library
}
yosys read_slang {*}$sources --top grk_top
yosys hierarchy -check -top grk_top
yosys proc
yosys opt_clean
yosys flatten
yosys opt_clean
yosys opt_dff

# ============================================================================
# Registers that may be gated
# ============================================================================

# Only registers clocked straight from the clk or axi_aclk trunk are gated.
# The TAP on tck stays plain, since scan mode must not open its registers,
# and registers behind an RTL gate get no second gate in series, because
# that gate's branch has no room left in the skew budget. Every other
# register loses its enable here and keeps its multiplexer.
yosys select -set trunk w:clk %a %co1:+\[CLK\] w:axi_aclk %a %co1:+\[CLK\] %u t:\$*dff* %i
yosys select -set other t:\$*dff* @trunk %d
yosys dffunmap -ce-only @other

# Enables shared by at least four register bits get a latch-based gate with
# a test enable. The test enable is tied low here and joined to scan_en by
# the scan swap after the floorplan.
yosys techmap t:\$dffe t:\$adffe t:\$sdffe t:\$sdffce
yosys select -set rtl_gates t:sg13g2_slgcp_1
yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
yosys rename -enumerate -pattern clock_gate_% t:sg13g2_slgcp_1 @rtl_gates %d
yosys select -count t:sg13g2_slgcp_1 @rtl_gates %d

# ============================================================================
# Gated RTL
# ============================================================================

yosys opt_clean
yosys bwmuxmap
yosys demuxmap
yosys write_verilog -noattr $out_file
