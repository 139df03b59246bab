# ============================================================================
# eco_paths.tcl
# Setup and hold through the nets of a metal-only change
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set change_file $::env(ECO_FILE)
set report_file $::env(REPORT)

read_db $layout_dir/final.odb
source [file join [file dirname [info script]] scenes.tcl]
set ::clock_tree_built 1
read_modes_again

# The change's own extraction, with the rules that the sign-off uses
read_spef $layout_dir/final.spef
set parasitics "$layout_dir/final.spef"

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
    foreach scene $scenes {
        foreach side {max min} check {setup hold} {
            set paths [find_timing_paths -through [get_nets $net] -path_delay $side -scenes $scene -group_path_count 1]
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
}
close $report
