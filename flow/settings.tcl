# ============================================================================
# settings.tcl
# Layout settings common to every flow stage
# ============================================================================

# ---------------------------------------------------------------- paths
set platform_dir  [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set layout_dir    [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set netlist       [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/becrux_psc.v"}]
set sdc_func      [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/func.sdc"}]
set sdc_shift     [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/shift.sdc"}]
set top           becrux_psc

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [glob $platform_dir/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
set macro_lefs    [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_64x256.lef]

set lib_dir       $platform_dir/lib/NLDM
set macro_libs    [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib]
set slow_libs     [concat \
    [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib.gz] \
    [glob $lib_dir/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib] \
    $macro_libs]

# The SRAMs have a typical view only, which both corners share. The kit
# also ships a later FF issue of the RVT simple cells, left out here.
set fast_libs     [concat \
    [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_FF_nldm_211120.lib.gz] \
    [glob $lib_dir/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_FF_nldm_220122.lib.gz] \
    [glob $lib_dir/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_FF_nldm_220123.lib] \
    $macro_libs]

# ---------------------------------------------------------------- floorplan
set site              asap7sc7p5t
set site_width        0.054
set row_height        0.270
set utilization       0.46
set utilization_tolerance 0.03
set core_rows         1292
set frozen_core_sites 3584
set core_margin       2.16
set pin_strip         5.40
set min_row_length    14.0
set place_density     0.60
set register_depth    12.0

# ---------------------------------------------------------------- macros
set bank_master       fakeram_256x64
set staging_master    fakeram7_64x256
set window_pattern    window
set restore_pattern   restore
# Stacked banks stand two grid steps (96 nm) apart. Abutted, the M4 pin
# nearest each bank's lower edge lay 48 nm from the OBS of the bank below,
# inside the 72 nm that wide metal asks, and 17 spacing faults stayed after
# routing. One step apart, the two OBS broke the same rule.
set bank_pitch        42.096
set window_channel    20.52
set staging_channel   20.0
set macro_halo        2.16
set macro_grid_y      0.048

# ---------------------------------------------------------------- cells
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25
set flop_pattern      {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set scan_pattern      {^SDFHx([1234])_ASAP7_75t_(L|R|SL)$}
set scan_chains       32
set shift_chain       31

# ---------------------------------------------------------------- spares
# One island of spare cells on each grid point clear of the macros and the
# bank register strips. Each kind, its cell and its count in an island.
set spare_pitch_x     21.6
set spare_pitch_y     24.3
set spare_margin      1.0
set spare_mix {
    {dff   DFFHQNx1_ASAP7_75t_R 2}
    {nand  NAND2x1_ASAP7_75t_R  2}
    {nor   NOR2x1_ASAP7_75t_R   2}
    {aoi22 AOI22x1_ASAP7_75t_R  1}
    {oai22 OAI22x1_ASAP7_75t_R  1}
    {aoi21 AOI21x1_ASAP7_75t_R  1}
    {oai21 OAI21x1_ASAP7_75t_R  1}
    {xor   XOR2x1_ASAP7_75t_R   1}
    {inv   INVx2_ASAP7_75t_R    2}
    {buf   BUFx4f_ASAP7_75t_R   2}
    {tielo TIELOx1_ASAP7_75t_R  1}
    {tiehi TIEHIx1_ASAP7_75t_R  1}
}
# ---------------------------------------------------------------- layers
set signal_layers     M1-M7
set min_signal_layer  M2
set max_signal_layer  M7
set edge_pin_layer    M6
set end_pin_layers    {M5 M7}
set supply_layers     {M8 M9}

# ---------------------------------------------------------------- power
set supply_volts      0.70
set ir_limit_pct      3.0
set sram_power_w      0.005
set bump_pitch        50.0
set bump_pad          16.0
set feed_step         4.0
