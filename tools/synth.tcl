# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of the block with gatesyn
# ----------------------------------------------------------------------------

lassign $argv top file_list sdc_file out_dir threads

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set macros       $::env(GRK_MACROS)

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# Standard cells first: the first library sets the time unit.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram_dir/lef/$macro.lef
}

# Every flop is mapped to the Q-only type, which the scan swap after the
# floorplan replaces by its scan twin. Scan flops are kept out of synthesis,
# where they would serve as muxed flops.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_sdf*}

# ============================================================================
# Sources
# ============================================================================

set sources  {}
set includes {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] "\n"] {
  set line [string trim $line]
  if {[string match +incdir+* $line]} {
    lappend includes -include [string range $line 8 end]
  } elseif {$line ne ""} {
    lappend sources $line
  }
}
close $list_channel

read_rtl -top $top {*}$includes {*}$sources

# ============================================================================
# RTL warnings
# ============================================================================

# gatesyn prints at most 20 warnings of one code, and its manual names no
# setting that lifts the limit. The findings of a reference reading of the
# RTL hold every warning, so the build writes them beside the netlist and
# they are printed here.
set warning_count 0
set findings_channel [open $out_dir/rtl_findings.txt]
foreach line [split [read $findings_channel] "\n"] {
  if {[string match "warning *" $line]} {
    puts "RTL warning: [string range $line 8 end]"
    incr warning_count
  }
}
close $findings_channel
puts "RTL warnings: $warning_count"

# ============================================================================
# Design rules
# ============================================================================

# Registers keep the names and places of the RTL, so that the sign-off check
# of the RTL can pair them, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the sign-off helper for their port budgets.
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates of the RTL and those of the gating step ahead of synthesis
# are kept as placed; an always-enabled one stays only under dont_touch.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# ============================================================================
# Build and write
# ============================================================================

synthesize
report_results
report_results > $out_dir/synth_results.txt
report_checks -path_count 20 > $out_dir/synth_checks.txt
write_netlist -flat $out_dir/$top.v
