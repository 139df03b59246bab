# ============================================================================
# ir_routed.tcl
# Static IR drop of the routed grid
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] feed_points.tcl]

read_db $layout_dir/final.odb

# ---------------------------------------------------------------- typical corner
# Power is judged at the typical corner. The SRAMs have only the one view.
set typical_libs [concat \
    [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_2*.lib.gz] \
    [glob $lib_dir/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib] \
    $macro_libs]
foreach lib $typical_libs { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.010
set_layer_rc -layer M9 -resistance 0.010
read_spef $layout_dir/final.spef

# ---------------------------------------------------------------- activity
# A busy gather stream toggles about a fifth of the data inputs each cycle.
# Registers and logic take their activity from the inputs through the
# cell functions, and clocks toggle every cycle.
set input_activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]
set_power_activity -input -activity $input_activity -duty 0.5
report_power > $layout_dir/ir_routed_power.rpt

set stream [open $layout_dir/ir_routed_power.rpt]
set power_text [read $stream]
close $stream
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total_w]} {
    error "ir_routed: no total in the power report"
}

# ---------------------------------------------------------------- analysis
set first(VDD) [expr {$bump_pitch / 2}]
set first(VSS) $bump_pitch
set volts(VDD) $supply_volts
set volts(VSS) 0.0

set report [open $layout_dir/ir_routed.rpt w]
puts $report [format "%-14s %s" stage final]
puts $report [format "%-14s %.1f" power_mw [expr {$total_w * 1e3}]]
puts $report [format "%-14s %.2f" input_activity $input_activity]
foreach net_name {VDD VSS} {
    set source_file $layout_dir/ir_routed_$net_name.vsrc
    set points [write_feed_points $net_name $first($net_name) $volts($net_name) $source_file]
    if {[llength $points] == 0} { error "ir_routed: no feed point on $net_name" }

    set_pdnsim_net_voltage -net $net_name -voltage $volts($net_name)
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $layout_dir/ir_routed_$net_name.csv
    set worst [worst_drop $layout_dir/ir_routed_$net_name.csv $volts($net_name)]
    puts $report [format "%-14s %d points %.2f mV %.3f %%" drop/$net_name [llength $points] \
        [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply_volts}]]
}
close $report

set stream [open $layout_dir/ir_routed.rpt]
puts [read $stream]
close $stream
