# ============================================================================
# pdn.tcl
# Power grid from cell rails to the M9 supply pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/scan_swap.odb

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# M5 and M6 carry the cells' current up, M7 ties M6 to the M8 and M9 mesh,
# and M9 holds the block's supply pins. M7 straps are wide and sparse, as M7
# is also the top signal layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch 8.00 -offset 1.000 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.400 -pitch 8.00 -offset 1.000 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 are given a cut pitch by hand: the default arrays break the
# V6 and V7 spacing rules (0.078) and the V8 wire rules (0.114).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grid
# Every SRAM gets M5 straps at a fifth of the core pitch across its M4 supply
# stripes, so the bank columns carry the denser grid.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells [list $bank_master $staging_master] -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ---------------------------------------------------------------- checks
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- checkpoint
write_db  $layout_dir/pdn.odb
write_def $layout_dir/pdn.def
