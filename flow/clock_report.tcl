# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and skew in one mode
# ----------------------------------------------------------------------------

set kit_dir  $::env(KIT_DIR)
set sram_dir $::env(GRK_SRAM_DIR)
set mode     $::env(GRK_MODE)

set insertion_limit 3.0
set skew_limit      0.6
set gate_limit      512

# The register port's tree is built to the core tree's mean arrival. Its
# offset is held to half the core skew limit, which the paths between the
# two clocks then share with the tree's own skew.
set offset_limit [expr {$skew_limit / 2}]

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}

# ============================================================================
# Design at the slow corner
# ============================================================================

read_liberty $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(GRK_MACROS) {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(GRK_DB)

set ::clock_tree_built 1
source $::env(GRK_ROOT)/constraints/grk_$mode.sdc
source $::env(GRK_ROOT)/flow/parasitics.tcl
source_fitted_rc $::env(GRK_LAYER_RC) slow

# A routed database is extracted, and the timer reads the result as SPEF.
if {[info exists ::env(GRK_EXTRACT)] && $::env(GRK_EXTRACT)} {
  set prefix [file rootname $::env(GRK_REPORT)]
  extract_like_signoff $kit_dir/rcx_patterns.rules $prefix {slow}
  file delete ${prefix}_typ.spef ${prefix}_slow.spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ============================================================================
# Sinks
# ============================================================================

# Late and early arrival of the clock's rising source edge at a pin, derates
# included; empty where that clock does not reach the pin
proc source_rise_arrival {clock_name pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set late  {}
  set early {}
  foreach line [split $text "\n"] {
    if {![regexp "^\\s*\\($clock_name \\^\\)\\s+(.*)$" $line -> edges]} {
      continue
    }
    foreach {mark times} $edges {
      if {[scan $times %f:%f low high] == 2} {
        lappend early $low
        lappend late $high
      }
    }
  }
  if {![llength $late]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

proc cell_type {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

# Registers and lockup latches of a clock, and the macro clock ports that it
# reaches. The clock gates hold a latch each but belong to the tree, not to
# its sinks. Each macro port's BIST clock pin shares the net of its clock
# pin, so only A_CLK and B_CLK count as the macro's clock ports.
proc clock_sinks {clock_name} {
  set sinks {}
  foreach pin [get_pins [all_registers -clock $clock_name -edge_triggered -clock_pins]] {
    if {![string match RM_IHPSG13_* [cell_type $pin]]} {
      lappend sinks register $pin
    }
  }
  foreach pin [get_pins [all_registers -clock $clock_name -level_sensitive -clock_pins]] {
    set type [cell_type $pin]
    if {![string match RM_IHPSG13_* $type] && ![string match sg13g2_*lgcp* $type]} {
      lappend sinks latch $pin
    }
  }
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  foreach pin [get_pins -of_objects $macros -filter "name == A_CLK || name == B_CLK"] {
    if {[llength [source_rise_arrival $clock_name $pin]]} {
      lappend sinks macro $pin
    }
  }
  return $sinks
}

# ============================================================================
# Arrivals by clock
# ============================================================================

set lines {}
lappend lines "Clock tree in mode $mode, slow corner, 5% late derate, $parasitics"
lappend lines [format "  %-9s %6s %6s %6s %6s %9s %9s %9s %9s" clock registers latches macros \
  unclocked min_ns mean_ns max_ns skew_ns]

foreach clock_name {clk axi_aclk tck} {
  set counts [dict create register 0 latch 0 macro 0]
  set late_times {}
  set unclocked 0
  set latest_pin ""
  set earliest_pin ""
  foreach {kind pin} [clock_sinks $clock_name] {
    set arrival [source_rise_arrival $clock_name $pin]
    if {![llength $arrival]} {
      incr unclocked
      continue
    }
    dict incr counts $kind
    set late [lindex $arrival 1]
    if {![llength $late_times] || $late > [tcl::mathfunc::max {*}$late_times]} {
      set latest_pin [get_full_name $pin]
    }
    if {![llength $late_times] || $late < [tcl::mathfunc::min {*}$late_times]} {
      set earliest_pin [get_full_name $pin]
    }
    lappend late_times $late
  }
  if {![llength $late_times]} {
    fault "$clock_name reaches no sink"
    continue
  }
  set low  [tcl::mathfunc::min {*}$late_times]
  set high [tcl::mathfunc::max {*}$late_times]
  set mean [expr {[tcl::mathop::+ {*}$late_times] / [llength $late_times]}]
  dict set summary $clock_name [list $low $mean $high [expr {$high - $low}] $latest_pin $earliest_pin]
  lappend lines [format "  %-9s %6d %6d %6d %6d %9.3f %9.3f %9.3f %9.3f" $clock_name \
    [dict get $counts register] [dict get $counts latch] [dict get $counts macro] $unclocked \
    $low $mean $high [expr {$high - $low}]]
  if {$unclocked > 0} {
    fault "$clock_name: $unclocked sinks have no arrival of the rising edge"
  }
  if {$clock_name eq "clk" && [dict get $counts macro] != 18} {
    fault "clk reaches [dict get $counts macro] macro clock ports, not 18"
  }
}

# ============================================================================
# Budget of the core tree
# ============================================================================

if {[dict exists $summary clk]} {
  lassign [dict get $summary clk] low mean high skew latest_pin earliest_pin
  lappend lines [format "  latest   %s" $latest_pin]
  lappend lines [format "  earliest %s" $earliest_pin]
  lappend lines [format "  core insertion delay %6.3f ns, limit %.2f" $high $insertion_limit]
  lappend lines [format "  core skew            %6.3f ns, limit %.2f" $skew $skew_limit]
  if {$high > $insertion_limit} {
    fault [format "core insertion delay %.3f ns over %.2f ns" $high $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fault [format "core skew %.3f ns over %.2f ns" $skew $skew_limit]
  }
  if {[dict exists $summary axi_aclk]} {
    set offset [expr {[lindex [dict get $summary axi_aclk] 1] - $mean}]
    lappend lines [format "  axi_aclk mean offset %6.3f ns, limit +-%.2f" $offset $offset_limit]
    if {abs($offset) > $offset_limit} {
      fault [format "axi_aclk mean arrival %.3f ns from the core mean" $offset]
    }
  }
}

# ============================================================================
# Registers behind each clock gate
# ============================================================================

# Walks the clock network below a net through buffers and inverters and
# counts the registers and latches that it reaches.
proc registers_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [registers_below [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N GATE}} {
      incr count
    }
  }
  return $count
}

set largest 0
set largest_gate ""
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set count [registers_below [[$inst findITerm GCLK] getNet]]
  if {$count > $largest} {
    set largest $count
    set largest_gate [$inst getName]
  }
  if {$count > $gate_limit} {
    fault "clock gate [$inst getName] drives $count registers, over $gate_limit"
  }
}
lappend lines [format "  clock gates %d, largest %d registers behind %s, limit %d" \
  $gate_count $largest $largest_gate $gate_limit]

# ============================================================================
# Result
# ============================================================================

foreach text $faults {
  lappend lines "  FAULT: $text"
}
lappend lines [expr {[llength $faults] ? "  Clock tree in mode $mode: FAIL" : "  Clock tree in mode $mode: PASS"}]
set file [open $::env(GRK_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $faults]} {
  exit 1
}
