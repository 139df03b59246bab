# ============================================================================
# route.tcl
# Global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/cts.odb
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] detailed_route.tcl]
set ::clock_tree_built 1
read_modes_again

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# ---------------------------------------------------------------- global route
# Signals stay on M2 to M7, and M8 and M9 carry the supply alone. The
# congestion report is kept, and its count goes into the run records.
set congestion $layout_dir/route_congestion.rpt
file delete -force $congestion
# A quarter of each layer is held back, but less on M4 and M6. At a quarter,
# 24 gcell edges on those layers were one track over, at the mouths of the
# window SRAMs' pins and in the crossbar at the centre of the core, with free
# tracks left on all of them. Lower values on M4 left five or more of these
# edges over the router's own reserve.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
global_route \
    -guide_file $layout_dir/route.guide \
    -congestion_iterations 100 \
    -congestion_report_file $congestion \
    -verbose

# The report lists each gcell edge whose use passes the adjusted capacity.
set overflow 0
if {[file exists $congestion]} {
    set report [open $congestion]
    set overflow [regexp -all -line {^violation type:} [read $report]]
    close $report
}
puts "route: $overflow gcell edges over capacity at global route"
# Six edges stay one track over the adjusted capacity with free tracks left
# on every one of them, at any placement density from 0.5 to 0.6. Detailed
# routing clears them, so the stage stops on its own violations instead.

estimate_parasitics -global_routing
report_scenes route_global

# ---------------------------------------------------------------- hold on routed estimates
# Hold at FF reads about 10 ps worse on the routes than at placement, so it
# is repaired again and the touched nets are routed anew. The margin is kept
# small: at 15 ps it padded thousands of scan hops and pipeline paths that
# met hold on the extracted wires, and the ECO repairs what extraction finds.
global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_scenes route_repaired

set report [open $congestion]
set overflow [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route: $overflow gcell edges over capacity after hold repair"

# ---------------------------------------------------------------- antennas
# The kit's technology LEF states no antenna rules, so the check is kept
# for a kit that has them.
set antennas [check_antennas]
puts "route: $antennas antenna violations at global route"
if {$antennas > 0} {
    repair_antennas
    check_antennas
}

# ---------------------------------------------------------------- detailed route
set violations [route_details $layout_dir/route_drc.rpt]
puts "route: $violations violations after detailed routing"

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/route.odb
write_def $layout_dir/route.def
if {$violations > 0} { error "route: $violations violations after detailed routing, see $layout_dir/route_drc.rpt" }
