# ----------------------------------------------------------------------------
# sim_netlist.tcl
# Netlist and scan chains of a placed database
# ----------------------------------------------------------------------------

read_db $::env(SIM_ODB)

set ::scan_chains_file $::env(SIM_CHAINS)
source $::env(GRK_ROOT)/flow/scan_chains.tcl

# Broken chain on request, as chain and position: the scan input of that
# register is cut after the chains are traced, so that the bench must find it
set broken $::env(SIM_BREAK)
if {$broken ne ""} {
  lassign $broken chain position
  set definition [open $::scan_chains_file]
  set found  ""
  set inside 0
  set count  0
  foreach line [split [read $definition] "\n"] {
    if {[regexp {^\s*- chain_(\d+)} $line -> number]} {
      set inside [expr {$number == $chain}]
    } elseif {$inside && [regexp {^\s*(\S+) \( IN SCD \)} $line -> name] && [incr count] == $position} {
      set found $name
    }
  }
  close $definition
  if {$found eq ""} {
    error "sim_netlist: chain $chain has no register $position"
  }
  [[[ord::get_db_block] findInst $found] findITerm SCD] disconnect
  puts "sim_netlist: scan input of $found cut"
}

write_verilog $::env(SIM_NETLIST)
