# ============================================================================
# scan_order.tcl
# Clock scan chains restitched by clock tree leaf
# ============================================================================

# Sourced by cts.tcl once the trees are built, ahead of any repair. The clk
# chains are cut anew so that a hop joins two flops of one leaf wherever it
# can, since a hop between leaves sees their skew and takes hold buffers.
# The chain of the shift clock is left alone.

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set out [output_of $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend loads {*}[loads_of [$out getNet]] }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Scan inputs reached from a net, through repeaters
proc scan_inputs_of {net} {
    set found {}
    foreach iterm [loads_of $net] {
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} { lappend found $iterm }
    }
    return $found
}

# Each chain from its scan input port to the flop whose output meets no
# further scan input
proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set head NULL
    while {[llength $chain] <= 100000} {
        set next [scan_inputs_of $net]
        if {[llength $next] != 1} break
        set pin [lindex $next 0]
        if {$head eq "NULL"} { set head [$pin getNet] }
        lappend chain [$pin getInst]
        set net [[[$pin getInst] findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    return [list $head $chain]
}

proc leaf_of {inst} {
    return [[$inst findITerm CLK] getNet]
}

# Hops between leaves, all hops, and their length in um
proc leaf_crossings {chains} {
    set block [ord::get_db_block]
    set count 0
    set hops 0
    set length 0
    foreach chain $chains {
        set previous {}
        foreach inst $chain {
            if {$previous ne {}} {
                incr hops
                if {[leaf_of $inst] ne [leaf_of $previous]} { incr count }
                lassign [$inst getLocation] x y
                lassign [$previous getLocation] previous_x previous_y
                incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
            }
            set previous $inst
        }
    }
    return [list $count $hops [expr {$length / [$block getDbUnitsPerMicron]}]]
}

# ---------------------------------------------------------------- chains as stitched
set clock_chains {}
set clock_flops {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lassign [trace_chain $index] head_net($index) chain
    if {$chain eq {}} { error "scan_order: scan_in\[$index\] reaches no scan flop" }
    foreach inst $chain { set chain_of($inst) $index }
    if {$index == $shift_chain} {
        set shift_flops $chain
    } else {
        lappend clock_chains $chain
        lappend clock_flops {*}$chain
    }
}

set all_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr all_flops }
}
if {[array size chain_of] != $all_flops} {
    error "scan_order: [array size chain_of] of $all_flops scan flops found on chains"
}
lassign [leaf_crossings $clock_chains] crossings hops length
puts "scan_order: [llength $clock_flops] clk flops, $crossings of $hops hops cross leaves as stitched, $length um"

# ---------------------------------------------------------------- synchronizers
# The rule of the stitching stage: a first stage takes its data from a reset
# pin or from a flop of the shift clock, its second stage follows it, and no
# chain ends on it. The scan input that the first stage already drives is
# left out when its loads are counted.
foreach inst $shift_flops { set on_shift_clock($inst) 1 }

foreach inst $clock_flops {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} continue
    set origin [source_of $data]
    if {$origin eq "NULL"} continue
    if {[$origin getTypeName] eq "dbBTerm"} {
        set crossing [expr {[$origin getName] in {rst_n hresetn}}]
    } else {
        set crossing [info exists on_shift_clock($origin)]
    }
    if {!$crossing} continue
    set first($inst) 1
    set sinks {}
    foreach iterm [loads_of [[$inst findITerm QN] getNet]] {
        if {[[$iterm getMTerm] getName] ne "SI"} { lappend sinks $iterm }
    }
    if {[llength $sinks] != 1} continue
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {[[$sink getMTerm] getName] eq "D" && [is_scan_flop $next] && ![info exists on_shift_clock($next)]} {
        set second($inst) $next
        set paired($next) 1
    }
}
puts "scan_order: [array size first] first stages, [array size second] paired"

# ---------------------------------------------------------------- leaves
# A unit is one flop, or a first stage with its second, and belongs to the
# leaf of its first flop.
foreach inst $clock_flops {
    if {[info exists paired($inst)]} continue
    set members [list $inst]
    if {[info exists second($inst)]} { lappend members $second($inst) }
    lassign [$inst getLocation] x y
    lappend leaf_units([leaf_of $inst]) [list $x $y $members]
}

set leaves {}
set total 0
foreach leaf [array names leaf_units] {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach unit $leaf_units($leaf) {
        lassign $unit x y members
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count [llength $members]
    }
    set size [llength $leaf_units($leaf)]
    lappend leaves [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $count $leaf]
    incr total $count
}
puts "scan_order: [llength $leaves] leaves, largest [lindex [lsort -integer -decreasing -index 2 $leaves] 0 2] flops"

