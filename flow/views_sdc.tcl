# ============================================================================
# views_sdc.tcl
# Port budgets of one mode, resolved at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_ports.tcl]

set mode      $::env(MODE)
set corner    $::env(CORNER)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set work_dir  $views_dir/run
file mkdir $work_dir

# ---------------------------------------------------------------- design
read_db $layout_dir/final.odb
switch -- $corner {
    SS      { set corner_libs $slow_libs; set side max }
    FF      { set corner_libs $fast_libs; set side min }
    default { error "views_sdc: CORNER must be SS or FF, not $corner" }
}
foreach lib $corner_libs { read_liberty $lib }

# ---------------------------------------------------------------- constraints
# Without the input drivers, as the timing models are written.
switch -- $mode {
    func    { set source_sdc $sdc_func }
    shift   { set source_sdc $sdc_shift }
    default { error "views_sdc: MODE must be func or shift, not $mode" }
}
set stream [open $source_sdc]
set copy   [open $work_dir/${mode}_$corner.sdc w]
foreach line [split [read -nonewline $stream] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $copy
close $stream

# The port budgets count from the clock arrival at the registers, which the
# project's constraints look up after the tree.
set ::clock_tree_built 1
read_sdc $work_dir/${mode}_$corner.sdc
source $platform_dir/setRC.tcl
read_spef $layout_dir/final.spef

set raw_sdc $work_dir/${top}_${mode}_$corner.sdc
write_sdc -no_timestamp $raw_sdc

# ---------------------------------------------------------------- clock arrivals
# Arrival of each reference pin, and for each output the capture clock of
# its worst path with the reconvergence credit that the block gives it. The
# hand-off constraints are written from these against the clock pins.
set stream [open $raw_sdc]
set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $stream]]]
close $stream

set table [open $work_dir/arrivals_${mode}_$corner.txt w]
foreach found $pins {
    regexp {\{([^\}]*)\}} $found -> name
    with_output_to_variable text { report_arrival -digits 6 [get_pins $name] }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "views_sdc: no rising arrival at $name"
    }
    puts $table [format "reference %s %.6f %.6f" $name $early $late]
}
set outputs [get_ports -filter "direction == output" *]
foreach end [find_timing_paths -to $outputs -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    puts $table [format "output %s %.6f %.6f" [get_full_name [get_property $end endpoint]] \
        [expr {[$end target_clk_delay] * 1e12}] [expr {[$end crpr] * 1e12}]]
}
close $table

# ---------------------------------------------------------------- block timing
set count [write_port_slacks $side $work_dir/block_${mode}_$corner.slack]
puts "views_sdc: $mode $corner, $count ports timed ($side)"
