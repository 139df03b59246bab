# ============================================================================
# bank_slack.tcl
# Extracted slack of each state bank's read path
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bank_stages.tcl]

set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$layout_dir/${stage}_bank_slack_$corner.rpt"}]
set spef   $layout_dir/$stage.spef

# ---------------------------------------------------------------- corner
# Setup is judged at the slow corner and hold at the fast one. One corner
# is loaded a session, so that no cell can take its delay from the other.
switch -- $corner {
    ss      { set libs $slow_libs; set delay max; set check setup }
    ff      { set libs $fast_libs; set delay min; set check hold }
    default { error "bank_slack: CORNER must be ss or ff, not $corner" }
}
if {![file exists $spef]} { error "bank_slack: no extracted parasitics $spef for $stage" }

# ---------------------------------------------------------------- design
# The SPEF goes in ahead of the constraints, so that the port budgets take
# their reference arrival from the extracted clock tree.
read_db $layout_dir/$stage.odb
foreach lib $libs { read_liberty $lib }
source $platform_dir/setRC.tcl
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_func

# ---------------------------------------------------------------- checks
# Drivers without parasitics pass only where they drive nothing, such as
# the unused carry outputs of adders.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "bank_slack: no annotation count in: $annotation"
}
if {$partial > 0} { error "bank_slack: $partial drivers are partly annotated" }

set block [ord::get_db_block]
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq {} || [string match Found* $name]} continue
    set split [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "bank_slack: no instance for unannotated driver $name" }
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "bank_slack: driver $name has loads but no parasitics"
    }
}

foreach clock [get_clocks *] {
    if {![get_property $clock is_propagated]} {
        error "bank_slack: clock [get_name $clock] is ideal"
    }
}

# ---------------------------------------------------------------- procedures
proc worst {from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay $::delay -group_path_count 1 -sort_by_slack]
    if {$paths eq {}} { return "" }
    set slacks {}
    foreach path $paths { lappend slacks [get_property $path slack] }
    return [format "%.1f" [tcl::mathfunc::min {*}$slacks]]
}

proc endpoint_cells {from to} {
    set cells [dict create]
    foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 4096 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        dict set cells [get_full_name $cell] $cell
    }
    return [dict values $cells]
}

# ---------------------------------------------------------------- common stages
# Every bank's word passes the same assembly slots and gather output
# registers, so the stages from the slots on are timed once.
foreach group {column slot output gather} {
    set read_cells($group) [bank_read_group $group]
    if {[llength $read_cells($group)] == 0} { error "bank_slack: read group $group matches nothing" }
}
foreach read_stage {slot port} {
    lassign [bank_stage_groups $read_stage] from to
    set common_slack($read_stage) [worst $read_cells($from) $read_cells($to)]
}

# ---------------------------------------------------------------- banks
# The word is registered beside the bank and again in the column mux, so
# the path is timed stage by stage. The centre stage of a bank starts at
# the column registers that its port registers reach.
set stage_names [lmap {name from to} $bank_read_stages {set name}]
set out [open $report.part w]
puts $out [format "%-12s %s" stage $stage]
puts $out [format "%-12s %s" corner [string toupper $corner]]
puts $out [format "%-12s %s" check $check]
puts $out [format "%-12s %s" parasitics $spef]
puts $out [format "%-12s %s" clocks propagated]
puts $out [format "%-12s %s" unannotated "$unannotated drivers without a load"]
puts $out [format "%-5s[string repeat { %10s} [llength $stage_names]] %10s" bank {*}$stage_names worst]

set bank 0
while {[set read_cells(macro) [bank_read_group macro $bank]] ne {}} {
    set read_cells(port) [bank_read_group port $bank]
    if {$read_cells(port) eq {}} { error "bank_slack: bank $bank has no port register" }
    set columns [endpoint_cells $read_cells(port) $read_cells(column)]

    set stages {}
    foreach read_stage $stage_names {
        lassign [bank_stage_groups $read_stage] from to
        if {[info exists common_slack($read_stage)]} {
            lappend stages $common_slack($read_stage)
        } elseif {$from eq "column"} {
            lappend stages [expr {$columns eq {} ? "" : [worst $columns $read_cells($to)]}]
        } else {
            lappend stages [worst $read_cells($from) $read_cells($to)]
        }
    }
    if {"" in $stages} { error "bank_slack: bank $bank has a stage with no path ($stages)" }

    puts $out [format "%-5d[string repeat { %10s} [llength $stages]] %10.1f" $bank {*}$stages [tcl::mathfunc::min {*}$stages]]
    incr bank
}
close $out
if {$bank == 0} { error "bank_slack: no state bank macros in $stage" }
file rename -force $report.part $report
puts "bank_slack: $bank banks, $check at [string toupper $corner], written to $report"
