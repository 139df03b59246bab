# ============================================================================
# eco_metal.tcl
# Metal-only change on the routed block of a release
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set base_dir    $::env(ECO_BASE)
set change_file $::env(ECO_FILE)
set change      [file rootname [file tail $change_file]]

read_db $base_dir/final.odb
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] detailed_route.tcl]
set ::clock_tree_built 1
read_modes_again

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

set block [ord::get_db_block]

# ---------------------------------------------------------------- cells of the base
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# ---------------------------------------------------------------- lookups
# Names are taken as the database holds them. Brackets may also be written
# without the backslash that the database puts before them.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "no net $name" }
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { error "net $name is not a signal net" }
    return $net
}

proc find_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        set master [$inst getMaster]
        error "no pin $name on [$inst getName] ([$master getName] has [lmap mterm [$master getMTerms] {$mterm getName}])"
    }
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { error "[$inst getName]/$name is a supply pin" }
    return $iterm
}

# A clock pin may change net only on a spare flip-flop, and only onto a net
# of the clock tree.
proc find_clock_pin {inst name} {
    if {![string match spare_* [$inst getName]]} { error "[$inst getName] is not a spare cell" }
    set master [$inst getMaster]
    if {![$master isSequential]} { error "[$inst getName] is a [$master getName], not a flip-flop" }
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "no pin $name on [$inst getName]" }
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} { error "[$inst getName]/$name is not a clock pin" }
    return $iterm
}

proc find_clock_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "no net $name" }
    if {[$net getSigType] ne "CLOCK"} { error "net $name is not a clock net" }
    return $net
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
    return [lsort [concat [lmap iterm [$net getITerms] { pin_name $iterm }] [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

# ---------------------------------------------------------------- edit bookkeeping
# The version ties, their nets and the spare islands' nets are dont_touch,
# which odb enforces on every connect and disconnect. The mark is lifted for
# the edit and put back once all edits are made.
set held {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

set touched [dict create]
set pins_before [dict create]
proc touch {net} {
    set name [$net getName]
    if {![dict exists $::touched $name]} {
        dict set ::touched $name $net
        dict set ::pins_before $name [net_pins $net]
    }
}

set opened {}
set created 0

# ---------------------------------------------------------------- edits
proc edit_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::touched $name $net
    dict set ::pins_before $name {}
    incr ::created
}

proc edit_disconnect {inst_name pin} {
    set inst [find_inst $inst_name]
    set iterm [find_pin $inst $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[pin_name $iterm] is on no net" }
    release $inst
    release $net
    touch $net
    $iterm disconnect
    lappend ::opened $iterm
}

proc edit_connect {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set iterm [find_pin $inst $pin]
    set net [find_net $net_name]
    if {[$iterm getNet] ne "NULL"} { error "[pin_name $iterm] is on [[$iterm getNet] getName]; disconnect it first" }
    release $inst
    release $net
    touch $net
    $iterm connect $net
}

proc tie_output {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)} $master -> value]} { error "[$inst getName] is a $master, not a tie cell" }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [list $iterm $value]
        }
    }
    error "[$inst getName] has no output pin"
}

# Every reader of the first tie's net moves to the second tie's net. A
# second tie with an open output gets a new net.
proc edit_tie_swap {from_name to_name} {
    set from [find_inst $from_name]
    set to   [find_inst $to_name]
    lassign [tie_output $from] from_pin from_value
    lassign [tie_output $to]   to_pin   to_value
    if {$from_value eq $to_value} { error "both ties give TIE$from_value, which changes nothing" }

    set from_net [$from_pin getNet]
    if {$from_net eq "NULL"} { error "[pin_name $from_pin] drives no net" }
    if {[llength [$from_net getBTerms]] > 0} { error "[$from_net getName] reaches a port" }
    set readers [lsearch -all -inline -not -exact [$from_net getITerms] $from_pin]
    if {[llength $readers] == 0} { error "[$from_net getName] has no reader" }

    set to_net [$to_pin getNet]
    if {$to_net eq "NULL"} {
        set name ${::change}_tie_[expr {$::created + 1}]
        edit_net $name
        set to_net [$::block findNet $name]
        release $to
        $to_pin connect $to_net
    }

    release $from_net
    release $to_net
    touch $from_net
    touch $to_net
    foreach iterm $readers {
        release [$iterm getInst]
        $iterm disconnect
        $iterm connect $to_net
    }
    puts "eco_metal: tie_swap moved [llength $readers] reader pins ([join [lmap iterm $readers { pin_name $iterm }] {, }])\
          from [$from_net getName] (TIE$from_value) to [$to_net getName] (TIE$to_value)"
}

