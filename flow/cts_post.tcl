# ----------------------------------------------------------------------------
# cts_post.tcl
# Port budgets from the built tree, then timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(GRK_FLOW_SDC)
estimate_parasitics -placement

# ============================================================================
# Register port tree
# ============================================================================

# The register port's tree is delayed at its root to the core tree's mean
# arrival, since every path between the two clocks is timed as synchronous.
# Delay cells take the bulk and buffers trim the rest, so that the last
# stage overshoots by one buffer at most; all stay untouched by the repair
# that follows.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set port       [$block findBTerm axi_aclk]
lassign [$port getFirstPinLocation] found port_x port_y
set location   [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 20.0}]]
set core_mean  [mean_clock_arrival clk slow]
set stages     0
while {$stages < 30} {
  set offset [expr {$core_mean - [mean_clock_arrival axi_aclk slow]}]
  if {$offset < 0.06} {
    break
  }
  set cell [expr {$offset > 0.50 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  set delay [insert_buffer -net [[$port getNet] getName] -buffer_cell $cell \
    -buffer_name axi_aclk_delay_$stages -net_name axi_aclk_delay_net_$stages -location $location]
  set_dont_touch $delay
  estimate_parasitics -placement
  incr stages
}
puts [format "Register port tree: %d delay stages, mean arrival %.3f ns against %.3f ns" $stages \
  [mean_clock_arrival axi_aclk slow] $core_mean]

# ============================================================================
# Clock port fanout
# ============================================================================

# The kit's fanout limit of 8 holds at the clock ports too, and the tree
# builder hung nine leaf buffers straight on tck. A clock port over the limit
# drives two buffers instead, each taking the loads of its half by place.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_name [get_full_name $source]
    set net [[$block findBTerm $port_name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set half  [expr {[llength $loads] / 2}]
    set index 0
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
      set split [insert_buffer -load_pins [lmap load $group { lindex $load 1 }] \
        -buffer_cell sg13g2_buf_16 -buffer_name ${port_name}_split_$index \
        -net_name ${port_name}_split_net_$index]
      set_dont_touch $split
      incr index
    }
    puts "Clock port $port_name: [llength $loads] loads split over two buffers"
  }
}
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

# Hold into the SRAM inputs is met by delay cells at their pins, with the
# margin of HOLD_SLACK_MARGIN for the fast corner.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Picture
# ============================================================================

write_def $::env(RESULTS_DIR)/4_cts.def
