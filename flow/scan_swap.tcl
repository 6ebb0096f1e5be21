# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace core flip-flops with scan flip-flops
# ----------------------------------------------------------------------------

# scan_replace crashes on this kit once the power grid exists, so the swap is
# done here on the database, right after the floorplan.

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]

# ============================================================================
# Clock roots
# ============================================================================

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that feeds it.
proc ::scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ============================================================================
# Scan enable net
# ============================================================================

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ============================================================================
# Swap
# ============================================================================

# Every flip-flop but those on tck is swapped, so the TAP and its scan-mode
# register stay plain and off the chains.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_df* [$master getName]]} {
        continue
    }
    if {![string match sg13g2_dfrbpq_* [$master getName]]} {
        error "scan_swap: [$inst getName] is a [$master getName], which has no scan twin here"
    }
    if {[::scan_clock_root [$inst findITerm CLK]] eq "tck"} {
        incr kept
        continue
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    $inst rename "${name}.unscanned"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    if {[$inst isPlaced]} {
        $scan_inst setOrient [$inst getOrient]
        $scan_inst setLocation {*}[$inst getLocation]
        $scan_inst setPlacementStatus [$inst getPlacementStatus]
    }
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst

    # The scan input loops back from the register's own output until the
    # chains are stitched after placement.
    [$scan_inst findITerm SCE] connect $scan_enable
    set output [[$scan_inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output $scan_enable
    }
    [$scan_inst findITerm SCD] connect $output
    incr swapped
}

puts "scan_swap: $swapped flip-flops swapped to [$scan_master getName], $kept on tck kept"
if {$swapped == 0} {
    error "scan_swap: no flip-flop was swapped"
}

# ============================================================================
# Test enable of the synthesis clock gates
# ============================================================================

# Synthesis ties the test enable of the gates that it adds low. They take
# scan_en, so shift opens them and capture runs on the functional enables,
# while the RTL gates keep the scan-mode register. No gate may sit on tck.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}

set opened 0
set ties {}
foreach inst $gates {
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    set tie ""
    if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] eq "sg13g2_tielo"} {
                set tie [$pin getInst]
            }
        }
    }
    if {$tie eq ""} {
        continue
    }
    if {[::scan_clock_root [$inst findITerm CLK]] eq "tck"} {
        error "scan_swap: the synthesis clock gate [$inst getName] is on tck"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    dict set ties [$tie getName] $net
    incr opened
}

# Tie cells left with no load go.
dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
    }
}
puts "scan_swap: $opened synthesis clock gates take scan_en as test enable"
