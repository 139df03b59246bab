# ============================================================================
# cts.tcl
# Clock trees, timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/place_detail.odb
source [file join [file dirname [info script]] scenes.tcl]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Hold repair may use the delay cells, which pad a scan hop with one cell.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers around them. Take their clock pins off the
# root net here and hang each on a register leaf after the tree is built.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts: [llength $srams] SRAM clock pins taken off the root"

# ---------------------------------------------------------------- clock gates
# The tree is built of SLVT buffers. RVT clock gates slow down far more than
# these from the fast to the slow corner, so a tree balanced at SS left the
# gated branches 80 ps early at FF, and thousands of scan hops missed hold.
# The gates take the SLVT cell of the same size and function.
set gate_slow [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
set gate_fast [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_slow} {
        $inst swapMaster $gate_fast
        incr swapped
    }
}
puts "cts: $swapped clock gates moved to SLVT"

# ---------------------------------------------------------------- trees
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list  {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf  BUFx16f_ASAP7_75t_SL \
    -max_skew  30 \
    -max_slew  60

# ---------------------------------------------------------------- SRAMs on the register tree
# A leaf is a net reached from the clock port through buffers alone, so
# that no gate or inversion lies between the port and the SRAM, and that
# drives register clock pins. Each SRAM gets a buffer of its own beside its
# clock pin, fed from the input of the nearest leaf buffer. Hung on the leaf
# itself, the SRAM's pin and up to 70 um of wire delayed that leaf's
# registers by 60 ps, and their scan hops missed hold.
proc clock_pin_of {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 0 }
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

set leaf_buffers {}
foreach root [lsort -unique [lmap entry $srams { lindex $entry 1 }]] {
    set queue [list [list [$block findNet $root] NULL]]
    while {$queue ne {}} {
        lassign [lindex $queue 0] net driver
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match BUF* $name] && [[$iterm getMTerm] getName] eq "A"} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $inst] }
            } elseif {[clock_pin_of $iterm] && [string match SDF* $name]} {
                set leaf 1
            }
        }
        if {$leaf && $driver ne "NULL"} { lappend leaf_buffers $driver }
    }
}
puts "cts: [llength $leaf_buffers] ungated leaf buffers"

set sram_buffer BUFx6f_ASAP7_75t_SL
foreach entry $srams {
    set sram [lindex $entry 0]
    set pin  [$sram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best {}
    set best_distance 1e30
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq {}} { error "cts: no leaf buffer for [$sram getName]" }
    set feed [[$best findITerm A] getNet]
    $pin connect $feed
    set index [lsearch -exact $srams $entry]
    insert_buffer -buffer_cell $sram_buffer \
        -load_pins [get_pins -of_objects [get_cells [$sram getName]] -filter "name == clk"] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name sram_clock_$index -net_name sram_clock_$index
    puts [format "cts: %s fed from %s, %.1f um from leaf buffer %s" \
        [$sram getName] [$feed getName] [expr {$best_distance / double($units)}] [$best getName]]
}

# ---------------------------------------------------------------- scan order by leaf
source [file join [file dirname [info script]] scan_order.tcl]

# ---------------------------------------------------------------- constraints after the tree
read_modes_again
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# ---------------------------------------------------------------- spare flops
# The spare flops are sinks of the tree now and stay out of every repair.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "cts: $spare_flops spare flops fixed"

# ---------------------------------------------------------------- repair
# The scan enable is held by case analysis in the functional mode, so its
# tree is repaired with the ports under case analysis.
repair_design -case_ports
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 15

# ---------------------------------------------------------------- unloaded buffers
# Hold repair can move every load of an earlier delay cell onto a newer one,
# which leaves the old cell driving nothing. Such buffers are removed.
set removed 0
while 1 {
    set unloaded {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match BUF* $name] && ![string match HB* $name]} continue
        if {[$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL"} {
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads > 0} continue
        }
        lappend unloaded [list $inst $net]
    }
    if {$unloaded eq {}} break
    foreach entry $unloaded {
        lassign $entry inst net
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
puts "cts: $removed unloaded buffers removed"

# ---------------------------------------------------------------- legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- report
estimate_parasitics -placement
report_design_area
report_clock_skew
report_scenes cts

set scan_en [[$block findBTerm scan_en] getNet]
puts "cts: scan_en drives [llength [$scan_en getITerms]] pins"

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/cts.odb
write_def $layout_dir/cts.def
