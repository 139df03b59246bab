# ============================================================================
# views_ports.tcl
# Worst slack at each port of the block
# ============================================================================

# One line a port, "name slack" in ps, for the late (max) or early (min)
# paths. A port without a constrained path gets no line.
proc write_port_slacks {side path} {
    set worst [dict create]
    foreach port [get_ports -filter "direction == input" *] {
        foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
            set name  [get_full_name $port]
            set slack [get_property $end slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
        }
    }
    set outputs [get_ports -filter "direction == output" *]
    foreach end [find_timing_paths -to $outputs -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set name  [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
    }
    set stream [open $path w]
    dict for {name slack} $worst { puts $stream [format "%s %.3f" $name $slack] }
    close $stream
    return [dict size $worst]
}
