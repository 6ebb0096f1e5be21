# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and skew in one mode
# ----------------------------------------------------------------------------

set kit_dir  $::env(KIT_DIR)
set sram_dir $::env(GRK_SRAM_DIR)
set macros   $::env(GRK_MACROS)
set mode     $::env(GRK_MODE)

set macro_pin_count 18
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
# Layout at the slow corner
# ============================================================================

set database [expr {[info exists ::env(GRK_DB)] ? $::env(GRK_DB) : ""}]
set def      [expr {[info exists ::env(GRK_DEF)] ? $::env(GRK_DEF) : ""}]
if {($database eq "") == ($def eq "")} {
  error "give either GRK_DB or GRK_DEF with GRK_SPEF"
}

read_liberty $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

set ::clock_tree_built 1
if {$def ne ""} {
  read_lef $kit_dir/lef/sg13g2_tech.lef
  read_lef $kit_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
  }
  read_def $def
  source $::env(GRK_ROOT)/constraints/grk_$mode.sdc
  read_spef $::env(GRK_SPEF)
  set parasitics "hand-off SPEF"
  set spef_read 1
  set sources [list "  DEF  $def" "  SPEF $::env(GRK_SPEF)"]
} else {
  read_db $database
  source $::env(GRK_ROOT)/constraints/grk_$mode.sdc
  source $::env(GRK_ROOT)/flow/parasitics.tcl
  source_fitted_rc $::env(GRK_LAYER_RC) slow

  # A routed database is extracted, and the timer reads the result as SPEF.
  if {[info exists ::env(GRK_EXTRACT)] && $::env(GRK_EXTRACT)} {
    set prefix [file rootname $::env(GRK_REPORT)]
    extract_like_signoff $kit_dir/rcx_patterns.rules $prefix {slow}
    file delete ${prefix}_typ.spef ${prefix}_slow.spef
    set parasitics "extracted"
    set spef_read 1
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
    set spef_read 0
  }
  set sources [list "  database $database"]
}
set lines [list "Clock tree in mode $mode, slow corner, 5% late derate, $parasitics" {*}$sources]

# ============================================================================
# Annotation of the clock nets
# ============================================================================

# The timer takes only pin loads on a net that the SPEF lacks, which
# understates the tree, so a clock net without parasitics is a fault.
proc driver_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return [lindex $pins 0]
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports]} {
    return [sta::get_port_pin [lindex $ports 0]]
  }
  error "report_parasitic_annotation names $name, which is no pin or port"
}

if {$spef_read} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $text]
      || ![regexp {Found \d+ partially unannotated drivers} $text]} {
    error "cannot read report_parasitic_annotation"
  }

  set unannotated_clock {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[sta::is_clock [driver_pin $name]]} {
      lappend unannotated_clock $name
    }
  }

  set clock_nets 0
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[sta::is_clock $pin]} {
      incr clock_nets
    }
  }
  foreach port [all_inputs] {
    if {[sta::is_clock [sta::get_port_pin $port]]} {
      incr clock_nets
    }
  }

  lappend lines "  clock nets $clock_nets, without parasitics [llength $unannotated_clock]"
  if {[llength $unannotated_clock]} {
    fault "[llength $unannotated_clock] clock net drivers lack parasitics: [lrange $unannotated_clock 0 4]"
  }
}

# ============================================================================
# Sinks
# ============================================================================

# Early and late arrival of the clock's rising source edge at a pin, with the
# mode's derates. The list is empty where the clock does not reach the pin.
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

# Registers and lockup latches of a clock, and the macro clock pins that it
# reaches. The clock gates hold a latch each but belong to the tree. A macro
# port's BIST clock pin shares the net of its clock pin, so only A_CLK and
# B_CLK count as the macro's clock pins.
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
  set macro_cells [get_cells -filter "ref_name =~ RM_IHPSG13_* && name !~ spare_*" *]
  foreach pin [get_pins -of_objects $macro_cells -filter "name == A_CLK || name == B_CLK"] {
    if {[llength [source_rise_arrival $clock_name $pin]]} {
      lappend sinks macro $pin
    }
  }
  return $sinks
}

# ============================================================================
# Arrivals by clock
# ============================================================================

