# ============================================================================
# shift.sdc
# Scan shift constraints
# ============================================================================

# ---------------------------------------------------------------- clocks

# The tester runs both clocks at 200 MHz in shift.
create_clock -name clk  -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]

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

# ---------------------------------------------------------------- drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# The tester load stands on every output in shift, the abutting edges too.
set_load 10 [all_outputs]

# ---------------------------------------------------------------- port budgets

source /opt/signoff/sdc.tcl

set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
set budget       [expr {0.4 * 5000}]

# West, east and north on clk
set clk_in  [get_ports {in_valid in_desc* in_tap* scatter_* snap_ready restore_valid restore_first restore_data*}]
set clk_out [get_ports {in_ready gather_* snap_valid snap_first snap_data* restore_ready}]
set_input_delay  {*}$clk_outside -max $budget $clk_in
set_input_delay  {*}$clk_outside -min 0       $clk_in
set_output_delay {*}$clk_outside -max $budget $clk_out
set_output_delay {*}$clk_outside -min 0       $clk_out

# South: AHB-Lite slave on hclk
set ahb_in  [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$hclk_outside -max $budget $ahb_in
set_input_delay  {*}$hclk_outside -min 0       $ahb_in
set_output_delay {*}$hclk_outside -max $budget $ahb_out
set_output_delay {*}$hclk_outside -min 0       $ahb_out

# South: scan, chains 0 to 30 on clk and chain 31 on hclk. The enable is
# timed against clk alone, and reaches the hclk registers as a clk path of
# the same tester period.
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
set_input_delay  {*}$clk_outside  -max $budget $clk_scan_in
set_input_delay  {*}$clk_outside  -min 0       $clk_scan_in
set_output_delay {*}$clk_outside  -max $budget $clk_scan_out
set_output_delay {*}$clk_outside  -min 0       $clk_scan_out
set_input_delay  {*}$hclk_outside -max $budget $hclk_scan_in
set_input_delay  {*}$hclk_outside -min 0       $hclk_scan_in
set_output_delay {*}$hclk_outside -max $budget $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0       $hclk_scan_out

# ---------------------------------------------------------------- crossings

# clk and hclk keep their functional relation in shift. Every register path
# between them goes through a two-flop synchronizer or carries bridge payload
# held stable by the request and acknowledge handshake, so only its delay is
# bounded.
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
