# ============================================================================
# integration_report.tcl
# Final-database figures for the integration notes
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

set corner          [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set integration_dir [expr {[info exists ::env(INTEGRATION_DIR)] ? $::env(INTEGRATION_DIR) : "build/integration"}]

# One corner a session, as for the timing models
switch -- $corner {
    SS      { set corner_libs $slow_libs }
    FF      { set corner_libs $fast_libs }
    default { error "integration_report: CORNER must be SS or FF, not '$corner'" }
}
foreach input [list $layout_dir/final.odb $layout_dir/final.spef $sdc_func] {
    if {![file readable $input]} { error "integration_report: cannot read $input" }
}
file mkdir $integration_dir

# ---------------------------------------------------------------- design
read_db $layout_dir/final.odb
foreach lib $corner_libs { read_liberty $lib }
source $platform_dir/setRC.tcl
read_spef $layout_dir/final.spef

# The wires are read ahead of the constraints, so that the reference pins
# of the port budgets are chosen on extracted clock arrivals.
set ::clock_tree_built 1
read_sdc $sdc_func

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
# Written under a temporary name, so that a session that stops halfway
# leaves no report behind
set report_path $integration_dir/integration_$corner.rpt
set report [open $report_path.partial w]

proc um {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

proc ps {value} {
    return [format %.1f $value]
}

proc section {name columns} {
    puts $::report ""
    puts $::report "== $name"
    puts $::report [join $columns "  "]
}

proc row {args} {
    puts $::report [join $args "  "]
}

puts $report "integration figures of $layout_dir/final.odb"
puts $report "corner $corner, extracted wires $layout_dir/final.spef, constraints $sdc_func, propagated clocks"

# ---------------------------------------------------------------- outline
set die  [$block getDieArea]
set core [$block getCoreArea]
section outline {name x0 y0 x1 y1 width height}
row die  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] [um [$die dx]] [um [$die dy]]
row core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] [um [$core dx]] [um [$core dy]]

# ---------------------------------------------------------------- pins
# One line a pin shape, with the edge it touches and its centre
section pins {port direction edge layer x y width height}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
            } else {
                set edge inside
            }
            row [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
                [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
                [um [$box getDX]] [um [$box getDY]]
            incr pin_count
        }
    }
}
puts "integration_report: $pin_count pin shapes"

# ---------------------------------------------------------------- clock sinks
# Late arrival at every register clock pin and every SRAM clock pin, with
# the 5% late derate of the constraints, from the clock port's edge at 0.
proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "integration_report: no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# The database escapes the brackets of flat names and the timer does not,
# so names are compared without the escapes.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc spread_of {values} {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set sorted [lsort -real $values]
    return [list [llength $values] [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_names [plain [$inst getName]] }
}

section clock_sinks {clock kind sinks min_ps mean_ps max_ps early_mean_ps}
foreach clock {clk hclk} {
    set falling [llength [all_registers -fall_clock [get_clocks $clock] -clock_pins -edge_triggered]]
    if {$falling > 0} { error "integration_report: $falling registers take the falling edge of $clock" }
    foreach kind {registers srams} {
        set late_arrivals($kind)  {}
        set early_arrivals($kind) {}
        set sink_pins($clock,$kind) {}
    }
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set name [plain [get_full_name $pin]]
        set kind [expr {[file dirname $name] in $macro_names ? "srams" : "registers"}]
        set arrival [late_arrival $pin]
        set early [get_property $pin arrival_min_rise]
        if {$kind eq "registers"} {
            set register_arrival($name) $arrival
            set register_clock($name) $clock
            set register_pin($name) $pin
        }
        set sink_late($name) $arrival
        set sink_early($name) $early
        lappend sink_pins($clock,$kind) $pin
        lappend late_arrivals($kind) $arrival
        lappend early_arrivals($kind) $early
    }
    if {$late_arrivals(registers) eq {}} { error "integration_report: no registers on $clock" }
    foreach kind {registers srams} {
        if {$late_arrivals($kind) eq {}} continue
        lassign [spread_of $late_arrivals($kind)] count low mean high
        row $clock $kind $count [ps $low] [ps $mean] [ps $high] [ps [lindex [spread_of $early_arrivals($kind)] 2]]
    }
}

# ---------------------------------------------------------------- port registers
# Registers that a budgeted port reaches through logic alone, or that reach
# one, traced in the netlist. Clocks, resets and the scan enable carry no
# budget in the functional mode. Clock gates end a trace, so that no clock
# pin is taken for a data pin.
proc register_of {inst} {
    return [info exists ::register_clock([plain [$inst getName]]/CLK)]
}

proc ends_trace {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [register_of $inst] || [string match ICG* [$master getName]]}]
}

proc reached_from {net} {
    set found {}
    set queue [list $net]
    set seen($net) 1
    while {$queue ne {}} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[ends_trace $inst]} {
                if {[[$iterm getMTerm] getName] ni {CLK clk}} { lappend found $inst }
                continue
            }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                if {![info exists seen([$out getNet])]} {
                    set seen([$out getNet]) 1
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}

proc reaching {net} {
    set found {}
    set queue [list $net]
    set seen($net) 1
    while {$queue ne {}} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[ends_trace $inst]} {
                lappend found $inst
                continue
            }
            foreach in [$inst getITerms] {
                if {![$in isInputSignal] || [$in getNet] eq "NULL"} continue
                if {![info exists seen([$in getNet])]} {
                    set seen([$in getNet]) 1
                    lappend queue [$in getNet]
                }
            }
        }
    }
    return $found
}

