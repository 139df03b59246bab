# ============================================================================
# eco.tcl
# Clock-leaf and hold repair on the routed block's extracted wires
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/route.odb
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] detailed_route.tcl]
set ::clock_tree_built 1
read_modes_again

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- edits and their routing
# Each edit below runs inside an incremental global route. A net whose pins
# changed or moved loses its wires, and the router draws it again. Every
# other net keeps its routing.
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

proc layout_state {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [net_pins $net]
    }
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return [list $pins $places]
}

proc route_changes {state label drc_report} {
    lassign $state pins_before place_before
    set block [ord::get_db_block]
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $place_before $name] || [dict get $place_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            lappend moved $inst
        }
    }
    set touched [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $label, [llength $moved] cells placed or moved, [dict size $touched] nets routed again"

    global_route -end_incremental
    set violations [route_details $drc_report]
    puts "eco: $label, $violations violations after detailed routing"
    if {$violations > 0} { error "eco: $label, $violations detailed-route violations" }
}

proc extract_wires {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::layout_dir/eco_input.spef
    read_spef  $::layout_dir/eco_input.spef
}

# ---------------------------------------------------------------- register clock slew
# Sign-off holds the slew at every register clock pin to 60 ps at TT. The
# tree builder judges its leaves on estimated M5 wires, and a routed leaf
# that drives 64 flops from one corner of their box reached 77 ps there.
# Such a leaf's slew is set by its wire, so SS reads it only about 7%
# above TT, and a leaf over 58 ps at SS on the extracted wires is split:
# its buffer is cloned, each copy drives the half of the clock pins on its
# side of the box and stands at their centre.
extract_wires
set clock_slew_limit 58.0
set slow_leaves [dict create]
foreach pin [get_pins */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    if {![dict exists $slow_leaves [$net getName]] || [dict get $slow_leaves [$net getName]] < $slew} {
        dict set slow_leaves [$net getName] $slew
    }
}

proc sink_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]]
}

if {[dict size $slow_leaves] > 0} {
    set state [layout_state]
    global_route -start_incremental
    dict for {name slew} $slow_leaves {
        set net [$block findNet $name]
        set driver {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks $iterm }
        }
        if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
            error "eco: clock net $name at [format %.1f $slew] ps has no buffer to clone"
        }

        # Halves along the longer side of the sinks' box
        set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
        set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set sorted [lsort -command [list apply {{axis a b} {
            expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
        }} $axis] $sinks]
        set half [expr {[llength $sorted] / 2}]
        set kept [lrange $sorted 0 [expr {$half - 1}]]
        set moved [lrange $sorted $half end]

        set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
        set clone_net [odb::dbNet_create $block "${name}_split"]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect [[$driver findITerm A] getNet]
        [$clone findITerm Y] connect $clone_net
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $clone_net
        }
        $driver setLocation {*}[sink_centre $kept]
        $clone setLocation {*}[sink_centre $moved]
        $clone setPlacementStatus PLACED
        puts [format "eco: clock net %s, %.1f ps at SS, split %d + %d sinks" $name $slew [llength $kept] [llength $moved]]
    }
    detailed_placement
    route_changes $state "clock leaves" $layout_dir/eco_clock_drc.rpt
    extract_wires
}
puts "eco: [dict size $slow_leaves] register clock nets over $clock_slew_limit ps at SS"

# ---------------------------------------------------------------- extracted timing
# The routing estimate read hold at FF up to 13 ps better than extraction on
# input paths with long wires behind the port buffer. The last misses of the
# margin are repaired here on the extracted wires.
report_scenes eco_before

# ---------------------------------------------------------------- repair
set state [layout_state]
set eco_hold_margin 10
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin

# Input paths start at a reference register elsewhere on the tree and share
# no clock path with their capture register, so the two timers' clock delays
# do not cancel there, and sign-off read such paths 6 to 7 ps below this flow.
# They alone are repaired again to a larger margin, with every path from a
# register set aside for that pass and the constraints read again after it.
set input_hold_margin 14
set registers [all_registers]
foreach mode {func shift} {
    set_mode $mode
    set_false_path -hold -from $registers
}
repair_timing -hold -hold_margin $input_hold_margin
foreach mode {func shift} {
    set_mode $mode
    unset_path_exceptions -hold -from $registers
}
read_modes_again

# A delay cell that the repair puts in front of an output port drives the
# port's 10 fF shift-mode load, and the weakest ones passed the 320 ps slew
# limit at SS. Slew and load are repaired again after the hold buffers.
repair_design
detailed_placement

route_changes $state "hold repair" $layout_dir/eco_drc.rpt

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/eco.odb
write_def $layout_dir/eco.def
