# ============================================================================
# floorplan.tcl
# Core outline, rows and routing tracks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ---------------------------------------------------------------- design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $top

# ---------------------------------------------------------------- outline
# The core height is set by the bank columns: eight 42 um banks stacked give
# 336 um, and 1278 rows (345.06 um) leave about 4.5 um of full-width rows
# above and below them. The width follows from 46% starting utilization of
# cells, taps and macros over the core, with the flops already counted at
# their scan size (five sites wider each):
#
#   macros  20 x 16.72 x 42.0 + 2 x 33.25 x 46.8  = 17,157 um2
#   cells   synthesized netlist                   = 10,830 um2
#   scan    20,552 flops x 0.073 um2              =  1,498 um2
#   taps    about 4 taps and end caps a row       =    150 um2
#   core    29,635 / 0.46 = 64,424 um2, / 345.06  =  186.7 um wide
#
# The plan's 170 um assumed 9,800 um2 of cells and fewer flops. The script
# repeats the sum on the netlist that it reads.
set block        [ord::get_db_block]
set units        [$block getDbUnitsPerMicron]
set cell_area    0.0
set macro_area   0.0
set flop_count   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp $flop_pattern [$master getName]]} { incr flop_count }
}
set scan_growth  [expr {$flop_count * 0.27 * $row_height}]
set core_height  [expr {$core_rows * $row_height}]
set tap_area     [expr {$core_rows * 0.108 * $row_height * 4}]
set needed       [expr {($cell_area + $scan_growth + $tap_area + $macro_area) / $utilization}]
set derived_sites [expr {int(ceil($needed / $core_height / $site_width))}]
puts [format "floorplan: cells %.0f um2 (%d flops, scan +%.0f), macros %.0f um2, 46%% gives %.2f um" \
    $cell_area $flop_count $scan_growth $macro_area [expr {$derived_sites * $site_width}]]

# The outline is frozen with the RTL. Its width comes from the cell area
# after detailed placement at freeze, which the scan swap and repair had
# grown past the synthesized sum above:
#
#   cells 13,681 + taps 216 + macros 17,157 = 31,054 um2
#   31,054 / 0.46 = 67,509 um2
#
# At the 345.06 um that the bank columns need, that core would be only 1.76
# times as tall as wide, so 14 rows were added: 1,292 rows (348.84 um) by
# 3,584 sites (193.536 um) keep 67,514 um2 at 1.80 times as tall as wide.
set core_sites   $frozen_core_sites
set core_width   [expr {$core_sites * $site_width}]
puts [format "floorplan: frozen core %.3f x %.2f um" $core_width $core_height]

set core_x0  $core_margin
set core_y0  $core_margin
set core_x1  [expr {$core_x0 + $core_width}]
set core_y1  [expr {$core_y0 + $core_height}]
set die_x1   [expr {$core_x1 + $pin_strip}]
set die_y1   [expr {$core_y1 + $core_margin}]

initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ---------------------------------------------------------------- tracks
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
