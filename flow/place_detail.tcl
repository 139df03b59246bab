# ============================================================================
# place_detail.tcl
# Legal placement of the stitched design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/scan_stitch.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# ---------------------------------------------------------------- repair
# The chains load each flop output with one more pin, and scan_en is held by
# case analysis in the functional mode, so its tree is repaired explicitly.
estimate_parasitics -placement
repair_design -case_ports

# ---------------------------------------------------------------- legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/place_detail.odb
write_def $layout_dir/place_detail.def
