# ============================================================================
# spares.tcl
# Spare-cell islands and the version ties
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/pdn.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc dbu {value} { return [expr {round($value * $::units)}] }

# ---------------------------------------------------------------- keep-outs
# Macros with their halo, and the strip beside each bank's pin edge that
# holds the bank's registers and the start of its read and write wiring.
set keep_outs {}
set halo  [dbu $macro_halo]
set depth [dbu $register_depth]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[[$inst getMaster] getName] ne $bank_master} continue
    if {[$inst getOrient] eq "R0"} {
        lappend keep_outs [list [expr {[$box xMin] - $halo - $depth}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        lappend keep_outs [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo + $depth}] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clear_of_keep_outs {x0 y0 x1 y1} {
    foreach box $::keep_outs {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# ---------------------------------------------------------------- rows
# Taps and end caps are the only placed cells so far. Each row keeps the
# intervals they take, and the islands' cells fill the gaps between them.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_at {x y} {
    if {![dict exists $::rows $y]} { return {} }
    foreach segment [dict get $::rows $y] {
        lassign $segment x0 x1 orient
        if {$x >= $x0 && $x < $x1} { return $segment }
    }
    return {}
}

proc free_at {y x0 x1} {
    if {![dict exists $::taken $y]} { return 1 }
    foreach interval [dict get $::taken $y] {
        lassign $interval t0 t1
        if {$x0 < $t1 && $x1 > $t0} { return 0 }
    }
    return 1
}

# ---------------------------------------------------------------- island content
set masters {}
foreach entry $spare_mix {
    lassign $entry kind name count
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    for {set i 0} {$i < $count} {incr i} { lappend masters [list ${kind}_$i $master] }
}
set masters [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $masters]

# Two rows an island, each cell on the row that is shorter so far
set lines {{} {}}
set lengths {0 0}
foreach entry $masters {
    set line [expr {[lindex $lengths 0] <= [lindex $lengths 1] ? 0 : 1}]
    lset lines $line [concat [lindex $lines $line] [list $entry]]
    lset lengths $line [expr {[lindex $lengths $line] + [[lindex $entry 1] getWidth]}]
}
set island_width [expr {max([lindex $lengths 0], [lindex $lengths 1])}]
set island_height [dbu [expr {2 * $row_height}]]
set site [dbu $site_width]
set row_step [dbu $row_height]

set clock_net [[$block findBTerm clk] getNet]

# ---------------------------------------------------------------- islands
# A regular grid over the core. A grid point whose island would touch a
# keep-out is moved along its row by up to a quarter pitch, else dropped.
set pitch_x [dbu $spare_pitch_x]
set pitch_y [dbu $spare_pitch_y]
set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch_x)}]
set lines_y [expr {int(([$core yMax] - [$core yMin]) / $pitch_y)}]
set margin  [dbu $spare_margin]
set tap_allowance [[[ord::get_db] findMaster $tap_master] getWidth]
set islands 0
set cells 0
set area 0
set report {}

for {set j 0} {$j < $lines_y} {incr j} {
    set y [expr {[$core yMin] + round(($j + 0.5) * $pitch_y)}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
    for {set i 0} {$i < $columns} {incr i} {
        set centre [expr {[$core xMin] + round(($i + 0.5) * $pitch_x)}]
        set placed_x {}
        foreach shift {0 0.125 -0.125 0.25 -0.25} {
            set x [expr {$centre + round($shift * $pitch_x) - $island_width / 2}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
            set x0 [expr {$x - $margin}]
            set x1 [expr {$x + $island_width + $tap_allowance + $margin}]
            if {![clear_of_keep_outs $x0 [expr {$y - $margin}] $x1 [expr {$y + $island_height + $margin}]]} continue
            if {[row_at $x $y] eq {} || [row_at $x [expr {$y + $row_step}]] eq {}} continue
            set placed_x $x
            break
        }
        if {$placed_x eq {}} continue

        set id [format "x%02dy%02d" $i $j]
        set low [odb::dbNet_create $block spare_${id}_lo]
        $low setSigType SIGNAL
        for {set line 0} {$line < 2} {incr line} {
            set row_y [expr {$y + $line * $row_step}]
            set orient [lindex [row_at $placed_x $row_y] 2]
            set cursor $placed_x
            foreach entry [lindex $lines $line] {
                lassign $entry label master
                set width [$master getWidth]
                while {![free_at $row_y $cursor [expr {$cursor + $width}]]} { incr cursor $site }
                set inst [odb::dbInst_create $block $master spare_${id}_$label]
                $inst setOrient $orient
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus FIRM
                dict lappend taken $row_y [list $cursor [expr {$cursor + $width}]]
                incr cursor $width
                incr cells
                set area [expr {$area + $width * $row_step}]

                # Inputs low, clock pins on the root clock, outputs open
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                    if {[$mterm getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $low
                    }
                }
                if {[string match TIELO* [$master getName]] && $label eq "tielo_0"} {
                    [$inst findITerm L] connect $low
                }

                # Flops are left free for the tree builder, and fixed after it.
                if {![$master isSequential]} { $inst setDoNotTouch 1 }
            }
        }
        $low setDoNotTouch 1
        incr islands
        lappend report [format "island %s %8.3f %8.3f" $id [expr {double($placed_x) / $units}] [expr {double($y) / $units}]]
    }
}

# Every spare input must have found its net
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[$iterm getNet] eq "NULL"} { error "spares: [$inst getName] [[$iterm getMTerm] getName] is left open" }
        }
    }
}

# ---------------------------------------------------------------- version ties
# The version field's tie cells stay as synthesis left them: one cell and
# one net a bit.
set ties 0
foreach inst [$block getInsts] {
    if {![string match *g_version* [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    incr ties
}
if {$ties != 8} { error "spares: found $ties version tie cells, not 8" }

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------- report
set out [open $layout_dir/spares.rpt w]
puts $out "islands $islands"
puts $out "spare_cells $cells"
puts $out [format "spare_area_um2 %.3f" [expr {double($area) / $units / $units}]]
puts $out "version_ties $ties"
foreach line $report { puts $out $line }
close $out
puts "spares: $islands islands, $cells cells, [format %.1f [expr {double($area) / $units / $units}]] um2, $ties version ties"

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/spares.odb
write_def $layout_dir/spares.def
