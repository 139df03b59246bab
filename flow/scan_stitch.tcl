# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/place_global.odb

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- clock domains
# Each flop's clock is traced back through repeaters and clock gates to a
# clock port.
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
    set port ""
    set bterms [$net getBTerms]
    if {$bterms ne {}} {
        set port [[lindex $bterms 0] getName]
    } else {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[is_repeater $inst]} {
                set port [clock_port [[input_of $inst] getNet]]
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

set flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain($inst) ni {clk hclk}} { error "scan_stitch: [$inst getName] has no clock port ($domain($inst))" }
    lappend flops $inst
}

# ---------------------------------------------------------------- synchronizers
# A first stage is a flop whose data comes from an asynchronous reset pin or
# from a flop of the other clock. Where its output feeds exactly one flop of
# its own clock, that flop is its second stage, and the two stay together in
# the chain so that the first stage drives nothing new. No chain ends on a
# first stage.

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set out [lsearch -inline -not [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] ""]
            if {$out ne "" && [$out getNet] ne "NULL"} { lappend sinks {*}[sinks_of [$out getNet]] }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set first_stages 0
foreach inst $flops {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} continue
    set origin [source_of $data]
    if {$origin eq "NULL"} continue
    if {[$origin getTypeName] eq "dbBTerm"} {
        set crossing [expr {[$origin getName] in {rst_n hresetn}}]
    } else {
        set crossing [expr {[is_scan_flop $origin] && $domain($origin) ne $domain($inst)}]
    }
    if {!$crossing} continue
    set first($inst) 1
    incr first_stages
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} continue
    set sinks [sinks_of $output]
    if {[llength $sinks] == 1} {
        set sink [lindex $sinks 0]
        set next [$sink getInst]
        if {[$sink getMTerm] ne "NULL" && [[$sink getMTerm] getName] eq "D" && [is_scan_flop $next]
            && $domain($next) eq $domain($inst)} {
            set second($inst) $next
            set paired($next) 1
        }
    }
}
puts "scan_stitch: [llength $flops] flops, $first_stages first stages, [array size second] paired"

# ---------------------------------------------------------------- units
# A unit is one flop, or a first stage with its second stage, placed by the
# first stage's position.
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

set units_by_domain(clk)  {}
set units_by_domain(hclk) {}
foreach inst $flops {
    if {[info exists paired($inst)]} continue
    set members [list $inst]
    if {[info exists second($inst)]} { lappend members $second($inst) }
    lappend units_by_domain($domain($inst)) [list {*}[location $inst] $members]
}

# Up one half of a stripe and down the other, so the chain starts and ends
# at the south edge.
proc order_stripe {units} {
    set units [lsort -real -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set up   [lsort -real -index 1 [lrange $units 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 1 [lrange $units $half end]]
    set flat {}
    foreach unit [concat $up $down] { lappend flat {*}[lindex $unit 2] }
    return $flat
}

# ---------------------------------------------------------------- chains
set clock_chains [expr {$scan_chains - 1}]
set sorted [lsort -real -index 0 $units_by_domain(clk)]
set total  0
foreach unit $sorted { incr total [llength [lindex $unit 2]] }
set chains {}
set stripe {}
set count 0
set chain_index 0
foreach unit $sorted {
    lappend stripe $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= ($chain_index + 1) * $total / double($clock_chains) && $chain_index < $clock_chains - 1} {
        lappend chains [fix_tail [order_stripe $stripe]]
        set stripe {}
        incr chain_index
    }
}
lappend chains [fix_tail [order_stripe $stripe]]
lappend chains [fix_tail [order_stripe $units_by_domain(hclk)]]
if {[llength $chains] != $scan_chains} { error "scan_stitch: [llength $chains] chains made" }

# ---------------------------------------------------------------- stitching
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. The port moves to the last flop's
# output net, and the tie cells and buffers left driving nothing go.
proc remove_dead {net} {
    if {[$net getBTerms] ne {}} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead $input }
}

# A buffer of its own drives each scan output, since the last flop of a
# chain also feeds logic and every switching port must meet a buffer.
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

set report [open $layout_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} { remove_dead $old }
    set head [lindex $chain 0]
    set tail [lindex $chain end]
    set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$index"]
    set drive  [odb::dbNet_create $block "scan_out_drive_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $drive
    $port connect $drive
    $buffer setLocation {*}[$tail getLocation]
    $buffer setPlacementStatus PLACED
    puts $report [format "chain %2d %-4s %5d flops  first %s  last %s" $index $domain($head) [llength $chain] \
        [$head getName] [$tail getName]]
    incr index
}
close $report
puts "scan_stitch: $index chains, lengths [lmap chain $chains {llength $chain}]"
global_connect

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/scan_stitch.odb
write_def $layout_dir/scan_stitch.def
