# ----------------------------------------------------------------------------
# supply_eco.tcl
# Supply pins at the die edge, TopMetal2 only
# ----------------------------------------------------------------------------

read_db $::env(GRK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set top_layer [$tech findLayer TopMetal2]
set via_layer [$tech findLayer TopVia2]

# ============================================================================
# Sizes from the TopMetal2 rules
# ============================================================================

# TM2.bR asks 5 um between lines wider than 5 um that run in parallel for
# more than 50 um. Every new shape keeps that space from the other rail, and
# the edge straps are brought to it too.
set wide_space [expr {round(5.0 * $dbu)}]
set min_width  [expr {round(2.0 * $dbu)}]

# Pins keep the release's 20 um along the edge. The VSS finger is a pin as
# wide, so it carries 320 mA at 16 mA/um, far above the rail's current.
set pin_width [expr {round(20.0 * $dbu)}]

# TopVia2 cut, space and enclosure
set cut_size      [expr {round(0.9 * $dbu)}]
set cut_space     [expr {round(1.06 * $dbu)}]
set via_enclosure [expr {round(0.5 * $dbu)}]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# ============================================================================
# Edge straps
# ============================================================================

# The wide TopMetal2 straps of a net, west to east
proc edge_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::top_layer} {
        continue
      }
      if {[$box getDY] > 4 * $::min_width} {
        lappend straps $box
      }
    }
  }
  return $straps
}

set die_south [$die yMin]
set die_north [$die yMax]
set die_middle [expr {($die_south + $die_north) / 2}]

foreach net_name {VDD VSS} {
  set straps [edge_straps $net_name]
  if {[llength $straps] != 2} {
    error "$net_name has [llength $straps] edge straps on TopMetal2, not 2"
  }
  foreach box $straps {
    set edge [expr {[$box yMin] < $die_middle ? "south" : "north"}]
    set strap($net_name,$edge) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set strap_box($net_name,$edge) $box
  }
}

# ============================================================================
# Gap between the edge straps
# ============================================================================

# VDD lies outside VSS on both edges.
foreach edge {south north} {
  lassign $strap(VDD,$edge) vdd_x0 vdd_y0 vdd_x1 vdd_y1
  lassign $strap(VSS,$edge) vss_x0 vss_y0 vss_x1 vss_y1
  if {$edge eq "south"} {
    set gap [expr {$vss_y0 - $vdd_y1}]
    set outside [expr {$vdd_y1 < $vss_y0}]
  } else {
    set gap [expr {$vdd_y0 - $vss_y1}]
    set outside [expr {$vdd_y0 > $vss_y1}]
  }
  if {!$outside} {
    error "the VDD edge strap is not outside the VSS edge strap on the $edge edge"
  }
  set parallel [expr {min($vdd_x1, $vss_x1) - max($vdd_x0, $vss_x0)}]
  puts "Edge straps $edge: VDD y [um $vdd_y0]..[um $vdd_y1], VSS y [um $vss_y0]..[um $vss_y1],\
    gap [um $gap] um over [um $parallel] um"
  set trim($edge) [expr {max(0, $wide_space - $gap)}]
}

# ============================================================================
# Narrowed VDD edge straps
# ============================================================================

# The VDD strap gives up its inner side to reach the wide-metal space.
foreach edge {south north} {
  lassign $strap(VDD,$edge) x0 y0 x1 y1
  if {$edge eq "south"} {
    set y1 [expr {$y1 - $trim($edge)}]
  } else {
    set y0 [expr {$y0 + $trim($edge)}]
  }
  set vdd_strap($edge) [list $x0 $y0 $x1 $y1]
  puts "VDD edge strap $edge: y [um $y0]..[um $y1], [um [expr {$y1 - $y0}]] um wide"
}

# ============================================================================
# Cut and finger
# ============================================================================

# The finger runs where the middle VSS pin of the release stood.
foreach edge {south north} {
  set centers {}
  foreach bpin [[$block findBTerm VSS] getBPins] {
    foreach box [$bpin getBoxes] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($y < $die_middle) == ($edge eq "south")} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[llength $centers] != 3} {
    error "VSS has [llength $centers] pins on the $edge edge, not 3"
  }
  set center [lindex [lsort -integer $centers] 1]
  set finger_x0($edge) [expr {$center - $pin_width / 2}]
  set finger_x1($edge) [expr {$center + $pin_width / 2}]
  set cut_x0($edge) [expr {$finger_x0($edge) - $wide_space}]
  set cut_x1($edge) [expr {$finger_x1($edge) + $wide_space}]
  puts "Cut $edge: x [um $cut_x0($edge)]..[um $cut_x1($edge)], finger x [um $finger_x0($edge)]..[um $finger_x1($edge)]"
}

# ============================================================================
# TopVia2 under the VDD edge straps
# ============================================================================

