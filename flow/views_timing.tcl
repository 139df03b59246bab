# ============================================================================
# views_timing.tcl
# Port timing of the block from its hand-off views alone
# ============================================================================

source [file join [file dirname [info script]] views_ports.tcl]

set model   $::env(MODEL)
set wrapper $::env(WRAPPER)
set sdc     $::env(HANDOFF_SDC)
set side    $::env(SIDE)
set slacks  $::env(SLACKS)

read_liberty $model
read_verilog $wrapper
link_design becrux_psc_model
read_sdc $sdc

set count [write_port_slacks $side $slacks]
puts "views_timing: [file tail $model] with [file tail $sdc], $count ports timed ($side)"