# ---------------------------------------------------------------- path
# Leaves are dealt into stripes of equal flop count by x. Each stripe runs
# up its left half and down its right half, so that every chain starts and
# ends at the south edge, as the ports do. Inside a leaf the path starts
# from the nearest unit, and segments are then reversed while that shortens
# it, with its ends held at the previous leaf and at the next one.
proc distance {points a b} {
    lassign [lindex $points $a] ax ay
    lassign [lindex $points $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc leaf_path {units x y end_x end_y} {
    set start [list $x $y]
    set path {}
    while {$units ne {}} {
        set best 0
        set best_distance Inf
        set index 0
        foreach unit $units {
            set span [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$span < $best_distance} {
                set best $index
                set best_distance $span
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend path $unit
        lassign $unit x y
    }

    set points [concat [list $start] $path [list [list $end_x $end_y]]]
    set last [expr {[llength $points] - 2}]
    for {set pass 0} {$pass < 8} {incr pass} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set before [expr {[distance $points [expr {$i - 1}] $i] + [distance $points $j [expr {$j + 1}]]}]
                set after  [expr {[distance $points [expr {$i - 1}] $j] + [distance $points $i [expr {$j + 1}]]}]
                if {$after < $before} {
                    set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] \
                        [lrange $points [expr {$j + 1}] end]]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return [lrange $points 1 end-1]
}

proc order_stripe {leaves} {
    set leaves [lsort -real -index 0 $leaves]
    set count 0
    foreach leaf $leaves { incr count [lindex $leaf 2] }
    set up {}
    set down {}
    set sofar 0
    foreach leaf $leaves {
        if {$sofar < $count / 2.0} { lappend up $leaf } else { lappend down $leaf }
        incr sofar [lindex $leaf 2]
    }
    return [concat [lsort -real -index 1 $up] [lsort -real -decreasing -index 1 $down]]
}

set core_bottom [[$block getCoreArea] yMin]
set stripes {}
set stripe {}
set count 0
foreach leaf [lsort -real -index 0 $leaves] {
    lappend stripe $leaf
    incr count [lindex $leaf 2]
    if {$count >= ([llength $stripes] + 1) * $total / double([llength $clock_chains])
        && [llength $stripes] < [llength $clock_chains] - 1} {
        lappend stripes [order_stripe $stripe]
        set stripe {}
    }
}
lappend stripes [order_stripe $stripe]

set sequence {}
foreach stripe $stripes {
    set x [lindex $stripe 0 0]
    set y $core_bottom
    foreach leaf $stripe next [lrange $stripe 1 end] {
        if {$next eq {}} {
            lassign [list [lindex $leaf 0] $core_bottom] end_x end_y
        } else {
            lassign $next end_x end_y
        }
        set path [leaf_path $leaf_units([lindex $leaf 3]) $x $y $end_x $end_y]
        lappend sequence {*}$path
        lassign [lindex $path end] x y
    }
}

# ---------------------------------------------------------------- chains
# The path is cut into chains of equal length between units, so a first
# stage and its second stay together.

set chains {}
set chain {}
set count 0
foreach unit $sequence {
    lappend chain {*}[lindex $unit 2]
    incr count [llength [lindex $unit 2]]
    if {$count >= ([llength $chains] + 1) * $total / double([llength $clock_chains])
        && [llength $chains] < [llength $clock_chains] - 1} {
        lappend chains [fix_tail $chain]
        set chain {}
    }
}
lappend chains [fix_tail $chain]
if {[llength $chains] != [llength $clock_chains]} { error "scan_order: [llength $chains] chains made" }

# ---------------------------------------------------------------- stitching
# Every chain keeps its scan input net, and so its port and any input
# buffer. Its scan output buffer moves to the new last flop and is
# legalized with the repair cells.
set moved 0
set index 0
foreach chain $chains {
    if {$index == $shift_chain} { incr index }
    set previous $head_net($index)
    foreach inst $chain {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne $previous} {
            $pin disconnect
            $pin connect $previous
            incr moved
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} { error "scan_order: [$inst getName] drives no net" }
    }
    set buffer [$block findInst "scan_out_buffer_$index"]
    if {$buffer eq "NULL"} { error "scan_order: no scan_out_buffer_$index" }
    set input [$buffer findITerm A]
    if {[$input getNet] ne $previous} {
        $input disconnect
        $input connect $previous
        $buffer setLocation {*}[[lindex $chain end] getLocation]
        $buffer setPlacementStatus PLACED
    }
    set new_chain($index) $chain
    incr index
}
set new_chain($shift_chain) $shift_flops

# ---------------------------------------------------------------- check and report
# The chains are traced again from the ports and must match the order made.
set report [open $layout_dir/scan_chains_cts.rpt w]
for {set index 0} {$index < $scan_chains} {incr index} {
    lassign [trace_chain $index] head chain
    if {$chain ne $new_chain($index)} { error "scan_order: chain $index traces to another order" }
    set tail_net [[[lindex $chain end] findITerm QN] getNet]
    if {[[[$block findInst "scan_out_buffer_$index"] findITerm A] getNet] ne $tail_net} {
        error "scan_order: chain $index does not end at its scan output buffer"
    }
    set clock [expr {$index == $shift_chain ? "hclk" : "clk"}]
    puts $report [format "chain %2d %-4s %5d flops  first %s  last %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

lassign [leaf_crossings $chains] crossings hops length
puts "scan_order: $moved scan inputs moved, $crossings of $hops hops cross leaves, $length um"
puts "scan_order: lengths [lmap chain $chains {llength $chain}]"
