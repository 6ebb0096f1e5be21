# ----------------------------------------------------------------------------
# eqcheck_netlist.tcl
# Placed netlist without its scan outputs
# ----------------------------------------------------------------------------

# The scan outputs are taken off the ports of a copy, so that the chain ends
# are compared as internal nets only.
read_db $::env(EQ_ODB)

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(EQ_NETLIST)
