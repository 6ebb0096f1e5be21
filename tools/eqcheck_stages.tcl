# ----------------------------------------------------------------------------
# eqcheck_stages.tcl
# Synthesis script run again with its stages kept
# ----------------------------------------------------------------------------

# The synthesis script is sourced unchanged, with synthesize told to write
# its inner stages as hints for the equivalence search. The stages leave the
# netlist as it was, which the caller checks byte for byte.
rename synthesize ::plain_synthesize
proc synthesize {args} {
  ::plain_synthesize {*}$args -stages $::env(EQ_STAGES)
}

set script [lindex $argv 0]
set argv   [lrange $argv 1 end]
source $script
