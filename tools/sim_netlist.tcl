# ----------------------------------------------------------------------------
# sim_netlist.tcl
# Netlist and scan chains of a placed database
# ----------------------------------------------------------------------------

read_db $::env(SIM_ODB)

set ::scan_chains_file $::env(SIM_CHAINS)
source $::env(GRK_ROOT)/flow/scan_chains.tcl

# Chain ends at SRAM read pins: the last register's D is driven by a macro
# output, directly or through repeaters. Such a chain may end unknown after
# capture, so the bench takes this list beside the chain definition.
set block [ord::get_db_block]
set definition [open $::scan_chains_file]
set last {}
foreach line [split [read $definition] "\n"] {
  if {[regexp {^\s*- chain_(\d+)} $line -> chain]} {
    continue
  }
  if {[regexp {^\s*(\S+) \( IN } $line -> name]} {
    dict set last $chain $name
  }
}
close $definition

set read_ends [open [file join [file dirname $::scan_chains_file] grk_scan_read_ends.txt] w]
dict for {chain name} $last {
  set net [[[$block findInst $name] findITerm D] getNet]
  set source ""
  while {$net ne "NULL" && $source eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      set source "[$inst getName]/[[$driver getMTerm] getName]"
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$source ne ""} {
    puts $read_ends "$chain $name $source"
    puts "sim_netlist: chain $chain ends at $name, read from $source"
  }
}
close $read_ends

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
