# ----------------------------------------------------------------------------
# rc_correlation.tcl
# Flow parasitic estimates against sign-off extraction
# ----------------------------------------------------------------------------

set kit_dir  $::env(KIT_DIR)
set sram_dir $::env(GRK_SRAM_DIR)
set macros   $::env(GRK_MACROS)
set step     $::env(GRK_STEP)

set cell_libs  [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set macro_libs [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

if {[catch {

  # ==========================================================================
  # Layout and libraries
  # ==========================================================================

  # Estimates are made with both corners loaded, as in the flow. Timing is
  # read one corner a session, as sign-off reads it.
  if {$step eq "timing"} {
    set corners [list $::env(GRK_CORNER)]
  } else {
    set corners {slow fast}
    define_corners {*}$corners
  }

  read_lef $kit_dir/lef/sg13g2_tech.lef
  read_lef $kit_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
  }

  foreach corner $corners {
    set corner_option [expr {$step eq "timing" ? {} : [list -corner $corner]}]
    read_liberty {*}$corner_option $kit_dir/lib/sg13g2_stdcell_[dict get $cell_libs $corner].lib
    foreach macro $macros {
      read_liberty {*}$corner_option $sram_dir/lib/${macro}_[dict get $macro_libs $corner].lib
    }
  }

  read_def $::env(GRK_DEF)
  set_routing_layers -signal Metal2-Metal5

  # ==========================================================================
  # Steiner lengths
  # ==========================================================================

  # At 1 ohm and 1 fF per um and no via resistance, the estimate's resistors
  # and capacitance give each net's Steiner length. No clock is defined, so
  # clock nets are measured as signal nets.
  if {$step eq "lengths"} {
    set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
    set_wire_rc -clock  -resistance 1e-3 -capacitance 1e-3
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -via $via -resistance 0
    }
    estimate_parasitics -placement -spef_file $::env(GRK_OUT)/steiner.spef
    exit
  }

  # ==========================================================================
  # Estimates of each layer RC set
  # ==========================================================================

  # The mode's clocks tell clock nets from signal nets, and nets that its
  # case analysis holds constant get no estimate, so each mode has its own.
  # Placement estimates come from the final placement, and global-route
  # estimates from the route guides of global routing, which lack the nets
  # that later repairs changed.
  if {$step eq "estimate"} {
    set ::clock_tree_built 1
    source $::env(GRK_ROOT)/constraints/grk_$::env(GRK_MODE).sdc

    set guides [expr {[info exists ::env(GRK_GUIDES)] && $::env(GRK_GUIDES) ne ""}]
    if {$guides} {
      read_guides $::env(GRK_GUIDES)
    }

    # The fitted values of one corner, set without -corner, and estimated
    # before any value is set per corner. The layout tool makes its taut
    # global-route estimate only from values without a corner, and falls back
    # to routes through gcell centers otherwise.
    foreach corner $corners {
      set file [open $::env(GRK_LAYER_RC)]
      set text [read $file]
      close $file
      foreach line [split $text "\n"] {
        if {[regsub " -corner $corner " $line " " command]} {
          eval $command
        }
      }
      set stages [list placement -placement]
      if {$guides} {
        lappend stages global_route -global_routing
      }
      foreach {stage option} $stages {
        set base $::env(GRK_OUT)/${stage}_corner_free
        estimate_parasitics $option -spef_file ${base}_values.spef
        file rename -force ${base}_values_$corner.spef ${base}_$corner.spef
        foreach other $corners {
          file delete ${base}_values_$other.spef
        }
      }
    }

    foreach {name file} [list platform $kit_dir/setRC.tcl fitted $::env(GRK_LAYER_RC)] {
      source $file
      foreach corner $corners {
        report_layer_rc -corner $corner
      }
      estimate_parasitics -placement -spef_file $::env(GRK_OUT)/placement_$name.spef
      if {$guides} {
        estimate_parasitics -global_routing -spef_file $::env(GRK_OUT)/global_route_$name.spef
      }
    }
    exit
  }

  # ==========================================================================
  # Timing of one mode and corner
  # ==========================================================================

  if {$step ne "timing"} {
    error "GRK_STEP is $step, not lengths, estimate or timing"
  }
  set mode   $::env(GRK_MODE)
  set corner $::env(GRK_CORNER)

  # The mode's constraints are read after the parasitics, so the port
  # budgets' reference registers are chosen on them.
  read_spef $::env(GRK_SPEF)
  set ::clock_tree_built 1
  source $::env(GRK_ROOT)/constraints/grk_$mode.sdc

  set lines {}
  with_output_to_variable text {report_parasitic_annotation}
  if {[regexp {Found (\d+) unannotated drivers} $text -> count]} {
    lappend lines "unannotated_drivers $count"
  }

  # Worst slack
  foreach {key side} {setup_ns -max hold_ns -min} {
    with_output_to_variable text [list report_worst_slack $side -digits 4]
    if {![regexp {worst slack \S+ (\S+)} $text -> slack]} {
      error "cannot read report_worst_slack $side"
    }
    lappend lines "$key $slack"
  }

  # Insertion delay of clk, rising edge, over every sink
  with_output_to_variable text {report_clock_latency -clocks clk -digits 4}
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n} $text -> earliest latest]} {
    error "cannot read report_clock_latency"
  }
  lappend lines "clk_min_ns $earliest" "clk_max_ns $latest"

  # Slew of the worst pins. The sign-off session of each mode and corner
  # picks them by slew slack, and every other session reads the same pins.
  set pin_file $::env(GRK_SLEW_PINS)
  if {![file exists $pin_file]} {
    with_output_to_variable text {report_check_types -max_slew -max_count 20 -digits 4}
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \((MET|VIOLATED)\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] < 20} {
      error "report_check_types gave [llength $pins] slew pins, not 20"
    }
    set file [open $pin_file w]
    puts $file [join $pins "\n"]
    close $file
  }
  set file [open $pin_file]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  foreach name $pins {
    lappend lines "slew_ns $name [format %.4f [get_property [get_pins $name] slew_max]]"
  }
  with_output_to_variable text {report_check_types -max_slew -max_count 1 -digits 4}
  if {![regexp -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((?:MET|VIOLATED)\)} $text -> pin limit slew slack]} {
    error "cannot read the worst slew slack"
  }
  lappend lines "worst_slew_slack_ns $slack $pin"

  set file [open $::env(GRK_REPORT) w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]

} message]} {
  puts "Error: $message"
  exit 1
}
