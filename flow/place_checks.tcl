# ============================================================================
# place_checks.tcl
# Constraint, macro and supply checks after placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place_detail"}]
set mode  [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $layout_dir/$stage.odb
foreach lib $slow_libs { read_liberty $lib }

set misses {}

# ---------------------------------------------------------------- constraints
# One session a mode. The make recipe also fails on any warning that a
# constraint matched nothing, since the timer only warns about those.
set sdc [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]
read_sdc $sdc
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set found [sta::redirect_string_end]

# An endpoint behind an asynchronous input is bounded by set_max_delay alone,
# which the timer still lists as unconstrained. Such an endpoint passes when
# a path delay check reaches it.
foreach line [split $found "\n"] {
    set text [string trim $line]
    if {$text eq "" || [regexp {unconstrained endpoints\.$} $text]} continue
    if {[regexp {^\S+/\S+$} $text] && ![catch {get_pins $text} pin]} {
        sta::redirect_string_begin
        report_checks -to $pin -format end
        if {[regexp {path delay} [sta::redirect_string_end]]} continue
    }
    lappend misses "$mode: $text"
}

# ---------------------------------------------------------------- macros
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set grid  [expr {round($macro_grid_y * $units)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 22} {
    lappend misses "macros: [llength $macros] placed, 22 expected"
}
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misses "macro $name: status [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misses "macro $name: outside the core"
    }
    if {[$box yMin] % $grid != 0} {
        lappend misses "macro $name: y [expr {double([$box yMin]) / $units}] off the $macro_grid_y um grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend misses "macro $name: overlaps [$other getName]"
        }
    }
}

# ---------------------------------------------------------------- supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend misses "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend misses "supply: [expr {$unconnected - 10}] more unconnected supply pins"
}

# ---------------------------------------------------------------- verdict
set report [open $layout_dir/${stage}_${mode}_checks.rpt w]
foreach miss $misses { puts $report $miss }
puts $report "[llength $misses] misses"
close $report
foreach miss $misses { puts "place_checks: $miss" }
if {[llength $misses] > 0} {
    error "place_checks: [llength $misses] misses on $stage in $mode"
}
puts "place_checks: $stage clean in $mode"