# A spare flop's clock pin leaves its clk leaf for another clock net. Both
# nets are routed again, and as clock nets they keep the clock layers and
# their routing rules.
set moved_clock_pins {}
proc edit_clock_pin {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set iterm [find_clock_pin $inst $pin]
    set net [find_clock_net $net_name]
    set old [$iterm getNet]
    if {$old eq "NULL"} { error "[pin_name $iterm] is on no net" }
    if {$old eq $net} { error "[pin_name $iterm] is on $net_name already" }
    release $inst
    release $old
    release $net
    touch $old
    touch $net
    $iterm disconnect
    $iterm connect $net
    lappend ::moved_clock_pins [list [pin_name $iterm] [$old getName] [$net getName]]
    puts "eco_metal: clock_pin [pin_name $iterm] from [$old getName] to [$net getName]"
}

# ---------------------------------------------------------------- change file
# The header lines (base, patch, base_def_sha256) are for the make rules.
set arity {net 1 disconnect 2 connect 3 tie_swap 2 clock_pin 3}
set edits {}
set channel [open $change_file]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words] == 0} continue
    set keyword [lindex $words 0]
    if {$keyword in {base patch base_def_sha256 release}} continue
    if {![dict exists $arity $keyword]} { error "eco_metal: $change_file:$number: unknown edit '$keyword'" }
    if {[llength $words] != [dict get $arity $keyword] + 1} {
        error "eco_metal: $change_file:$number: $keyword takes [dict get $arity $keyword] names"
    }
    lappend edits [list $number $keyword {*}[lrange $words 1 end]]
}
close $channel
if {[llength $edits] == 0} { error "eco_metal: $change_file holds no edit" }

# ---------------------------------------------------------------- clocks of the base
proc clock_skews {title} {
    set lines [list "# $title"]
    foreach scene $::scenes {
        foreach clock {clk hclk} {
            with_output_to_variable text { report_clock_skew -setup -clock $clock -scenes $scene }
            set skew "-"
            regexp -line {^\s*(-?[0-9.]+)\s+setup skew} $text -> skew
            lappend lines [format "%-10s %-6s setup skew %s" $scene $clock $skew]
        }
    }
    return $lines
}

if {[lsearch -index 1 $edits clock_pin] >= 0} {
    read_spef $base_dir/final.spef
    set skews_before [clock_skews "base"]
}

# ---------------------------------------------------------------- apply
global_route -start_incremental

foreach edit $edits {
    set arguments [lassign $edit number keyword]
    if {[catch {edit_$keyword {*}$arguments} message]} {
        error "eco_metal: $change_file:$number: $message"
    }
}
foreach object $held { $object setDoNotTouch 1 }

# ---------------------------------------------------------------- electrical sense
# A change that leaves an input open or a net without a driver needs a new
# cell, which a metal-only change cannot have.
foreach iterm $opened {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        error "eco_metal: input [pin_name $iterm] is left open"
    }
}
foreach net [dict values $touched] {
    set drivers 0
    set readers 0
    foreach iterm [$net getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            OUTPUT  { incr drivers }
            INPUT   { incr readers }
            default { incr drivers; incr readers }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr readers }
    }
    if {$drivers > 1} { error "eco_metal: net [$net getName] has $drivers drivers" }
    if {$drivers == 0 && $readers > 0} { error "eco_metal: net [$net getName] has readers and no driver" }
}

# ---------------------------------------------------------------- wires of the changed nets
set rerouted [dict create]
dict for {name net} $touched {
    if {[dict get $pins_before $name] eq [net_pins $net]} continue
    dict set rerouted $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_metal: [llength $edits] edits, $created nets created, [dict size $rerouted] nets routed again: [dict keys $rerouted]"

global_route -end_incremental

# ---------------------------------------------------------------- detailed route
# On a routed block the router can stop with DRT-1231 (a pin without access
# point) on a net that was not edited. That net loses its wires as well and
# the route is run again.
for {set attempt 1} {1} {incr attempt} {
    set route_log $layout_dir/eco_metal_route_$attempt.log
    log_begin $route_log
    set failed [catch {route_details $layout_dir/eco_metal_drc.rpt} result]
    log_end
    if {!$failed} {
        set violations $result
        break
    }

    set channel [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins] == 0 || $attempt == 3} { error "eco_metal: detailed route stopped: $result" }
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set iterm [find_pin [find_inst [string range $pin 0 $slash-1]] [string range $pin $slash+1 end]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $rerouted [$net getName]]} continue
        dict set rerouted [$net getName] $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "eco_metal: DRT-1231 at $pin, [$net getName] routed again too"
    }
}
puts "eco_metal: $violations violations after detailed routing"

