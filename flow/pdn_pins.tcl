# ----------------------------------------------------------------------------
# pdn_pins.tcl
# Supply pins, cuts and fingers at the edge straps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set grid  [$tech getManufacturingGrid]

set top_layer [$tech findLayer TopMetal2]

# The flow sources this script inside a proc, so procs here see no
# variables of the script.
proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ============================================================================
# Sizes
# ============================================================================

# TM2.bR asks 5 um between lines wider than 5 um that run in parallel for
# more than 50 um. It is kept here between every wide shape and the other
# rail, however short the parallel run.
set wide_width [expr {round(5.0 * $dbu)}]
set wide_space [expr {round(5.0 * $dbu)}]

# Pins and the VSS finger along the edge
set pin_width [expr {round(20.0 * $dbu)}]

# ============================================================================
# Edge straps
# ============================================================================

set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box getDY] > $wide_width} {
        lappend straps $box
      }
    }
  }
  foreach box $straps {
    set edge [expr {[$box yMin] < $die_middle ? "south" : "north"}]
    set strap($net_name,$edge) $box
  }
  foreach edge {south north} {
    if {[llength $straps] != 2 || ![info exists strap($net_name,$edge)]} {
      error "$net_name has [llength $straps] edge straps on TopMetal2, not one on each of the\
        south and north edges"
    }
  }
}

# ============================================================================
# Supply terminals
# ============================================================================

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm($net_name) [odb::dbBTerm_create $net $net_name]
  $bterm($net_name) setSigType [$net getSigType]
  $bterm($net_name) setIoType INOUT
}

# ============================================================================
# Cuts, fingers and pins on each edge
# ============================================================================

