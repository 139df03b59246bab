# ============================================================================
# views_sdc.tcl
# Hand-off constraints of one mode, written out resolved
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode      $::env(MODE)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

read_db $layout_dir/final.odb
foreach lib $slow_libs { read_liberty $lib }
source $platform_dir/setRC.tcl
read_spef $layout_dir/final.spef

# The port budgets count from the clock arrival at the registers, which the
# project's constraints look up after the tree. Written out, they hold the
# resolved delays and reference pins, so that a top reads them without the
# procedures that found them.
set ::clock_tree_built 1
switch -- $mode {
    func    { read_sdc $sdc_func }
    shift   { read_sdc $sdc_shift }
    default { error "views_sdc: MODE must be func or shift, not $mode" }
}
write_sdc -no_timestamp $views_dir/${top}_$mode.sdc
