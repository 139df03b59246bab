# ============================================================================
# func.sdc
# Functional-mode constraints
# ============================================================================

# ---------------------------------------------------------------- clocks

create_clock -name clk  -period 909  [get_ports clk]
create_clock -name hclk -period 1250 [get_ports hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a single typical view, so they get twice the derate to
# stand in for their missing slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ---------------------------------------------------------------- mode

# Scan shift is off in functional mode; this also holds every clock gate's
# test enable low.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set west_out   [get_ports in_ready]
set east_out   [get_ports gather_*]
set north_out  [get_ports {snap_valid snap_first snap_data* restore_ready}]
set south_out  [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out*}]

set_load 4  $west_out
set_load 4  $east_out
set_load 10 $north_out
set_load 10 $south_out

# ---------------------------------------------------------------- port budgets

source /opt/signoff/sdc.tcl

set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# West: descriptor and tap
set west_in [get_ports {in_valid in_desc* in_tap*}]
set_input_delay  {*}$clk_outside -max 360 $west_in
set_input_delay  {*}$clk_outside -min 0   $west_in
set_output_delay {*}$clk_outside -max 360 $west_out
set_output_delay {*}$clk_outside -min 0   $west_out

# East: gather out, scatter in
set east_in [get_ports scatter_*]
set_input_delay  {*}$clk_outside -max 410 $east_in
set_input_delay  {*}$clk_outside -min 0   $east_in
set_output_delay {*}$clk_outside -max 360 $east_out
set_output_delay {*}$clk_outside -min 0   $east_out

# North: snapshot and restore
set north_in [get_ports {snap_ready restore_valid restore_first restore_data*}]
set_input_delay  {*}$clk_outside -max 500 $north_in
set_input_delay  {*}$clk_outside -min 0   $north_in
set_output_delay {*}$clk_outside -max 500 $north_out
set_output_delay {*}$clk_outside -min 0   $north_out

# South: AHB-Lite slave
set ahb_in  [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$hclk_outside -max 625 $ahb_in
set_input_delay  {*}$hclk_outside -min 0   $ahb_in
set_output_delay {*}$hclk_outside -max 625 $ahb_out
set_output_delay {*}$hclk_outside -min 0   $ahb_out

# South: scan, chains 0 to 30 on clk and chain 31 on hclk
set clk_scan_in  {scan_en}
set clk_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in   [get_ports $clk_scan_in]
set clk_scan_out  [get_ports $clk_scan_out]
set hclk_scan_in  [get_ports {scan_in[31]}]
set hclk_scan_out [get_ports {scan_out[31]}]
set_input_delay  {*}$clk_outside  -max [expr {0.4 * 909}]  $clk_scan_in
set_input_delay  {*}$clk_outside  -min 0                   $clk_scan_in
set_output_delay {*}$clk_outside  -max [expr {0.4 * 909}]  $clk_scan_out
set_output_delay {*}$clk_outside  -min 0                   $clk_scan_out
set_input_delay  {*}$hclk_outside -max [expr {0.4 * 1250}] $hclk_scan_in
set_input_delay  {*}$hclk_outside -min 0                   $hclk_scan_in
set_output_delay {*}$hclk_outside -max [expr {0.4 * 1250}] $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0                   $hclk_scan_out

# ---------------------------------------------------------------- crossings

# clk and hclk are asynchronous. Every register path between them goes through
# a two-flop synchronizer or carries bridge payload held stable by the
# request and acknowledge handshake, so only its delay is bounded.
set clk_registers  [all_registers -clock clk]
set hclk_registers [all_registers -clock hclk]
set_max_delay 909 -ignore_clock_latency -from $clk_registers  -to $hclk_registers
set_max_delay 909 -ignore_clock_latency -from $hclk_registers -to $clk_registers
set_false_path -hold -from $clk_registers  -to $hclk_registers
set_false_path -hold -from $hclk_registers -to $clk_registers

# rst_n and hresetn are asynchronous at the pins and enter only through their
# own synchronizers, so their delay is bounded and their hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
