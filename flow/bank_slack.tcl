# ============================================================================
# bank_slack.tcl
# Slow-corner slack of each state bank's read path
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place_detail"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$layout_dir/${stage}_bank_slack.rpt"}]

read_db $layout_dir/$stage.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $sdc_func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- procedures
proc worst {from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {$paths eq {}} { return "" }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc endpoint_cells {from to} {
    set cells {}
    foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 4096 -endpoint_path_count 1] {
        lappend cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    return [get_cells [lsort -unique $cells]]
}

# ---------------------------------------------------------------- common stages
# Every bank's word passes the same assembly slots and gather output
# registers, so these two stages are timed once.
set column_cells   [get_cells {u_read_crossbar.g_lane*.*_word*}]
set slot_cells     [get_cells {u_assembly_buffer.g_beat*.g_lane*.word*}]
set output_cells   [get_cells {u_assembly_buffer.gather_data*}]
set gather_ports   [get_ports {gather_data* gather_valid gather_beat* gather_desc* gather_step*}]
set slot_slack     [worst $slot_cells $output_cells]
set port_slack     [worst $output_cells $gather_ports]

# ---------------------------------------------------------------- banks
# The word is registered beside the bank and again in the column mux, so
# the path is timed stage by stage: macro output to the bank port register,
# that register to the column register, and the column to the assembly slot.
set out [open $report w]
puts $out [format "%-5s %10s %10s %10s %10s %10s %10s" bank macro column centre slot port worst]
set bank 0
while {[set macro [get_cells -quiet "g_bank\\\[$bank\\\].u_state_bank.u_macro"]] ne {}} {
    set read_pins  [get_pins -of_objects $macro -filter "direction == output"]
    set port_cells [get_cells "g_bank\\\[$bank\\\].u_bank_port.read_data*"]
    set columns    [endpoint_cells $port_cells $column_cells]

    set macro_slack  [worst $read_pins $port_cells]
    set column_slack [worst $port_cells $column_cells]
    set centre_slack [expr {$columns eq {} ? "" : [worst $columns $slot_cells]}]
    set stages [list $macro_slack $column_slack $centre_slack $slot_slack $port_slack]
    if {"" in $stages} { error "bank_slack: bank $bank has a stage with no path ($stages)" }

    puts $out [format "%-5d %10s %10s %10s %10s %10s %10.1f" $bank {*}$stages [tcl::mathfunc::min {*}$stages]]
    incr bank
}
close $out
if {$bank == 0} { error "bank_slack: no state bank macros in $stage" }
puts "bank_slack: $bank banks written to $report"
