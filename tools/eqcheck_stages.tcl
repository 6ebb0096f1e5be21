# ----------------------------------------------------------------------------
# eqcheck_stages.tcl
# Synthesis script run again with its stages kept
# ----------------------------------------------------------------------------

# The flow's synthesis script is sourced unchanged, with synthesize told to
# keep its stages for the equivalence search. The netlist must come out byte
# for byte as the flow's, or the stages describe another netlist.
rename synthesize ::plain_synthesize
proc synthesize {args} {
  ::plain_synthesize {*}$args -stages $::env(EQ_STAGES)
}

set script [lindex $argv 0]
set argv   [lrange $argv 1 end]
source $script
