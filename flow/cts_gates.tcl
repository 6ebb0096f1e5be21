# ----------------------------------------------------------------------------
# cts_gates.tcl
# Clock gate copies of at most 512 registers
# ----------------------------------------------------------------------------

# A clock gate that drives more registers than the limit is copied, and its
# registers are shared out between the copies by place. Each copy takes the
# gate's clock, enable and test enable, so all copies switch together.
set block      [ord::get_db_block]
set gate_limit 512

# ============================================================================
# Registers behind a net
# ============================================================================

proc ::gate_is_repeater {inst} {
  regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)} [[$inst getMaster] getName]
}

proc ::gate_registers_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[::gate_is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [::gate_registers_below [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N GATE}} {
      incr count
    }
  }
  return $count
}

# Splits loads, each {iterm weight x y}, into groups of at most the limit by
# halving along the longer side of their bounding box.
proc ::gate_split {loads limit} {
  set total [tcl::mathop::+ 0 {*}[lmap load $loads { lindex $load 1 }]]
  if {$total <= $limit || [llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 2 }]
  set ys [lmap load $loads { lindex $load 3 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 2 : 3}]
  set sorted [lsort -integer -index $axis $loads]

  # The cut keeps the halves' shares of the copies in proportion.
  set copies [expr {int(ceil(double($total) / $limit))}]
  set share  [expr {double($total) * ($copies / 2) / $copies}]
  set sum 0
  set cut 0
  foreach load $sorted {
    if {$sum + [lindex $load 1] > $share && $cut > 0} {
      break
    }
    incr sum [lindex $load 1]
    incr cut
  }
  concat [::gate_split [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
         [::gate_split [lrange $sorted $cut end] $limit]
}

# ============================================================================
# Copies
# ============================================================================

set copies 0
# Spare gates have nothing on GCLK.
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]] || [string match spare_* [$gate getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set total  [::gate_registers_below $output]
  if {$total <= $gate_limit} {
    continue
  }

  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set weight [expr {[::gate_is_repeater $inst] ? [::gate_registers_below [[$inst findITerm X] getNet]] : 1}]
    lassign [$inst getLocation] x y
    lappend loads [list $iterm $weight $x $y]
  }
  set groups [::gate_split $loads $gate_limit]

  # The first group stays on the gate; each other group gets a copy at its
  # centre, which detailed placement then makes legal.
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 3 }]] / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set name "[$gate getName]_copy$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      set net  [odb::dbNet_create $block ${name}_clock]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      if {[$gate isDoNotTouch]} {
        $copy setDoNotTouch 1
      }
      incr copies
    }
    incr index
  }
  puts [format "Clock gate %s: %d registers in %d groups of %s" [$gate getName] \
    $total [llength $groups] \
    [join [lmap group $groups { tcl::mathop::+ 0 {*}[lmap load $group { lindex $load 1 }] }] ", "]]
}

global_connect
detailed_placement
puts "Clock gates: $copies copies made"
