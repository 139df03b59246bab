# ============================================================================
# place_global.tcl
# Timing-driven global placement and design repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/spares.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $sdc_func

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# ---------------------------------------------------------------- bank registers
# The registers on a bank's pins (address, enables, write and read data) are
# held in a region beside its pin edge, so that every bank sees the same
# short wires and the crossbars pay for the distance to the centre instead.
# The staging SRAMs' logic is left free in their channel.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($macro_halo * $units)}]
set depth [expr {round($register_depth * $units)}]

set macros {}
set banks  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[[$inst getMaster] getName] eq $bank_master} { lappend banks $inst }
}

set grouped 0
foreach macro $banks {
    set box [$macro getBBox]
    set pins_west [expr {[$macro getOrient] eq "R0"}]
    if {$pins_west} {
        set x1 [expr {[$box xMin] - $halo}]
        set x0 [expr {max([$core xMin], $x1 - $depth)}]
    } else {
        set x0 [expr {[$box xMax] + $halo}]
        set x1 [expr {min([$core xMax], $x0 + $depth)}]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$pins_west && [$other_box xMax] <= [$box xMin]} { set x0 [expr {max($x0, [$other_box xMax] + $halo)}] }
        if {!$pins_west && [$other_box xMin] >= [$box xMax]} { set x1 [expr {min($x1, [$other_box xMin] - $halo)}] }
    }

    set name "[$macro getName]_registers"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
    set group [odb::dbGroup_create $region $name]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
            $group addInst $inst
            incr grouped
        }
    }
}
puts "place_global: $grouped cells held beside [llength $banks] banks"

# ---------------------------------------------------------------- placement
# Cells fill about a quarter of the free rows, so the target density mainly
# keeps the crossbar logic from packing into the centre.
global_placement -timing_driven -routability_driven -density $place_density

# ---------------------------------------------------------------- port buffers
# Every switching port gets a buffer of its own, so that the outside driver
# and load meet one cell and the logic behind the port sees the buffer.
buffer_ports -inputs -outputs

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------- report
# Shift timing is reported from the checkpoint in a session of its own.
report_design_area
report_worst_slack -max
report_tns -max

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/place_global.odb
write_def $layout_dir/place_global.def
