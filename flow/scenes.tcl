# ============================================================================
# scenes.tcl
# Both modes at the slow and fast corners
# ============================================================================

# ---------------------------------------------------------------- libraries
# Cells found in both corners take their pins from the slow file, which is
# read first, and each scene then names its own delays.
foreach lib $slow_libs { read_liberty $lib }
foreach lib $fast_libs {
    if {$lib ni $macro_libs} { read_liberty $lib }
}

# ---------------------------------------------------------------- modes
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift

define_scene func_ss  -mode func  -liberty $slow_libs
define_scene func_ff  -mode func  -liberty $fast_libs
define_scene shift_ss -mode shift -liberty $slow_libs
define_scene shift_ff -mode shift -liberty $fast_libs
set scenes {func_ss func_ff shift_ss shift_ff}

# Read both modes again once the tree is built, so that the port budgets
# take their reference pins from the propagated clocks.
proc read_modes_again {} {
    set ::clock_tree_built 1
    read_sdc -mode func  $::sdc_func
    read_sdc -mode shift $::sdc_shift
}

# ---------------------------------------------------------------- report
# Worst slack and total negative slack of each scene, one line a scene,
# into the log and into the stage's timing table.
proc end_slacks {text} {
    set ends [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin slack]} continue
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
    }
    return [dict values $ends]
}

proc report_scenes {stage} {
    set table [open $::layout_dir/${stage}_timing.rpt w]
    puts $table [format "%-10s %-10s %12s %12s %12s %12s" stage scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene $::scenes {
        set row [list $stage $scene]
        foreach side {max min} {
            with_output_to_variable worst_text {
                report_checks -path_delay $side -scenes $scene -format end -no_line_splits -group_path_count 1
            }
            with_output_to_variable failing_text {
                report_checks -path_delay $side -scenes $scene -format end -no_line_splits -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1
            }
            set worst [lindex [lsort -real [end_slacks $worst_text]] 0]
            set tns 0.0
            foreach slack [end_slacks $failing_text] { set tns [expr {$tns + $slack}] }
            lappend row [expr {$worst eq {} ? "-" : [format %.1f $worst]}] [format %.1f $tns]
        }
        set line [format "%-10s %-10s %12s %12s %12s %12s" {*}$row]
        puts $table $line
        puts "timing: $line"
    }
    close $table
}
