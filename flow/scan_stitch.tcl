# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch eight scan chains by placement
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set db           [ord::get_db]
set chain_count  8
set latch_master [$db findMaster sg13g2_dllrq_1]
set and_master   [$db findMaster sg13g2_and2_1]
set tie_master   [$db findMaster sg13g2_tiehi]

# ============================================================================
# Net tracing
# ============================================================================

proc ::scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc ::scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc ::scan_is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# Repair may have split a net with a pair of inverters.
proc ::scan_is_repeater {inst} {
    regexp {^sg13g2_(buf|dlygate|inv|clkbuf|clkinv)} [[$inst getMaster] getName]
}

# The top-level clock branch of a register: the clock port, or the first
# clock gate below the trunk, whether the RTL or synthesis placed it. A gate
# behind another gate belongs to the upper gate's branch.
proc ::scan_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    set branch ""
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$branch ne "" ? $branch : [$bterm getName]}]
            }
        }
        set driver [::scan_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            set branch [$cell getName]
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return [$cell getName]
        }
    }
    error "scan_stitch: no clock source found for [$inst getName]"
}

# The first stage of a synchronizer samples an asynchronous reset port or a
# register of another clock, and feeds only the second stage.
proc ::scan_first_stage {inst roots} {
    set source [[$inst findITerm D] getNet]
    while {$source ne "NULL"} {
        set driver [::scan_driver $source]
        if {$driver eq "" || ![::scan_is_repeater [$driver getInst]]} {
            break
        }
        set source [[[$driver getInst] findITerm A] getNet]
    }
    if {$source eq "NULL"} {
        return 0
    }
    set foreign 0
    foreach bterm [$source getBTerms] {
        if {[$bterm getName] in {rst_n axi_aresetn}} {
            set foreign 1
        }
    }
    set driver [::scan_driver $source]
    if {$driver ne "" && [[$driver getInst] findITerm CLK] ne "NULL"} {
        if {[dict get $roots [$driver getInst]] ne [dict get $roots $inst]} {
            set foreign 1
        }
    }
    if {!$foreign} {
        return 0
    }
    set readers {}
    foreach load [::scan_loads [[$inst findITerm Q] getNet]] {
        if {[[$load getMTerm] getName] ne "SCD"} {
            lappend readers $load
        }
    }
    expr {[llength $readers] == 1 && [[[lindex $readers 0] getMTerm] getName] eq "D"}
}

# ============================================================================
# Scan registers and their branches
# ============================================================================

# Spare registers, tied low, never join a chain.
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq_\d+$} [[$inst getMaster] getName]] ||
        [string match spare_* [$inst getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed; stitch after global placement"
    }
    lappend registers $inst
}
if {[llength $registers] < $chain_count} {
    error "scan_stitch: only [llength $registers] scan registers found"
}

# Clock roots, for the synchronizer test
set roots {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    set root ""
    while {$net ne "NULL" && $root eq ""} {
        foreach bterm [$net getBTerms] {
            set root [$bterm getName]
        }
        set driver [::scan_driver $net]
        if {$root ne "" || $driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] eq "sg13g2_slgcp_1"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[::scan_is_repeater $cell]} {
            set net [[$cell findITerm A] getNet]
        } else {
            set root [$cell getName]
        }
    }
    dict set roots $inst $root
}

set branches {}
foreach inst $registers {
    dict lappend branches [::scan_branch $inst] $inst
}

# ============================================================================
# Placement order
# ============================================================================

# flow/scan_order.py walks each clock branch from register to nearest
# register and shortens the walk by 2-opt. Branches follow each other nearest
# first, so that a chain changes branch, and needs a lockup latch, seldom.
set units         [$block getDbUnitsPerMicron]
set register_file [file join $::env(RESULTS_DIR) scan_registers.txt]
set order_file    [file join $::env(RESULTS_DIR) scan_order.txt]
set file [open $register_file w]
dict for {branch insts} $branches {
    foreach inst $insts {
        lassign [$inst getLocation] x y
        puts $file "[$inst getName] $branch [expr {double($x) / $units}] [expr {double($y) / $units}]"
    }
}
close $file
puts [exec python3 [file join [file dirname [info script]] scan_order.py] $register_file $order_file]

set order {}
set file [open $order_file]
foreach name [split [string trim [read $file]] "\n"] {
    lappend order [$block findInst $name]
}
close $file
if {[llength $order] != [llength $registers]} {
    error "scan_stitch: the order holds [llength $order] of [llength $registers] registers"
}

# ============================================================================
# Chains
# ============================================================================

