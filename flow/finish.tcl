# ============================================================================
# finish.tcl
# Filler, supply connections, final checks and timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/eco.odb
source [file join [file dirname [info script]] scenes.tcl]
set ::clock_tree_built 1
read_modes_again
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- filler
# Plain filler of each flavour, so that every row keeps its own implant. The
# decap cells carry M1 shapes that can break spacing
# to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------- checks
check_placement -verbose
drt::check_drc -output_file $layout_dir/final_drc.rpt
set report [open $layout_dir/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}

set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers }
}

set checks [open $layout_dir/final_checks.rpt w]
puts $checks [format "%-26s %s" fillers $fillers]
puts $checks [format "%-26s %s" unconnected_supply_pins $loose]
puts $checks [format "%-26s %s" router_violations $violations]
close $checks

# ---------------------------------------------------------------- checkpoint
# Written ahead of extraction, which drops the router's patches.
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def

# ---------------------------------------------------------------- timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef  $layout_dir/final.spef
report_scenes final
report_clock_skew

# ---------------------------------------------------------------- electrical
# Slew and load limits on the extracted wires, over both modes and corners
set slew_violations [sta::max_slew_violation_count]
set cap_violations  [sta::max_capacitance_violation_count]
set checks [open $layout_dir/final_checks.rpt a]
puts $checks [format "%-26s %s" slew_violations $slew_violations]
puts $checks [format "%-26s %s" capacitance_violations $cap_violations]
close $checks
if {$slew_violations + $cap_violations > 0} {
    report_check_types -max_slew -max_capacitance -violators
    error "finish: $slew_violations slew and $cap_violations capacitance violations"
}
