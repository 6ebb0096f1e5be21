# ----------------------------------------------------------------------------
# parasitics.tcl
# Fitted layer values and sign-off extraction
# ----------------------------------------------------------------------------

# The fitted layer and via values of one corner, set for every corner of the
# session, for sessions that time a single corner
proc source_fitted_rc {file corner} {
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+-corner\s+(\S+)\s+(.*)$} $line -> command name rest]
        && $name eq $corner} {
      $command {*}$rest
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "no fitted values of corner $corner in $file"
  }
}

# Extraction as sign-off extracts: the kit's cut resistances in ohms, which
# the platform's via values would otherwise replace in the database, the
# nominal rules, and the slow and fast capacitance as 1.12 and 0.88 times
# the nominal through the SPEF's unit, with the same resistance. Each corner
# given is read back into the timer; a single-corner session gives one.
proc extract_like_signoff {rules prefix corners} {
  set cut_ohms [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]
  dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  write_spef ${prefix}_typ.spef

  set source [open ${prefix}_typ.spef]
  set text   [read $source]
  close $source
  set scales [dict create slow 1.12 fast 0.88]
  foreach corner $corners {
    lassign $corner name timer_corner
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $scales $name] PF" scaled] != 1} {
      error "the capacitance unit of ${prefix}_typ.spef is not 1 PF"
    }
    set target [open ${prefix}_$name.spef w]
    puts -nonewline $target $scaled
    close $target
    if {$timer_corner eq ""} {
      read_spef ${prefix}_$name.spef
    } else {
      read_spef -corner $timer_corner ${prefix}_$name.spef
    }
  }
}
