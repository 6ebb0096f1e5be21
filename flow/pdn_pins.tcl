# ----------------------------------------------------------------------------
# pdn_pins.tcl
# Supply pins on the edge straps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

set edge_width $::env(GRK_EDGE_STRAP)

# ============================================================================
# Supply pins
# ============================================================================

# Three pins a rail on each edge strap: at the west end, the middle and the
# east end.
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

set pin_length [expr {int(20.0 * $dbu)}]
set pin_layer  [$tech findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set net    [$block findNet $net_name]
  set bterm  [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps [edge_straps $net_name TopMetal2 [expr {int(($edge_width - 0.1) * $dbu)}]]
  if {[llength $straps] != 2} {
    error "$net_name has [llength $straps] edge straps on TopMetal2, not 2"
  }
  foreach box $straps {
    set x_west   [$box xMin]
    set x_east   [expr {[$box xMax] - $pin_length}]
    set x_middle [expr {([$box xMin] + [$box xMax] - $pin_length) / 2}]
    foreach x [list $x_west $x_middle $x_east] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $pin_layer $x [$box yMin] [expr {$x + $pin_length}] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
  }
  puts "Supply pins: $net_name has [llength [$bterm getBPins]] pins on TopMetal2"
}
