# ============================================================================
# report_timing.tcl
# Slow-corner timing of a checkpoint in one mode
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(STAGE)
set mode  $::env(MODE)

read_db $layout_dir/$stage.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- summary
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} { incr cells }
}

set report [open $layout_dir/${stage}_$mode.rpt w]
puts $report [format "%-22s %s" stage $stage]
puts $report [format "%-22s %s" mode $mode]
puts $report [format "%-22s %d" cells $cells]
puts $report [format "%-22s %.1f" utilization_pct [expr {100.0 * $used / $core_area}]]
puts $report [format "%-22s %.1f" worst_slack_ps [sta::worst_slack -max]]
puts $report [format "%-22s %.1f" tns_ps [sta::total_negative_slack -max]]
puts $report [format "%-22s %.1f" worst_hold_slack_ps [sta::worst_slack -min]]
close $report

report_checks -path_delay max -group_path_count 5 -format end >> $layout_dir/${stage}_$mode.rpt
report_checks -path_delay max >> $layout_dir/${stage}_$mode.rpt
