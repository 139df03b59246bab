# ============================================================================
# feed_points.tcl
# Bump feed points on the M9 straps
# ============================================================================

# Bumps of each rail sit on a 50 um pitch, VSS offset by half a pitch in both
# directions. Each bump feeds the M9 straps of its net under its pad at
# points spread across the pad.
proc m9_straps {net_name} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set straps {}
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                                 [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
        }
    }
    return $straps
}

proc feed_points {net_name first} {
    global bump_pitch bump_pad feed_step
    set block  [ord::get_db_block]
    set units  [$block getDbUnitsPerMicron]
    set die_x1 [expr {double([[$block getDieArea] xMax]) / $units}]
    set die_y1 [expr {double([[$block getDieArea] yMax]) / $units}]
    set points {}
    set half [expr {$bump_pad / 2}]
    for {set bump_x $first} {$bump_x < $die_x1} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        for {set bump_y $first} {$bump_y < $die_y1} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            foreach strap [m9_straps $net_name] {
                lassign $strap x0 y0 x1 y1
                set x [expr {($x0 + $x1) / 2}]
                if {$x < $bump_x - $half || $x > $bump_x + $half} continue
                for {set y [expr {$bump_y - $half + $feed_step / 2}]} {$y < $bump_y + $half} {set y [expr {$y + $feed_step}]} {
                    if {$y > $y0 && $y < $y1} { lappend points [list $x $y [expr {$x1 - $x0}]] }
                }
            }
        }
    }
    return $points
}

# Write one net's feed points as a voltage source file and return the count.
proc write_feed_points {net_name first volts path} {
    set points [feed_points $net_name $first]
    set stream [open $path w]
    foreach point $points {
        lassign $point x y size
        puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
    }
    close $stream
    return $points
}

# Largest drop of any node in a voltage file from its net's supply.
proc worst_drop {path volts} {
    set stream [open $path]
    gets $stream header
    set column [lsearch [split $header ,] Voltage]
    if {$column < 0} { error "worst_drop: no Voltage column in $path" }
    set worst 0.0
    set rows 0
    while {[gets $stream line] >= 0} {
        set value [lindex [split $line ,] $column]
        set worst [expr {max($worst, abs($value - $volts))}]
        incr rows
    }
    close $stream
    if {$rows == 0} { error "worst_drop: $path holds no node" }
    return $worst
}
