# ============================================================================
# eco.tcl
# Hold repair on extracted parasitics of the routed block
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

# ---------------------------------------------------------------- extracted timing
# The routing estimate read hold at FF up to 13 ps better than extraction on
# input paths with long wires behind the port buffer. The last misses of the
# margin are repaired here on the extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco_input.spef
read_spef  $layout_dir/eco_input.spef
report_scenes eco_before

# ---------------------------------------------------------------- state before the edit
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set place_before [dict create]
foreach inst [$block getInsts] {
    dict set place_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------- repair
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

# A net whose pins changed or moved loses its wires, and the router draws
# it again. Every other net keeps its routing.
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
puts "eco: [llength $moved] cells placed or moved, [dict size $touched] nets routed again"

global_route -end_incremental
set violations [route_details $layout_dir/eco_drc.rpt]
puts "eco: $violations violations after detailed routing"

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/eco.odb
write_def $layout_dir/eco.def
if {$violations > 0} { error "eco: $violations detailed-route violations" }
