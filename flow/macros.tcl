# ============================================================================
# macros.tcl
# Macro placement, keep-outs and well taps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/floorplan.odb

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Bank index from the generate label or the instance name (the first number).
proc bank_index {inst} {
    if {[regexp {(\d+)} [$inst getName] -> index]} { return [scan $index %d] }
    return 0
}

proc macro_size {master} {
    set master [[ord::get_db] findMaster $master]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# ---------------------------------------------------------------- find macros
set state_banks  {}
set window_banks {}
set staging      {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        if {[regexp -nocase $window_pattern [$inst getName]]} {
            lappend window_banks $inst
        } else {
            lappend state_banks $inst
        }
    } elseif {$master eq $staging_master} {
        lappend staging $inst
    }
}
set state_banks  [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $state_banks]
set window_banks [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $window_banks]
set bank_count   [llength $state_banks]
puts "macros: [llength $state_banks] state banks, [llength $window_banks] window banks, [llength $staging] staging"
if {$bank_count < 12 || [llength $window_banks] != 4 || [llength $staging] != 2} {
    error "macros: unexpected macro set"
}
lassign [macro_size $bank_master] bank_width bank_height
lassign [macro_size $staging_master] staging_width staging_height

# ---------------------------------------------------------------- bank columns
# Banks 0..7 go west and the rest east, stacked from the south at the bank
# pitch and centred on the core height. The y grid keeps the SRAM pins on M4
# tracks in both orientations.
set west_count  [expr {($bank_count + 1) / 2}]
set column_base [snap_down [expr {($core_y0 + $core_y1) / 2 - $west_count * $bank_pitch / 2}] $macro_grid_y]
set east_x      [expr {$core_x1 - $bank_width}]
set index 0
foreach inst $state_banks {
    if {$index < $west_count} {
        set y [expr {$column_base + $index * $bank_pitch}]
        place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY -exact
    } else {
        set y [expr {$column_base + ($index - $west_count) * $bank_pitch}]
        place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
    }
    incr index
}

# ---------------------------------------------------------------- window column
set window_x    [expr {$core_x0 + $bank_width + $window_channel}]
set window_base [snap_down [expr {($core_y0 + $core_y1) / 2 - 2 * $bank_pitch}] $macro_grid_y]
set index 0
foreach inst $window_banks {
    place_macro -macro_name [$inst getName] \
        -location [list $window_x [expr {$window_base + $index * $bank_pitch}]] -orientation MY -exact
    incr index
}

# ---------------------------------------------------------------- staging SRAMs
# Snapshot staging on the west of the channel (pins facing east), restore
# staging on the east (pins facing west).
set staging [lsort -command {apply {{a b} {
    global restore_pattern
    expr {[regexp -nocase $restore_pattern [$a getName]] - [regexp -nocase $restore_pattern [$b getName]]}
}}} $staging]
set centre_x  [expr {($core_x0 + $core_x1) / 2}]
set staging_y [snap_down [expr {$core_y1 - $staging_height}] $macro_grid_y]
place_macro -macro_name [[lindex $staging 0] getName] -orientation MY -exact \
    -location [list [expr {$centre_x - $staging_channel / 2 - $staging_width}] $staging_y]
place_macro -macro_name [[lindex $staging 1] getName] -orientation R0 -exact \
    -location [list [expr {$centre_x + $staging_channel / 2}] $staging_y]

set macros [concat $state_banks $window_banks $staging]
foreach inst $macros { $inst setPlacementStatus FIRM }

# ---------------------------------------------------------------- keep-outs
# Each macro gets a hard placement blockage of its halo. Where two macros, or
# a macro and the core edge, leave a gap too narrow for a tapped row, the gap
# is blocked as well: such rows would get no tap. A site is lost at each end
# where the halo does not fall on the site grid.
proc blockage {x0 y0 x1 y1} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set box [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
    return $box
}

set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    blockage [expr {max($core_x0, $x0 - $macro_halo)}] [expr {max($core_y0, $y0 - $macro_halo)}] \
             [expr {min($core_x1, $x1 + $macro_halo)}] [expr {min($core_y1, $y1 + $macro_halo)}]
}

set narrow 0
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set gaps [list [list $core_x0 $x0] [list $x1 $core_x1]]
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        if {$v1 <= $y0 || $v0 >= $y1} continue
        if {$u0 >= $x1} { lappend gaps [list $x1 $u0 [expr {max($y0, $v0)}] [expr {min($y1, $v1)}]] }
    }
    foreach gap $gaps {
        lassign $gap left right low high
        if {$low eq ""} { set low $y0; set high $y1 }
        set free [expr {$right - $left - 2 * $macro_halo - 2 * $site_width}]
        if {$right - $left > 0.001 && $free < $min_row_length} {
            blockage $left $low $right $high
            incr narrow
        }
    }
}
puts "macros: $narrow narrow gaps blocked"

# ---------------------------------------------------------------- rows and taps
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  $min_row_length

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/macros.odb
write_def $layout_dir/macros.def
