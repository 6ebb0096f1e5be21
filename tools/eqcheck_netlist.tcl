# ----------------------------------------------------------------------------
# eqcheck_netlist.tcl
# Placed netlist without scan outputs or spares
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

# Spare cells are taken out of the copy too. The proofs refuse registers
# that nothing reads, and pair registers one to one, so a spare register
# would fail either proof. The spare check shows on the final layout that no
# spare drives anything, and sign-off proves the final netlist with them.
set block [ord::get_db_block]
set tie_nets {}
foreach net [$block getNets] {
  if {[string match tie_spare_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}

write_verilog $::env(EQ_NETLIST)
