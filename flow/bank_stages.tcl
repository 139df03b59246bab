# ============================================================================
# bank_stages.tcl
# Register groups and stages of the bank read path
# ============================================================================

# ---------------------------------------------------------------- groups
# A state bank's word is registered beside the bank, again in the column
# mux, in an assembly slot and in the gather output register before the
# east port. The macro and port groups take a bank index, * for every bank.
proc bank_read_group {group {bank *}} {
    set bank_name [expr {$bank eq "*" ? "g_bank*" : "g_bank\\\[$bank\\\]"}]
    switch -- $group {
        macro   { return [get_cells -quiet $bank_name.u_state_bank.u_macro] }
        port    { return [get_cells -quiet $bank_name.u_bank_port.read_data*] }
        column  { return [get_cells -quiet {u_read_crossbar.g_lane*.*_word*}] }
        slot    { return [get_cells -quiet {u_assembly_buffer.g_beat*.g_lane*.word*}] }
        output  { return [get_cells -quiet {u_assembly_buffer.gather_data*}] }
        gather  { return [get_ports -quiet {gather_data* gather_valid gather_beat* gather_desc* gather_step*}] }
        default { error "bank_stages: no read group $group" }
    }
}

# ---------------------------------------------------------------- stages
# Stage, start group and end group, in order along the path
set bank_read_stages {
    macro   macro   port
    column  port    column
    centre  column  slot
    slot    slot    output
    port    output  gather
}

proc bank_stage_groups {stage} {
    foreach {name from to} $::bank_read_stages {
        if {$name eq $stage} { return [list $from $to] }
    }
    error "bank_stages: no read stage $stage"
}
