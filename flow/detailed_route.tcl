# ============================================================================
# detailed_route.tcl
# Detailed routing with its violation count
# ============================================================================

# Route on the signal layers, write the router's violations to the report
# and return their number.
proc route_details {report_file} {
    file delete -force $report_file
    detailed_route \
        -output_drc $report_file \
        -bottom_routing_layer $::min_signal_layer \
        -top_routing_layer $::max_signal_layer \
        -verbose 1

    set violations 0
    if {[file exists $report_file]} {
        set report [open $report_file]
        set violations [regexp -all -line {^violation type:} [read $report]]
        close $report
    }
    return $violations
}
