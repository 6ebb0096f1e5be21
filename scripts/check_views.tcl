# ----------------------------------------------------------------------------
# check_views.tcl
# Fresh timing read of the hand-off views
# ----------------------------------------------------------------------------

set views  $::env(GRK_VIEWS)
set mode   $::env(GRK_MODE)
set corner $::env(GRK_CORNER)

if {[catch {

  # ==========================================================================
  # Views of the corner
  # ==========================================================================

  foreach library $::env(GRK_LIBERTY) {
    read_liberty $library
  }
  read_verilog $views/grk.v
  link_design grk_top
  read_spef $views/spef/grk_$corner.spef
  read_sdc $views/sdc/grk_$mode.sdc

  set report [open $::env(GRK_RESULT) w]

  # ==========================================================================
  # Annotation
  # ==========================================================================

  # A driver without parasitics counts only where its net has a load.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "cannot read report_parasitic_annotation"
  }
  puts $report "unannotated_drivers\t$count"
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
      set nets [get_nets -quiet -of_objects $pins]
    } else {
      set nets [get_nets -quiet $name]
    }
    set loads 0
    foreach net $nets {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    puts $report "unannotated\t$name\t$loads"
  }

  # ==========================================================================
  # Constraint coverage
  # ==========================================================================

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -no_input_delay -no_output_delay -loops -generated_clocks
  set text [sta::redirect_string_end]
  set section ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      puts $report "setup_warning\t$section"
    } elseif {[string match "*unconstrained endpoint*" $section]} {
      puts $report "unconstrained\t[string trim $line]"
    } else {
      puts $report "setup_item\t$section\t[string trim $line]"
    }
  }

  # ==========================================================================
  # Slack
  # ==========================================================================

  # Every endpoint's slack, with the kind of check and whether it is a port,
  # so that the driver can compare them one by one with sign-off's.
  foreach side {max min} {
    puts $report "worst\t$side\t[format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      set pin [$end pin]
      puts $report [join [list end $side [$end check_role] [$pin is_top_level_port] \
        [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name $pin]] \t]
    }
  }

  # ==========================================================================
  # Constraints as read
  # ==========================================================================

  set_cmd_units -time ns -capacitance fF -resistance kohm
  write_sdc -no_timestamp -digits 6 $::env(GRK_EFFECTIVE)
  close $report

} message]} {
  puts "Error: $message"
  exit 1
}
