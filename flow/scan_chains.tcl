# ----------------------------------------------------------------------------
# scan_chains.tcl
# Trace the scan chains and write them as scan DEF
# ----------------------------------------------------------------------------

# The chains are traced on the database from each scan_in port, past any
# buffer that repair has put on them, so the view holds what the layout holds.
# Repair also resizes scan registers and gates, so cells are matched by
# family, never by drive strength.

set block       [ord::get_db_block]
set chain_count 8
if {![info exists ::scan_chains_file]} {
    set ::scan_chains_file [file join $::env(RESULTS_DIR) grk_scan_chains.def]
}

# ============================================================================
# Tracing
# ============================================================================

# Loads and ports of a net, seen through buffers, delay cells and inverters,
# each load with the number of inversions before it, modulo 2.
proc ::scan_reached {net} {
    set reached {}
    set ports {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]
                    }
                }
            } else {
                lappend reached [list $iterm $inverted]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
    }
    list $reached $ports
}

# ============================================================================
# Chains
# ============================================================================

set lines {}
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    set elements {}
    set registers 0
    set stop ""
    while {$stop eq ""} {
        set next ""
        set gates {}
        foreach reached [lindex [::scan_reached $net] 0] {
            lassign $reached load inverted
            set master [[[$load getInst] getMaster] getName]
            set pin [[$load getMTerm] getName]
            if {([regexp {^sg13g2_sdfrbpq_\d+$} $master] && $pin eq "SCD") ||
                ([regexp {^sg13g2_dllrq_\d+$} $master] && $pin eq "D")} {
                if {$next ne ""} {
                    error "scan_chains: chain $c forks at [[$load getInst] getName]"
                }
                if {$inverted} {
                    error "scan_chains: chain $c inverts ahead of [[$load getInst] getName]"
                }
                set next $load
            } elseif {[regexp {^sg13g2_and2_\d+$} $master]} {
                lappend gates $load
            }
        }
        if {$next ne ""} {
            set inst [$next getInst]
            set pin [[$next getMTerm] getName]
            lappend elements "[$inst getName] ( IN $pin ) ( OUT Q )"
            if {$pin eq "SCD"} {
                incr registers
            }
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {![llength $gates]} {
            error "scan_chains: chain $c ends at no scan_out gate after $registers registers"
        }

        # The last register may also feed functional AND gates.
        foreach gate $gates {
            if {"scan_out\[$c\]" in [lindex [::scan_reached [[[$gate getInst] findITerm X] getNet]] 1]} {
                set stop "scan_out\[$c\]"
            }
        }
        if {$stop eq ""} {
            error "scan_chains: chain $c does not reach scan_out\[$c\]"
        }
    }
    lappend lengths $registers

    lappend lines "  - chain_$c"
    lappend lines "    + START PIN scan_in\[$c\]"
    lappend lines "    + STOP PIN $stop"
    lappend lines "    + ORDERED"
    foreach element $elements {
        lappend lines "      $element"
    }
    lappend lines "  ;"
}

# ============================================================================
# Scan DEF
# ============================================================================

set file [open $::scan_chains_file w]
puts $file "# Scan chains of [$block getName], traced from the layout; scan_en selects"
puts $file "# the scan inputs, and scan_out is the chain end gated by scan mode."
puts $file "# Written by flow/scan_chains.tcl."
puts $file "VERSION 5.8 ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN [$block getName] ;"
puts $file ""
puts $file "SCANCHAINS $chain_count ;"
puts $file [join $lines \n]
puts $file "END SCANCHAINS"
puts $file ""
puts $file "END DESIGN"
close $file

puts "scan_chains: [join $lengths {, }] registers written to $::scan_chains_file"
