# ============================================================================
# scan_procs.tcl
# Netlist tracing shared by scan stitching and ordering
# ============================================================================

proc is_scan_flop {inst} {
    global scan_pattern
    return [regexp $scan_pattern [[$inst getMaster] getName]]
}

# Single-input cells that a signal passes unchanged in timing terms.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc source_of {net} {
    set bterms [$net getBTerms]
    if {$bterms ne {}} { return [lindex $bterms 0] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[is_repeater $inst]} { return [source_of [[input_of $inst] getNet]] }
    return $inst
}

# A first stage that would end a chain swaps places with the nearest flop
# before it that is neither a first nor a second stage.
proc fix_tail {chain} {
    global first second
    set last [lindex $chain end]
    if {[info exists first($last)] && ![info exists second($last)]} {
        for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $chain $index]
            if {![info exists first($candidate)] && ![info exists second($candidate)]} {
                set chain [lreplace $chain $index $index]
                lappend chain $candidate
                break
            }
        }
    }
    return $chain
}
