# ----------------------------------------------------------------------------
# pdn_pins.tcl
# Supply pins on the edge straps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

set edge_width $::env(GRK_EDGE_STRAP)
set pin_layer  [$tech findLayer TopMetal2]
set pin_length [expr {int(20.0 * $dbu)}]
set pin_space  [expr {int(5.0 * $dbu)}]

# ============================================================================
# Edge straps
# ============================================================================

proc edge_straps {net_name layer_name min_width} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $layer_name && [$box getDY] >= $min_width} {
        lappend straps $box
      }
    }
  }
  return $straps
}

proc via_top {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  [$via getTopLayer] getName
}

proc south_first {straps} {
  lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $straps
}

set min_width  [expr {int(($edge_width - 0.1) * $dbu)}]
set vdd_straps [south_first [edge_straps VDD TopMetal2 $min_width]]
set vss_straps [south_first [edge_straps VSS TopMetal2 $min_width]]
if {[llength $vdd_straps] != 2 || [llength $vss_straps] != 2} {
  error "expected two edge straps a rail on TopMetal2, found [llength $vdd_straps] VDD and [llength $vss_straps] VSS"
}

# ============================================================================
# Gap in the outer straps
# ============================================================================

# The VDD straps lie between the die edge and the VSS straps, so the middle
# VSS pin of each edge could not be reached on TopMetal2. Each VDD strap is
# cut at its middle, and a VSS finger runs from the VSS strap through the cut
# to the die edge.
set pins [dict create VDD {} VSS {}]
foreach vdd_box $vdd_straps vss_box $vss_straps edge {south north} {
  set swire  [$vdd_box getSWire]
  set x_west [$vdd_box xMin]
  set x_east [$vdd_box xMax]
  set y_low  [$vdd_box yMin]
  set y_high [$vdd_box yMax]
  set middle [expr {([$vss_box xMin] + [$vss_box xMax]) / 2}]
  set cut_west [expr {$middle - $pin_length / 2 - $pin_space}]
  set cut_east [expr {$middle + $pin_length / 2 + $pin_space}]

  odb::dbSBox_destroy $vdd_box
  odb::dbSBox_create $swire $pin_layer $x_west $y_low $cut_west $y_high STRIPE
  odb::dbSBox_create $swire $pin_layer $cut_east $y_low $x_east $y_high STRIPE

  # Vias from the TopMetal1 straps up into the removed part
  foreach vdd_wire [[$block findNet VDD] getSWires] {
    foreach box [$vdd_wire getWires] {
      if {![$box isVia] || [via_top $box] ne "TopMetal2"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $cut_west && $x < $cut_east && $y > $y_low && $y < $y_high} {
        odb::dbSBox_destroy $box
      }
    }
  }

  # Fingers from each pin to the die edge
  if {$edge eq "south"} {
    set die_edge [$die yMin]
  } else {
    set die_edge [$die yMax]
  }
  set vdd_x [list $x_west [expr {$cut_west - $pin_length}] [expr {$x_east - $pin_length}]]
  set vss_x [list [$vss_box xMin] [expr {$middle - $pin_length / 2}] [expr {[$vss_box xMax] - $pin_length}]]
  foreach net_name {VDD VSS} xs [list $vdd_x $vss_x] \
          far [list [expr {$edge eq "south" ? $y_high : $y_low}] \
                    [expr {$edge eq "south" ? [$vss_box yMax] : [$vss_box yMin]}]] {
    set finger_wire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach x $xs {
      set y1 [expr {min($die_edge, $far)}]
      set y2 [expr {max($die_edge, $far)}]
      odb::dbSBox_create $finger_wire $pin_layer $x $y1 [expr {$x + $pin_length}] $y2 STRIPE
      dict lappend pins $net_name [list $x $y1 [expr {$x + $pin_length}] $y2]
    }
  }
}

# ============================================================================
# Supply pins
# ============================================================================

# Three pins a rail on each edge, each from the die edge across its strap
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach shape [dict get $pins $net_name] {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pin_layer {*}$shape
    $bpin setPlacementStatus FIRM
  }
  puts "Supply pins: $net_name has [llength [$bterm getBPins]] pins on TopMetal2"
}
