# ============================================================================
# pins.tcl
# Port placement by interface and edge
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/macros.odb

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_x1  [expr {double([$die xMax]) / $units}]
set die_y1  [expr {double([$die yMax]) / $units}]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]

# Port bits of a bus, lowest first, or the scalar port itself.
proc bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
    set found {}
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
        lappend found "$name\[$bit\]"
    }
    if {$found eq {}} { puts "pins: warning, no port $name" }
    return $found
}

proc range_of {name first last} {
    return [lrange [bits $name] $first $last]
}

# Track of a layer nearest to a coordinate, across the layer's direction.
proc on_track {layer value} {
    set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        lassign [$tracks getGridPatternY 0] origin count step
    } else {
        lassign [$tracks getGridPatternX 0] origin count step
    }
    set index [expr {round(($value * $units - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($units)}]
}

# Spread ports evenly along one edge between two coordinates, cycling through
# the given layers.
proc spread {ports edge layers from to} {
    global die_x1 die_y1
    set count [llength $ports]
    if {$count == 0} return
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [on_track $layer [expr {$from + ($index + 0.5) * $step}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_x1 $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_y1] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ---------------------------------------------------------------- west
# Descriptor and tap enter over the west bank column on M6, centred on the
# window column, with the handshake and descriptor in the middle.
set west [concat \
    [range_of in_tap 0 127] [bits in_valid] [bits in_ready] [bits in_desc] [range_of in_tap 128 255]]
set middle [expr {($core_y0 + $core_y1) / 2}]
spread $west west $edge_pin_layer [expr {$middle - 2 * $bank_pitch}] [expr {$middle + 2 * $bank_pitch}]

# ---------------------------------------------------------------- east
# Gather and scatter cross the east column on M6 and the pin strip. Each lane
# keeps its gather and scatter bits side by side, lanes 0 to 7 from south to
# north, with the convolution field and the control ports in the middle.
proc lane {l} {
    set pins {}
    set gather [bits gather_data]
    set scatter [bits scatter_data]
    for {set bit [expr {64 * $l}]} {$bit < 64 * $l + 64} {incr bit} {
        lappend pins [lindex $gather $bit] [lindex $scatter $bit]
    }
    return $pins
}
set east {}
foreach l {0 1 2 3} { set east [concat $east [lane $l]] }
set east [concat $east \
    [range_of gather_data 512 639] \
    [bits gather_valid] [bits gather_beat] [bits gather_desc] [bits gather_step] \
    [bits scatter_valid] [bits scatter_slot] [bits scatter_beat] \
    [range_of gather_data 640 767]]
foreach l {4 5 6 7} { set east [concat $east [lane $l]] }
spread $east east $edge_pin_layer [expr {$core_y0 + 1}] [expr {$core_y1 - 1}]

# ---------------------------------------------------------------- north
# Snapshot ports above the snapshot staging SRAM, restore ports above the
# restore one, alternating M5 and M7.
set bank_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($units)}]
set centre_x   [expr {($core_x0 + $core_x1) / 2}]
set snap    [concat [bits snap_valid] [bits snap_ready] [bits snap_first] [bits snap_data]]
set restore [concat [bits restore_valid] [bits restore_ready] [bits restore_first] [bits restore_data]]
spread $snap    north $end_pin_layers [expr {$core_x0 + $bank_width + 2}] [expr {$centre_x - 1}]
spread $restore north $end_pin_layers [expr {$centre_x + 1}] [expr {$core_x1 - $bank_width - 2}]

# ---------------------------------------------------------------- south
# Clocks, resets and the AHB slave at the middle of the south edge on M5.
set ahb [concat \
    [bits ahb_hsel] [bits ahb_htrans] [bits ahb_hwrite] [bits ahb_hsize] [bits ahb_hready] \
    [bits ahb_haddr] [bits ahb_hwdata] [bits ahb_hreadyout] [bits ahb_hresp] [bits ahb_hrdata]]
spread [concat [bits rst_n] [bits clk] [bits scan_en]] south M5 [expr {$centre_x - 3}] $centre_x
spread [concat [bits hclk] [bits hresetn] $ahb] south M5 [expr {$centre_x + 1}] [expr {$centre_x + 41}]

# Scan ports on M7: each clk chain starts and ends at the foot of its own
# stripe of the core, and the hclk chain beside the AHB ports.
set scan_in  [bits scan_in]
set scan_out [bits scan_out]
set stripes  [expr {$scan_chains - 1}]
set stripe   [expr {($core_x1 - $core_x0) / $stripes}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $shift_chain} {
        set x [expr {$centre_x + 20}]
    } else {
        set x [expr {$core_x0 + ($chain + 0.5) * $stripe}]
    }
    spread [list [lindex $scan_in $chain] [lindex $scan_out $chain]] south M7 [expr {$x - 0.5}] [expr {$x + 0.5}]
}

# ---------------------------------------------------------------- all placed
set loose {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] eq "NONE"} { lappend loose [$port getName] }
}
if {$loose ne {}} { error "pins: [llength $loose] ports not placed, such as [lrange $loose 0 4]" }
puts "pins: [llength [$block getBTerms]] ports placed"

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/pins.odb
write_def $layout_dir/pins.def
