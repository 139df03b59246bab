# ============================================================================
# views.tcl
# Abstract, timing model and netlist of the block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner    $::env(CORNER)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set work_dir  $views_dir/run
file mkdir $views_dir $work_dir

# ---------------------------------------------------------------- design
read_db $layout_dir/final.odb

# One corner a session. With both loaded, the fast model took the slow
# clock-to-output, which hides hold at the top.
switch -- $corner {
    SS      { set corner_libs $slow_libs }
    FF      { set corner_libs $fast_libs }
    default { error "views: CORNER must be SS or FF, not $corner" }
}
foreach lib $corner_libs { read_liberty $lib }

# ---------------------------------------------------------------- constraints
# The model would count the input driver into every arc, and the top adds
# its own, so the driver lines are dropped from a run-time copy. The scan
# enable is left free as well, so that the one model also carries the shift
# arcs. The func constraints of the top hold it at 0 again.
set source_sdc [open $sdc_func]
set model_sdc  $work_dir/model_$corner.sdc
set copy       [open $model_sdc w]
foreach line [split [read -nonewline $source_sdc] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^\s*set_case_analysis\M.*\mscan_en\M} $line]} continue
    puts $copy $line
}
close $copy
close $source_sdc

set ::clock_tree_built 1
read_sdc $model_sdc

# ---------------------------------------------------------------- parasitics
source $platform_dir/setRC.tcl
read_spef $layout_dir/final.spef

# ---------------------------------------------------------------- timing model
set raw_lib $work_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $raw_lib

# The SRAM caveat goes into the header, after the writer's own first line.
set note [list \
    "/* Timing model of $top at the $corner corner, from the routed and extracted" \
    "   block. The SRAM arcs inside it rest on typical-only macro models with a" \
    "   10% derate, so its figures are estimates. */"]
set stream [open $raw_lib]
set text   [read $stream]
close $stream
set cut    [string first \n $text]
set stream [open $views_dir/${top}_$corner.lib w]
puts -nonewline $stream [string range $text 0 $cut]
puts $stream [join $note \n]
puts -nonewline $stream [string range $text [expr {$cut + 1}] end]
close $stream

# ---------------------------------------------------------------- abstract
# The abstract is the same at every corner, so the slow session alone writes it.
if {$corner ne "SS"} { exit }

set raw_lef $work_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# The writer gives the supplies every M9 strap end to end and the M8 strap
# ends at the die edge. Each supply pin is cut down to its M9 straps under
# the planned bump pads, because the IR-drop analysis fed the grid at those
# points alone and the top must feed it there too.
source [file join [file dirname [info script]] feed_points.tcl]
set first(VDD) [expr {$bump_pitch / 2}]
set first(VSS) $bump_pitch

proc pad_shapes {net_name first_bump} {
    global bump_pitch bump_pad
    set block  [ord::get_db_block]
    set units  [$block getDbUnitsPerMicron]
    set die_x1 [expr {double([[$block getDieArea] xMax]) / $units}]
    set die_y1 [expr {double([[$block getDieArea] yMax]) / $units}]
    set half   [expr {$bump_pad / 2}]
    set shapes {}
    for {set bump_x $first_bump} {$bump_x < $die_x1} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        for {set bump_y $first_bump} {$bump_y < $die_y1} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            foreach strap [m9_straps $net_name] {
                lassign $strap x0 y0 x1 y1
                set x [expr {($x0 + $x1) / 2}]
                if {$x < $bump_x - $half || $x > $bump_x + $half} continue
                set low  [expr {max($y0, $bump_y - $half)}]
                set high [expr {min($y1, $bump_y + $half)}]
                if {$high <= $low} continue
                lappend shapes [format "        RECT  %.3f %.3f %.3f %.3f ;" $x0 $low $x1 $high]
            }
        }
    }
    return [lsort -unique $shapes]
}

set stream [open $raw_lef]
set lines  [split [read -nonewline $stream] \n]
close $stream
set output {}
set supply ""
set skip   0
set count(VDD) 0
set count(VSS) 0
foreach line $lines {
    if {$skip} {
        if {[regexp {^\s*END\s*$} $line]} { set skip 0 }
        continue
    }
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> net_name]} { set supply $net_name }
    if {$supply ne "" && [regexp {^\s*PORT\s*$} $line]} {
        if {$count($supply) == 0} {
            set shapes [pad_shapes $supply $first($supply)]
            set count($supply) [llength $shapes]
            lappend output "    PORT" "      LAYER M9 ;" {*}$shapes "    END"
        }
        set skip 1
        continue
    }
    lappend output $line
    if {$supply ne "" && [regexp "^\\s*END\\s+$supply\\s*\$" $line]} { set supply "" }
}
if {$count(VDD) == 0 || $count(VSS) == 0} {
    error "views: no supply pin under a planned bump (VDD $count(VDD), VSS $count(VSS))"
}
set stream [open $views_dir/$top.lef w]
puts $stream [join $output \n]
close $stream
puts "views: supply pins under the bump pads, VDD $count(VDD) and VSS $count(VSS) shapes"
