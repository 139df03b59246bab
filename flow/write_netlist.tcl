# ============================================================================
# write_netlist.tcl
# Verilog netlist of a layout checkpoint
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place_detail"}]
read_db $layout_dir/$stage.odb

# Taps, fill and decaps carry no logic, so they are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $layout_dir/$stage.v
