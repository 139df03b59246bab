# ============================================================================
# synth.tcl
# Flat synthesis of becrux_psc with gatesyn
# ============================================================================
#
# Run from the project root:
#   gatesyn tools/synth.tcl
# Writes build/synth/becrux_psc.v with its reports and equivalence stages.

set top       becrux_psc
set out       build/synth
set platform  [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
file mkdir $out

set_thread_count 8

# ---------------------------------------------------------------- libraries

# LVT first, since the first library sets the units (ps, fF). Logic maps to
# LVT and SLVT only, because RVT at the slow corner cost about 250 ps on the
# placed scheduler paths. The RVT sequential library is read for the ICG that
# the clock gate wrapper places, and the macros come last.
set libraries {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef]
read_lef -library [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef]
source $platform/setRC.tcl

# Flops with Q only or with asynchronous set and clear have no scan twin, and
# latches have none either, so none of them may stand in the way of the scan
# swap after the floorplan. Scan flops come only from that swap, and the
# fractional-drive cells are barred as in the layout flow.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    *_ASAP7_75t_R
}

# ---------------------------------------------------------------- design

# The source list is the one that design.json gives, in dependency order.
set design [open design.json]
regexp {"files"\s*:\s*\[([^\]]*)\]} [read $design] -> files
close $design
set files [regexp -all -inline {[^",\s]+} $files]

# Registers keep their names and values so that sign-off can pair them with
# the RTL, and none is joined to an equal or constant twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The version field's tie cells are instantiated only here. Kept, each stays
# a cell of its own on a net of its own, which a metal-only revision can move.
read_rtl -top $top -define PSC_TIE_CELLS {*}$files
link_design $top
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ TIE*"]

# Clock gates that the RTL holds always open are kept all the same.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so synthesis must not take the tree's insertion delay out of them.
set_clock_latency 0 [all_clocks]

# Hold back 150 ps of the core clock in synthesis alone. Synthesis spends any
# spare time on area, and the scan flops, wires and derates of the layout
# then took 200 to 250 ps from paths it had left at zero slack.
set_clock_uncertainty -setup 177 [get_clocks clk]

# ---------------------------------------------------------------- synthesis

# High effort meets the clock by the layout estimate where medium missed it by
# about 1%, for some 45 s of run time.
synthesize -effort high -stages $out/stages

# ---------------------------------------------------------------- results

write_netlist $out/$top.v
report_results                > $out/results.txt
report_cell_usage             > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10  > $out/timing.txt
report_wns                    > $out/wns.txt

# Threshold mix by cell count
set usage [open $out/cell_usage.txt]
set counts [dict create L 0 SL 0 R 0]
foreach line [split [read $usage] "\n"] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|SL|R)$} $line -> count vt]} {
        dict incr counts $vt $count
    }
}
close $usage
set total 0
dict for {vt count} $counts {
    incr total $count
}
set mix [open $out/vt_mix.txt w]
dict for {vt count} $counts {
    puts $mix [format "%-3s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $mix