lappend lines "  Rising edge, late arrival with the 5% derate, over every sink"
lappend lines "  Mid arrival (mean of early and late) over registers and latches alone"
lappend lines [format "  %-9s %9s %7s %6s %9s %7s %7s %7s %7s %8s %8s" clock registers latches \
  macros unclocked min_ns mean_ns max_ns skew_ns mid_mean mid_skew]

set figures  {}
set extremes {}
set summary  {}
foreach clock_name {clk axi_aclk tck} {
  set counts [dict create register 0 latch 0 macro 0]
  set unclocked 0
  set late_times {}
  set mid_times {}
  set latest {}
  set earliest {}
  foreach {kind pin} [clock_sinks $clock_name] {
    set arrival [source_rise_arrival $clock_name $pin]
    if {![llength $arrival]} {
      incr unclocked
      continue
    }
    dict incr counts $kind
    lassign $arrival early late
    if {![llength $late_times] || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
    if {![llength $late_times] || $late < [lindex $earliest 0]} {
      set earliest [list $late [get_full_name $pin]]
    }
    lappend late_times $late
    if {$kind ne "macro"} {
      lappend mid_times [expr {($early + $late) / 2}]
    }
  }

  if {![llength $late_times]} {
    fault "$clock_name reaches no sink"
    continue
  }
  if {$unclocked} {
    fault "$clock_name: $unclocked sinks have no arrival of the rising edge"
  }
  if {$clock_name eq "clk" && [dict get $counts macro] != $macro_pin_count} {
    fault "clk reaches [dict get $counts macro] macro clock pins, not $macro_pin_count"
  }

  set low  [lindex $earliest 0]
  set high [lindex $latest 0]
  set skew [expr {$high - $low}]
  set mean [expr {[tcl::mathop::+ {*}$late_times] / [llength $late_times]}]
  set mid_mean 0.0
  set mid_skew 0.0
  if {[llength $mid_times]} {
    set mid_mean [expr {[tcl::mathop::+ {*}$mid_times] / [llength $mid_times]}]
    set mid_skew [expr {[tcl::mathfunc::max {*}$mid_times] - [tcl::mathfunc::min {*}$mid_times]}]
  }
  lappend lines [format "  %-9s %9d %7d %6d %9d %7.3f %7.3f %7.3f %7.3f %8.3f %8.3f" $clock_name \
    [dict get $counts register] [dict get $counts latch] [dict get $counts macro] $unclocked \
    $low $mean $high $skew $mid_mean $mid_skew]
  lappend extremes [format "  %-9s latest   %.3f %s" $clock_name {*}$latest]
  lappend extremes [format "  %-9s earliest %.3f %s" $clock_name {*}$earliest]
  dict set summary $clock_name [list $mean $high $skew]
  lappend figures [format "FIGURE %s_insertion_%s_ns %.3f" $clock_name $mode $high]
  lappend figures [format "FIGURE %s_skew_%s_ns %.3f" $clock_name $mode $skew]
}

lappend lines {*}$extremes

# A measurement that missed sinks or parasitics gives no figure.
if {[llength $faults]} {
  set figures {}
}

# ============================================================================
# Limits of the core tree
# ============================================================================

if {[dict exists $summary clk]} {
  lassign [dict get $summary clk] mean high skew
  lappend lines [format "  core insertion delay %6.3f ns, limit %.2f" $high $insertion_limit]
  lappend lines [format "  core skew            %6.3f ns, limit %.2f" $skew $skew_limit]
  if {$high > $insertion_limit} {
    fault [format "core insertion delay %.3f ns over %.2f ns" $high $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fault [format "core skew %.3f ns over %.2f ns" $skew $skew_limit]
  }
  if {[dict exists $summary axi_aclk]} {
    set offset [expr {[lindex [dict get $summary axi_aclk] 0] - $mean}]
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

  # Spare cells (spare_*) have their inputs tied low and their outputs open,
  # so they and any gate with nothing on GCLK clock no register.
  set output [[$inst findITerm GCLK] getNet]
  if {[string match spare_* [$inst getName]] || $output eq "NULL"} {
    continue
  }

  incr gate_count
  set count [registers_below $output]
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
lappend lines {*}$figures

set file [open $::env(GRK_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $faults]} {
  exit 1
}
