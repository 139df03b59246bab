# ============================================================================
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/pins.odb

set db     [ord::get_db]
set block  [ord::get_db_block]

# ---------------------------------------------------------------- scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} { error "scan_swap: no port scan_en" }
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# ---------------------------------------------------------------- swap
# SDFH has the same D, CLK and QN as DFFHQN (QN = !D with SE low). The
# database refuses a master with other pins, so each flop is rebuilt under
# its own name with the same nets, and SE joins scan_en. SI stays open until
# the chains are stitched after placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp $flop_pattern $name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} { lappend kept "[$inst getName] ($name)" }
        continue
    }
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$twin eq "NULL"} { error "scan_swap: no scan twin for $name" }
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
puts "scan_swap: $swapped flops swapped, SE on [$scan_en getName]"
if {$kept ne {}} {
    error "scan_swap: [llength $kept] sequential cells without a scan twin, such as [lrange $kept 0 3]"
}

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/scan_swap.odb
write_def $layout_dir/scan_swap.def
