# ============================================================================
# eco_paths.tcl
# Setup and hold through the nets of a metal-only change
# ============================================================================
# One mode at one corner a session, on the parasitics that the sign-off
# extracted from the change's final database, so that each figure is timed
# as the sign-off times it and no cell takes its delay from the other
# corner. MODE is func or shift, CORNER is SS or FF, PARASITICS is the
# sign-off's SPEF of that corner.

source [file join [file dirname [info script]] settings.tcl]

set change_file $::env(ECO_FILE)
set report_file $::env(REPORT)
set mode        $::env(MODE)
set corner      $::env(CORNER)
set parasitics  $::env(PARASITICS)

switch -- $mode {
    func    { set sdc $sdc_func }
    shift   { set sdc $sdc_shift }
    default { error "eco_paths: MODE must be func or shift, not $mode" }
}
switch -- $corner {
    SS      { set libs $slow_libs }
    FF      { set libs $fast_libs }
    default { error "eco_paths: CORNER must be SS or FF, not $corner" }
}
if {![file exists $parasitics]} {
    error "eco_paths: no parasitics $parasitics; the sign-off of the change writes them"
}
set scene ${mode}_[string tolower $corner]

# ---------------------------------------------------------------- design
# The SPEF goes in ahead of the constraints, so that the port budgets take
# their reference arrival from the extracted clock tree.
foreach lib $libs { read_liberty $lib }
read_db $layout_dir/final.odb
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "eco_paths: no annotation count in: $annotation"
}

# ---------------------------------------------------------------- new nets
set new_nets {}
set channel [open $change_file]
foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[lindex $words 0] eq "net"} { lappend new_nets [lindex $words 1] }
}
close $channel
if {[llength $new_nets] == 0} { error "eco_paths: $change_file creates no net" }

# ---------------------------------------------------------------- worst paths
set report [open $report_file w]
puts $report "# written by flow/eco_paths.tcl; parasitics $parasitics"
puts $report [format "%-22s %-9s %-5s %9s  %s" net scene check slack path]
foreach net $new_nets {
    set wire [get_nets -quiet $net]
    if {[llength $wire] == 0} { error "eco_paths: no net $net in $layout_dir/final.odb" }
    foreach side {max min} check {setup hold} {
        set paths [find_timing_paths -through $wire -path_delay $side -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $report [format "%-22s %-9s %-5s %9s  %s" $net $scene $check - "no constrained path"]
            continue
        }
        set path [lindex $paths 0]
        set slack [format "%.1f" [get_property $path slack]]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        puts $report [format "%-22s %-9s %-5s %9s  %s -> %s" $net $scene $check $slack $from $to]
    }
}
close $report