# Chains are cut from the one order, so their lengths differ by one at most.
set total [llength $order]
set pieces {}
set first 0
for {set c 0} {$c < $chain_count} {incr c} {
    set length [expr {$total / $chain_count + ($c < $total % $chain_count)}]
    lappend pieces [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length
}

# Each piece goes to the port pair, and runs in the direction, that brings
# its ends nearest to the scan_in and scan_out pins, by a search over the
# subsets of ports already taken.
proc ::scan_gap {inst point} {
    lassign [$inst getLocation] x y
    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}
set inputs {}
set outputs {}
for {set c 0} {$c < $chain_count} {incr c} {
    lappend inputs [lrange [[$block findBTerm "scan_in\[$c\]"] getFirstPinLocation] 1 2]
    lappend outputs [lrange [[$block findBTerm "scan_out\[$c\]"] getFirstPinLocation] 1 2]
}
set costs {}
foreach piece $pieces {
    set head [lindex $piece 0]
    set tail [lindex $piece end]
    set row {}
    for {set c 0} {$c < $chain_count} {incr c} {
        set forward [expr {[::scan_gap $head [lindex $inputs $c]] + [::scan_gap $tail [lindex $outputs $c]]}]
        set backward [expr {[::scan_gap $tail [lindex $inputs $c]] + [::scan_gap $head [lindex $outputs $c]]}]
        lappend row [list [expr {min($forward, $backward)}] [expr {$backward < $forward}]]
    }
    lappend costs $row
}
set best [dict create 0 [list 0 {}]]
for {set p 0} {$p < $chain_count} {incr p} {
    set next [dict create]
    dict for {taken entry} $best {
        lassign $entry cost ports
        for {set c 0} {$c < $chain_count} {incr c} {
            if {$taken & (1 << $c)} {
                continue
            }
            set mask [expr {$taken | (1 << $c)}]
            set sum [expr {$cost + [lindex $costs $p $c 0]}]
            if {![dict exists $next $mask] || $sum < [lindex [dict get $next $mask] 0]} {
                dict set next $mask [list $sum [concat $ports $c]]
            }
        }
    }
    set best $next
}
lassign [dict get $best [expr {(1 << $chain_count) - 1}]] port_gap assignment
set by_port [lrepeat $chain_count {}]
for {set p 0} {$p < $chain_count} {incr p} {
    set port [lindex $assignment $p]
    set piece [lindex $pieces $p]
    if {[lindex $costs $p $port 1]} {
        set piece [lreverse $piece]
    }
    lset by_port $port $piece
}
puts [format "scan_stitch: chain ends %.0f um from their scan ports in all" [expr {double($port_gap) / $units}]]

set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $by_port $c]

    # No chain ends on the first stage of a synchronizer, whose output must
    # reach only its second stage.
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {![::scan_first_stage [lindex $chain $i] $roots]} {
            break
        }
    }
    if {$i < 0} {
        error "scan_stitch: chain $c holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    lappend chains $chain
}

# ============================================================================
# Scan-mode net
# ============================================================================

# scan_out is gated by the TAP's scan-mode register, found as the register
# that drives the test enables of the RTL clock gates. The gates that
# synthesis adds take scan_en.
set scan_mode ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    set inverted 0
    while {[set driver [::scan_driver $net]] ne "" && [::scan_is_repeater [$driver getInst]]} {
        set inverted [expr {$inverted ^ [string match sg13g2_*inv* [[[$driver getInst] getMaster] getName]]}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {!$inverted && [$block findBTerm scan_en] in [$net getBTerms]} {
        continue
    }
    if {$inverted || ($scan_mode ne "" && $net ne $scan_mode)} {
        error "scan_stitch: the test enable of [$inst getName] does not come from the scan-mode register"
    }
    set scan_mode $net
}
if {$scan_mode eq ""} {
    error "scan_stitch: no clock gate shows the scan-mode net"
}

# ============================================================================
# Stitching
# ============================================================================

proc ::scan_place_at {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set lockups 0
for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]

    # Scan input, past any port buffer
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    while {[llength [set loads [::scan_loads $net]]] == 1 && [::scan_is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    set previous ""
    foreach inst $chain {
        set input [$inst findITerm SCD]
        $input disconnect
        if {$previous ne "" && [::scan_branch $previous] ne [::scan_branch $inst]} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${c}_$lockups"]
            set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${c}_$lockups"]
            set high [odb::dbNet_create $block "scan_lockup_high_${c}_$lockups"]
            set hop [odb::dbNet_create $block "scan_lockup_${c}_$lockups"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm Q] connect $hop
            ::scan_place_at $latch $previous
            ::scan_place_at $tie $previous
            set net $hop
            incr lockups
        }
        $input connect $net
        set net [[$inst findITerm Q] getNet]
        set previous $inst
    }

    # Scan output, ahead of any port buffer
    set bterm [$block findBTerm "scan_out\[$c\]"]
    set sink $bterm
    set old [$bterm getNet]
    while {[set driver [::scan_driver $old]] ne "" && [::scan_is_buffer [$driver getInst]]
           && [llength [::scan_loads $old]] + [llength [$old getBTerms]] == 1} {
        set sink [[$driver getInst] findITerm A]
        set old [$sink getNet]
    }
    $sink disconnect
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$c"]
    set out [odb::dbNet_create $block "scan_out_gate_$c"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect $out
    $sink connect $out
    ::scan_place_at $gate $previous

    # Constant driver left without a reader
    set driver [::scan_driver $old]
    if {[llength [::scan_loads $old]] == 0 && [llength [$old getBTerms]] == 0} {
        if {$driver ne ""} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old
    }
}

# ============================================================================
# Summary
# ============================================================================

set lengths [lmap chain $chains { llength $chain }]
puts "scan_stitch: $total registers in $chain_count chains of [join $lengths {, }], [dict size $branches] clock branches, $lockups lockup latches"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan_stitch: chains differ by more than one register"
}

# Chain definition, traced back from the stitched database
source [file join [file dirname [info script]] scan_chains.tcl]
