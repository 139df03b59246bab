# ============================================================================
# views.tcl
# Abstract, timing model and netlist of the block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner    $::env(CORNER)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set work_dir  $views_dir/run
file mkdir $views_dir $work_dir

# ---------------------------------------------------------------- design
read_db $layout_dir/final.odb

# One corner a session. With both loaded, the fast model took the slow
# clock-to-output, which hides hold at the top.
switch -- $corner {
    SS      { set corner_libs $slow_libs }
    FF      { set corner_libs $fast_libs }
    default { error "views: CORNER must be SS or FF, not $corner" }
}
foreach lib $corner_libs { read_liberty $lib }

# ---------------------------------------------------------------- constraints
# The model would count the input driver into every arc, and the top adds
# its own, so the driver lines are dropped from a run-time copy.
set source_sdc [open $sdc_func]
set model_sdc  $work_dir/func_model_$corner.sdc
set copy       [open $model_sdc w]
foreach line [split [read -nonewline $source_sdc] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $copy
close $source_sdc

set ::clock_tree_built 1
read_sdc $model_sdc

# ---------------------------------------------------------------- parasitics
source $platform_dir/setRC.tcl
read_spef $layout_dir/final.spef

# ---------------------------------------------------------------- timing model
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 1

# ---------------------------------------------------------------- abstract
# The abstract is the same at every corner, so the slow session alone writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
}