set budget_inputs  0
set budget_outputs 0
set reached {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {clk hclk rst_n hresetn scan_en}} continue
    if {[$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        incr budget_inputs
        set found [reached_from [$bterm getNet]]
    } else {
        incr budget_outputs
        set found [reaching [$bterm getNet]]
    }
    foreach inst $found { lappend reached [plain [$inst getName]] }
}
set reached [lsort -unique $reached]
set macros_reached 0
foreach name $reached {
    if {$name in $macro_names} { incr macros_reached }
}

section port_registers {clock registers mean_ps min_ps max_ps skew_ps budget_mean_ps reference_ps reference_early_ps reference_pin}
foreach clock {clk hclk} {
    set arrivals {}
    set sink_pins($clock,ports) {}
    foreach name $reached {
        set pin "$name/CLK"
        if {[info exists register_clock($pin)] && $register_clock($pin) eq $clock} {
            lappend arrivals $register_arrival($pin)
            lappend sink_pins($clock,ports) $register_pin($pin)
        }
    }
    if {$arrivals eq {}} { error "integration_report: no port registers on $clock" }
    lassign [spread_of $arrivals] count low mean high
    set skew [expr {max($mean - $low, $high - $mean)}]

    # The budgets count from the reference pin that the constraints chose
    set budget_mean [mean_clock_arrival $clock]
    set budget($clock) $budget_mean
    set outside [at_mean_arrival $clock]
    set index [lsearch -exact $outside -reference_pin]
    if {$index < 0} { error "integration_report: the constraints give $clock no reference pin ($outside)" }
    set reference [lindex $outside [expr {$index + 1}]]
    if {[catch {get_full_name $reference} reference_name]} {
        set reference_name $reference
        set reference [get_pins $reference]
    }
    row $clock $count [ps $mean] [ps $low] [ps $high] [ps $skew] [ps $budget_mean] [ps [late_arrival $reference]] \
        [ps [get_property $reference arrival_min_rise]] [plain $reference_name]
}

section port_paths {budget_inputs budget_outputs cells_reached macros_reached}
row $budget_inputs $budget_outputs [llength $reached] $macros_reached

# ---------------------------------------------------------------- scan chains
# Follow each chain from its scan_in port through buffers and hold cells to
# the SI pin of the next flop, and from that flop's output on, until a
# scan_out port is reached. Inverters on the way are counted.
proc chain_successors {net} {
    set found {}
    set queue [list [list $net 0]]
    while {$queue ne {}} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[is_repeater $inst]} {
                set out [output_of $inst]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
                set step [string match INV* [[$inst getMaster] getName]]
                lappend queue [list [$out getNet] [expr {$inversions + $step}]]
            }
        }
    }
    return $found
}

section scan_chains {chain clock flops inverters scan_out first last}
set flop_total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "integration_report: no port scan_in\[$chain\]" }
    set net [$port getNet]
    set flops 0
    set inverters 0
    set first -
    set last -
    set end -
    while {$end eq "-"} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            error "integration_report: chain $chain splits or stops after $flops flops ([llength $next] successors)"
        }
        lassign [lindex $next 0] kind item inversions
        incr inverters $inversions
        if {$kind eq "port"} {
            set end $item
        } else {
            incr flops
            if {$first eq "-"} { set first [plain [$item getName]] }
            set last [plain [$item getName]]
            set net [[output_of $item] getNet]
            if {$flops > 100000} { error "integration_report: chain $chain loops" }
        }
    }
    if {![info exists register_clock($first/CLK)]} { error "integration_report: chain $chain starts off the clocks" }
    row $chain $register_clock($first/CLK) $flops $inverters $end $first $last
    incr flop_total $flops
}
puts "integration_report: $scan_chains chains, $flop_total flops"

# ---------------------------------------------------------------- arrival groups
# Mean arrivals of each group of clock pins, with the derates of the
# constraints and without them. The budget group holds the pins whose middle
# arrivals the budget mean averages, the SRAMs' included. Taking the derates
# off retimes the whole session, so this step comes last.
proc mean_of {names values} {
    upvar $values value
    set total 0.0
    foreach name $names { set total [expr {$total + $value($name)}] }
    return [expr {$total / [llength $names]}]
}

proc two {value} {
    return [format %.2f $value]
}

set groups {budget registers ports}
foreach clock {clk hclk} {
    set sink_pins($clock,budget) [concat $sink_pins($clock,registers) $sink_pins($clock,srams)]
    foreach group $groups {
        set names($clock,$group) [lmap pin $sink_pins($clock,$group) { plain [get_full_name $pin] }]
    }
    set middle [expr {([mean_of $names($clock,budget) sink_late] + [mean_of $names($clock,budget) sink_early]) / 2}]
    if {abs($middle - $budget($clock)) > 0.05} {
        error "integration_report: the budget mean of $clock ([two $budget($clock)] ps) is not the middle arrival of its [llength $names($clock,budget)] register and SRAM clock pins ([two $middle] ps)"
    }
}

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
foreach clock {clk hclk} {
    foreach pin $sink_pins($clock,budget) {
        set name [plain [get_full_name $pin]]
        set nominal_late($name)  [late_arrival $pin]
        set nominal_early($name) [get_property $pin arrival_min_rise]
    }
}

section arrival_groups {clock group pins late_ps early_ps nominal_late_ps nominal_early_ps}
foreach clock {clk hclk} {
    foreach group $groups {
        row $clock $group [llength $names($clock,$group)] \
            [two [mean_of $names($clock,$group) sink_late]] [two [mean_of $names($clock,$group) sink_early]] \
            [two [mean_of $names($clock,$group) nominal_late]] [two [mean_of $names($clock,$group) nominal_early]]
    }
}

close $report
file rename -force $report_path.partial $report_path
puts "integration_report: wrote $report_path"