foreach edge {south north} {
  set vdd $strap(VDD,$edge)
  set vss $strap(VSS,$edge)
  set vdd_y0 [$vdd yMin]
  set vdd_y1 [$vdd yMax]

  # Every pin starts at the die edge and reaches across its own strap, so
  # the VDD strap must be the outer one.
  if {$edge eq "south"} {
    set outside [expr {$vdd_y1 <= [$vss yMin]}]
    set span(VDD) [list [$die yMin] $vdd_y1]
    set span(VSS) [list [$die yMin] [$vss yMax]]
  } else {
    set outside [expr {$vdd_y0 >= [$vss yMax]}]
    set span(VDD) [list $vdd_y0 [$die yMax]]
    set span(VSS) [list [$vss yMin] [$die yMax]]
  }
  if {!$outside} {
    error "the VDD edge strap is not outside the VSS edge strap on the $edge edge"
  }

  # VSS pins at both ends of the strap and at its middle, the finger
  set middle [expr {round(([$vss xMin] + [$vss xMax] - $pin_width) / 2.0 / $grid) * $grid}]
  set pins(VSS) [list [$vss xMin] $middle [expr {[$vss xMax] - $pin_width}]]

  # VDD strap cut wherever a VSS pin crosses it
  set pieces [list [list [$vdd xMin] [$vdd xMax]]]
  foreach x $pins(VSS) {
    set cut_west [expr {$x - $wide_space}]
    set cut_east [expr {$x + $pin_width + $wide_space}]
    set kept {}
    foreach piece $pieces {
      lassign $piece west east
      if {$cut_west > $west} {
        lappend kept [list $west [expr {min($east, $cut_west)}]]
      }
      if {$cut_east < $east} {
        lappend kept [list [expr {max($west, $cut_east)}] $east]
      }
    }
    set pieces $kept
  }

  # TopVia2 arrays outside the pieces
  set via_count [lrepeat [llength $pieces] 0]
  set removed 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      lassign [$box getViaXY] x y
      if {$y < $vdd_y0 || $y > $vdd_y1} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[$via getTopLayer] ne $top_layer} {
        continue
      }
      set inside -1
      for {set index 0} {$index < [llength $pieces]} {incr index} {
        lassign [lindex $pieces $index] west east
        if {$west <= [$box xMin] && [$box xMax] <= $east} {
          set inside $index
        }
      }
      if {$inside < 0} {
        odb::dbSBox_destroy $box
        incr removed
      } else {
        lset via_count $inside [expr {[lindex $via_count $inside] + 1}]
      }
    }
  }

  # Each piece is fed by the TopMetal1 straps under it.
  set strap_wire(VDD) [$vdd getSWire]
  set strap_wire(VSS) [$vss getSWire]
  set shape [$vdd getWireShapeType]
  odb::dbSBox_destroy $vdd
  foreach piece $pieces count $via_count {
    lassign $piece west east
    if {$count == 0} {
      error "the VDD edge strap from x [um $west] to [um $east] on the $edge edge has no TopVia2"
    }
    odb::dbSBox_create $strap_wire(VDD) $top_layer $west $vdd_y0 $east $vdd_y1 $shape
    puts "VDD edge strap $edge: x [um $west]..[um $east], [um [expr {$vdd_y1 - $vdd_y0}]] um wide,\
      $count TopVia2 arrays"
  }
  puts "VDD edge strap $edge: $removed TopVia2 arrays removed in the cuts"

  # VDD pins at both ends of the strap and west of the middle cut
  set middle_cut [expr {$middle - $wide_space}]
  if {[lsearch -exact -index 1 $pieces $middle_cut] < 0} {
    error "no piece of the VDD edge strap ends at the middle cut of the $edge edge"
  }
  set pins(VDD) [list [lindex $pieces 0 0] [expr {$middle_cut - $pin_width}] \
    [expr {[lindex $pieces end 1] - $pin_width}]]

  # Each pin rectangle is drawn as metal of its net too.
  foreach net_name {VDD VSS} {
    lassign $span($net_name) y0 y1
    foreach x $pins($net_name) {
      odb::dbSBox_create $strap_wire($net_name) $top_layer $x $y0 [expr {$x + $pin_width}] $y1 STRIPE
      set bpin [odb::dbBPin_create $bterm($net_name)]
      odb::dbBox_create $bpin $top_layer $x $y0 [expr {$x + $pin_width}] $y1
      $bpin setPlacementStatus FIRM
      puts "Pin $net_name $edge: x [um $x]..[um [expr {$x + $pin_width}]], y [um $y0]..[um $y1]"
    }
  }
}

# ============================================================================
# Space between the rails on TopMetal2
# ============================================================================

set shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
        lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set closest {}
foreach first $shapes {
  lassign $first net_a ax0 ay0 ax1 ay1
  foreach second $shapes {
    lassign $second net_b bx0 by0 bx1 by1
    if {[string compare $net_a $net_b] >= 0} {
      continue
    }
    set wide_a [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide_width}]
    set wide_b [expr {min($bx1 - $bx0, $by1 - $by0) > $wide_width}]
    if {!$wide_a && !$wide_b} {
      continue
    }
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    set space [expr {hypot($dx, $dy)}]
    if {$closest eq "" || $space < $closest} {
      set closest $space
      set pair [list $first $second]
    }
  }
}
if {$closest eq ""} {
  error "no wide TopMetal2 shapes of two supply nets to compare"
}

set described {}
foreach shape $pair {
  lassign $shape net_name x0 y0 x1 y1
  lappend described "$net_name [um $x0] [um $y0] [um $x1] [um $y1]"
}
puts "Supply pins: closest wide TopMetal2 shapes of two rails [um $closest] um apart\
  ([join $described {, }])"
if {$closest < $wide_space} {
  error "wide TopMetal2 shapes of two rails are [um $closest] um apart, under [um $wide_space] um:\
    [join $described {, }]"
}

foreach net_name {VDD VSS} {
  puts "Supply pins: $net_name has [llength [$bterm($net_name) getBPins]] pins on TopMetal2"
}