# A narrowed strap takes the same via with fewer cut rows, centred on it.
proc narrow_via {width} {
  set rows [expr {($width - 2 * $::via_enclosure + $::cut_space) / ($::cut_size + $::cut_space)}]
  set name [format "via6_7_2200_%d_%d_1_1960_1960" $width $rows]
  set via [[ord::get_db_block] findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set template {}
  foreach candidate [[ord::get_db_block] getVias] {
    if {[string match "via6_7_2200_10000_5_1_*" [$candidate getName]]} {
      set template $candidate
    }
  }
  if {$template eq ""} {
    error "no TopVia2 array of the edge straps to take as a template"
  }
  set params [$template getViaParams]
  $params setNumCutRows $rows
  set span [expr {$rows * $::cut_size + ($rows - 1) * $::cut_space}]
  $params setYTopEnclosure [expr {($width - $span) / 2}]
  set via [odb::dbVia_create [ord::get_db_block] $name]
  $via setViaGenerateRule [$template getViaGenerateRule]
  $via setViaParams $params
  return $via
}

set removed_vias 0
set replaced_vias 0
foreach edge {south north} {
  lassign $strap(VDD,$edge) old_x0 old_y0 old_x1 old_y1
  lassign $vdd_strap($edge) new_x0 new_y0 new_x1 new_y1
  set new_width [expr {$new_y1 - $new_y0}]
  set new_center [expr {($new_y0 + $new_y1) / 2}]
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getViaParams] getCutLayer] ne $via_layer} {
        continue
      }
      lassign [$box getViaXY] x y
      if {$y < $old_y0 || $y > $old_y1} {
        continue
      }
      if {$x + [$box getDX] / 2 > $cut_x0($edge) && $x - [$box getDX] / 2 < $cut_x1($edge)} {
        odb::dbSBox_destroy $box
        incr removed_vias
      } elseif {$trim($edge) > 0} {
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [narrow_via $new_width] $x $new_center $shape
        incr replaced_vias
      }
    }
  }
}
puts "TopVia2 under the VDD edge straps: $removed_vias removed in the cuts, $replaced_vias narrowed"

# ============================================================================
# VDD edge straps in two halves
# ============================================================================

foreach edge {south north} {
  set box $strap_box(VDD,$edge)
  set swire [$box getSWire]
  set shape [$box getWireShapeType]
  odb::dbSBox_destroy $box
  lassign $vdd_strap($edge) x0 y0 x1 y1
  odb::dbSBox_create $swire $top_layer $x0 $y0 $cut_x0($edge) $y1 $shape
  odb::dbSBox_create $swire $top_layer $cut_x1($edge) $y0 $x1 $y1 $shape
}

# ============================================================================
# Supply pins
# ============================================================================

# Each pin is drawn as metal from the die edge across its strap, and the same
# rectangle is the pin. Three a rail on each edge: VSS at the strap's ends and
# the finger, VDD at the strap's ends and west of the cut.
foreach edge {south north} {
  lassign $vdd_strap($edge) x0 y0 x1 y1
  if {$edge eq "south"} {
    set span [list $die_south $y1]
  } else {
    set span [list $y0 $die_north]
  }
  set pins(VDD,$edge) [list \
    [list $x0 [expr {$x0 + $pin_width}]] \
    [list [expr {$cut_x0($edge) - $pin_width}] $cut_x0($edge)] \
    [list [expr {$x1 - $pin_width}] $x1]]
  set pin_span(VDD,$edge) $span

  lassign $strap(VSS,$edge) x0 y0 x1 y1
  if {$edge eq "south"} {
    set span [list $die_south $y1]
  } else {
    set span [list $y0 $die_north]
  }
  set pins(VSS,$edge) [list \
    [list $x0 [expr {$x0 + $pin_width}]] \
    [list $finger_x0($edge) $finger_x1($edge)] \
    [list [expr {$x1 - $pin_width}] $x1]]
  set pin_span(VSS,$edge) $span
}

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach edge {south north} {
    lassign $pin_span($net_name,$edge) y0 y1
    foreach span $pins($net_name,$edge) {
      lassign $span x0 x1
      odb::dbSBox_create $swire $top_layer $x0 $y0 $x1 $y1 STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_layer $x0 $y0 $x1 $y1
      $bpin setPlacementStatus FIRM
      puts "Pin $net_name $edge: x [um $x0]..[um $x1], y [um $y0]..[um $y1]"
    }
  }
}

# ============================================================================
# Spacing between the rails on TopMetal2
# ============================================================================

# Every pin against every TopMetal2 shape of the other rail
proc top_shapes {net_name} {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $::top_layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

set closest {}
foreach net_name {VDD VSS} other {VSS VDD} {
  set others [top_shapes $other]
  foreach edge {south north} {
    lassign $pin_span($net_name,$edge) y0 y1
    foreach span $pins($net_name,$edge) {
      lassign $span x0 x1
      foreach shape $others {
        lassign $shape a0 b0 a1 b1
        set dx [expr {max(0, max($a0 - $x1, $x0 - $a1))}]
        set dy [expr {max(0, max($b0 - $y1, $y0 - $b1))}]
        set space [expr {hypot($dx, $dy)}]
        if {$closest eq "" || $space < $closest} {
          set closest $space
        }
      }
    }
  }
}
puts "Closest space from a pin to the other rail on TopMetal2: [um $closest] um"
if {$closest < $wide_space} {
  error "a supply pin lies [um $closest] um from the other rail, under [um $wide_space] um"
}

foreach edge {south north} {
  lassign $vdd_strap($edge) x0 y0 x1 y1
  lassign $strap(VSS,$edge) a0 b0 a1 b1
  set gap [expr {$edge eq "south" ? $b0 - $y1 : $y0 - $b1}]
  if {$gap < $wide_space} {
    error "the edge straps on the $edge edge are [um $gap] um apart"
  }
}

# ============================================================================
# Results
# ============================================================================

write_db $::env(GRK_OUT).odb
write_def $::env(GRK_OUT).def
