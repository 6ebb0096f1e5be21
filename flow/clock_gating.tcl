# ----------------------------------------------------------------------------
# clock_gating.tcl
# Clock gates on register enables ahead of synthesis
# ----------------------------------------------------------------------------

set out_file  $::env(GRK_GATED)
set out_list  $::env(GRK_GATED_LIST)
set work_dir  [file dirname $out_file]

set sources {}
set channel [open $::env(GRK_RTL_LIST)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $channel

# ============================================================================
# Steps
# ============================================================================

# One elaborated module, flat, with its register enables found
proc read_module {sources top args} {
  yosys design -reset
  foreach library $::env(GRK_LIBERTY) {
    yosys read_liberty -lib $library
  }
  yosys read_slang {*}$sources --top $top {*}$args
  yosys hierarchy -check -top $top
  yosys proc
  yosys opt_clean
  yosys flatten
  yosys opt_clean
  yosys opt_dff
}

# Enables shared by at least four register bits clocked straight from the
# given clock inputs get the kit's latch-based gate with a test enable.
# Every other register loses its enable here and keeps its multiplexer. The
# test enable is tied low and joined to scan_en by the scan swap after the
# floorplan.
proc gate_registers {clocks} {
  set trunk {}
  foreach clock $clocks {
    lappend trunk w:$clock %a %co1:+\[CLK\]
  }
  for {set index 1} {$index < [llength $clocks]} {incr index} {
    lappend trunk %u
  }
  yosys select -set trunk {*}$trunk t:\$*dff* %i
  yosys select -set other t:\$*dff* @trunk %d
  yosys dffunmap -ce-only @other
  yosys techmap t:\$dffe t:\$adffe t:\$sdffe t:\$sdffce
  yosys select -set rtl_gates t:sg13g2_slgcp_1
  yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
  yosys rename -enumerate -pattern clock_gate_% t:sg13g2_slgcp_1 @rtl_gates %d
  yosys opt_clean
  yosys bwmuxmap
  yosys demuxmap
}

# ============================================================================
# Core and register port
# ============================================================================

# Registers on the clk trunk are gated, and those behind the pulse builder's
# datapath gate, which hold most of its enables. The TAP on tck stays plain,
# since scan mode must not open its registers. The register port on axi_aclk
# stays plain too: its gates made its tree 0.35 ns later than the core tree,
# against the 0.30 ns that the two may differ, and it draws 0.3 mW. The MAC array
# keeps its RTL: its own control logic comes out of synthesis some 8,000
# cells larger from this step's text than from the RTL, which the die has no
# room for, so it is read as a box here and its lanes and solution stage
# below.
read_module $sources grk_top --blackboxed-module grk_mac_array
gate_registers {clk u_pulse.datapath_clk}
yosys setparam -unset BANKS -unset STAGES -unset VECTOR_MAX -unset bank -unset lane t:grk_mac_array
yosys write_verilog -noattr $work_dir/gated_top.v

# ============================================================================
# Lanes and solution stage
# ============================================================================

# These registers sit behind the array's RTL gates, so each new gate is a
# second gate in series on its branch, as behind the pulse builder's. The clock tree report after clock
# tree synthesis shows whether the branch still keeps within the skew limit.
foreach module {grk_mac_lane grk_mac_finish} {
  read_module $sources $module
  gate_registers {clk}
  yosys write_verilog -noattr $work_dir/gated_$module.v
}

# ============================================================================
# Gated RTL and its file list
# ============================================================================

set target [open $out_file w]
foreach part {gated_top gated_grk_mac_lane gated_grk_mac_finish} {
  set channel [open $work_dir/$part.v]
  set text [read $channel]
  close $channel
  if {[regexp {grk_mac_array\s+#\(} $text]} {
    error "the MAC array box of $part.v still takes parameters"
  }
  puts -nonewline $target $text
}
close $target

# The package and the RTL of the MAC array and what it holds follow the
# gated text; the replaced modules' own files are left out.
set target [open $out_list w]
foreach source $sources {
  if {[string match *grk_pkg.sv $source]} {
    puts $target $source
  }
}
puts $target $out_file
foreach source $sources {
  set name [file tail $source]
  if {$name ni {grk_pkg.sv grk_top.sv grk_mac_lane.sv grk_mac_finish.sv}} {
    puts $target $source
  }
}
close $target
