# ============================================================================
# ir_check.tcl
# Static IR drop of the floorplan grid
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set grid_db [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$layout_dir/pdn.odb"}]
read_db $grid_db
foreach lib [lrange $slow_libs end-1 end] { read_liberty $lib }

# ---------------------------------------------------------------- resistance
# The technology LEF gives no sheet resistance. The platform's values give
# M1 to M7 and the vias, and M8 and M9 are taken as M7 (0.4 ohm a square),
# as the sign-off analysis takes them.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.010
set_layer_rc -layer M9 -resistance 0.010

# ---------------------------------------------------------------- load
# Before placement only the SRAMs draw current, at their stated 5 mW each.
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set srams  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power_w
        incr srams
    }
}

# ---------------------------------------------------------------- feed points
source [file join [file dirname [info script]] feed_points.tcl]

set first(VDD) [expr {$bump_pitch / 2}]
set first(VSS) $bump_pitch
set volts(VDD) $supply_volts
set volts(VSS) 0.0

# ---------------------------------------------------------------- analysis
set report [open $layout_dir/ir_check.rpt w]
set toml   [open $layout_dir/power_sources.toml w]
puts $toml {[power]}
puts $report "Static IR drop on the floorplan grid, $srams SRAMs at [expr {$sram_power_w * 1e3}] mW"
puts $report [format "%-5s %8s %10s %10s %8s" net points worst_mv drop_pct limit]
set failed 0
foreach net_name {VDD VSS} {
    set source_file $layout_dir/ir_$net_name.vsrc
    set points [write_feed_points $net_name $first($net_name) $volts($net_name) $source_file]
    puts $toml "sources.$net_name = \[[join [lmap point $points {format {["M9", %.3f, %.3f]} {*}[lrange $point 0 1]}] {, }]\]"

    set_pdnsim_net_voltage -net $net_name -voltage $volts($net_name)
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $layout_dir/ir_$net_name.csv
    set worst [worst_drop $layout_dir/ir_$net_name.csv $volts($net_name)]
    set drop_pct [expr {100.0 * $worst / $supply_volts}]
    set verdict [expr {$drop_pct > $ir_limit_pct ? "FAIL" : "pass"}]
    if {$drop_pct > $ir_limit_pct} { set failed 1 }
    puts $report [format "%-5s %8d %10.2f %10.2f %8s" $net_name [llength $points] [expr {$worst * 1e3}] $drop_pct $verdict]
}
close $report
close $toml

set stream [open $layout_dir/ir_check.rpt]
puts [read $stream]
close $stream
if {$failed} { error "ir_check: static drop over $ir_limit_pct% on the floorplan grid" }