# ---------------------------------------------------------------- cells kept
set added 0
set removed 0
set moved 0
set resized 0
set cells_after [dict create]
foreach inst [$block getInsts] {
    dict set cells_after [$inst getName] [cell_state $inst]
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
        puts "eco_metal: cell added $name"
        continue
    }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [lindex $state 0]} {
        incr resized
        puts "eco_metal: cell resized $name [lindex $before 0] -> [lindex $state 0]"
    }
    if {[lrange $before 1 end] ne [lrange $state 1 end]} {
        incr moved
        puts "eco_metal: cell moved $name [lrange $before 1 end] -> [lrange $state 1 end]"
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
        puts "eco_metal: cell removed $name"
    }
}
puts "eco_metal: cells added $added, removed $removed, moved $moved, resized $resized"
if {$added + $removed + $moved + $resized > 0} {
    error "eco_metal: cells changed (added $added, removed $removed, moved $moved, resized $resized)"
}

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------- checks
check_placement -verbose
drt::check_drc -output_file $layout_dir/final_drc.rpt
set report [open $layout_dir/final_drc.rpt]
set drc_violations [regexp -all -line {^violation type:} [read $report]]
close $report

set loose 0
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}

set checks [open $layout_dir/final_checks.rpt w]
foreach {key value} [list \
        change                  $change \
        edits                   [llength $edits] \
        cells_added             $added \
        cells_removed           $removed \
        cells_moved             $moved \
        cells_resized           $resized \
        nets_created            $created \
        nets_rerouted           [dict size $rerouted] \
        route_attempts          $attempt \
        fillers                 $fillers \
        unconnected_supply_pins $loose \
        route_violations        $violations \
        router_violations       $drc_violations] {
    puts $checks [format "%-26s %s" $key $value]
}
close $checks

if {$violations + $drc_violations > 0} {
    error "eco_metal: $violations violations after detailed routing, $drc_violations in the final check"
}
if {$loose > 0} { error "eco_metal: $loose supply pins on no net" }

# ---------------------------------------------------------------- checkpoint
# Written ahead of extraction, which drops the router's patches.
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def

# ---------------------------------------------------------------- timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef  $layout_dir/final.spef

# The constraints were read ahead of the edits. Their register lists, such as
# the hclk registers of the crossing exceptions, are taken again, so that a
# flop moved onto another clock is timed as a register of that clock.
read_modes_again
report_scenes final
report_clock_skew

if {[llength $moved_clock_pins] > 0} {
    set report [open $layout_dir/clock_pins.rpt w]
    puts $report "# clock pins moved: pin, net before, net after"
    foreach move $moved_clock_pins { puts $report [join $move "  "] }
    puts $report [join $skews_before \n]
    puts $report [join [clock_skews "after the change"] \n]
    foreach move $moved_clock_pins {
        set flop [file dirname [lindex $move 0]]
        foreach scene {func_ss func_ff} side {max min} {
            with_output_to_variable text {
                report_checks -to [get_pins [string map {[ \\[ ] \\]} $flop]/*] -path_delay $side -scenes $scene -format full_clock_expanded -no_line_splits
            }
            puts $report "# $flop, $scene, $side"
            puts $report $text
        }
    }
    close $report
}

# ---------------------------------------------------------------- electrical
set slew_violations [sta::max_slew_violation_count]
set cap_violations  [sta::max_capacitance_violation_count]
set checks [open $layout_dir/final_checks.rpt a]
puts $checks [format "%-26s %s" slew_violations $slew_violations]
puts $checks [format "%-26s %s" capacitance_violations $cap_violations]
close $checks
if {$slew_violations + $cap_violations > 0} {
    report_check_types -max_slew -max_capacitance -violators
    error "eco_metal: $slew_violations slew and $cap_violations capacitance violations"
}
