# ----------------------------------------------------------------------------
# place_post.tcl
# Scan stitch, port buffers and spares after global placement
# ----------------------------------------------------------------------------

if {[info exists ::env(GRK_NO_SCAN)] && $::env(GRK_NO_SCAN)} {
  puts "Warning: scan stitch skipped (GRK_NO_SCAN)"
} else {
  source $::env(GRK_ROOT)/flow/scan_stitch.tcl
}

# Lockup latches, tie cells and scan-out gates join the supplies here.
global_connect

# ============================================================================
# Net names
# ============================================================================

# Nets and instances share one namespace in the written netlist, where a net
# named like an instance loses its parasitics, so such a net is renamed.
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# ============================================================================
# Port buffers
# ============================================================================

# The scan inputs had no reader when the floorplan buffered the ports, so an
# input that now meets logic directly gets its buffer here, at its pin. The
# buffers stay as placed, or repair would take them out again.
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" ||
      [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] &&
        ![regexp {^sg13g2_(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name port_buffer_$added -net_name port_buffer_net_$added -location $location]
  set_dont_touch $buffer
  puts "Port buffer for [$bterm getName]"
  incr added
}
global_connect

# ============================================================================
# Spare cells
# ============================================================================

# Spares come after the scan stitch, so that no chain takes them. The hook
# runs inside a procedure, and the script's procedures share its globals.
uplevel #0 [list source $::env(GRK_ROOT)/flow/spares.tcl]
global_connect
