# ================================================================
# becrux_psc.limits.toml
# Becrux-PSC sign-off limits
# ================================================================

kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000; the size check allows 1.5 times this

[limits]
ir_drop_pct = 3.0

[power]
macro_mw = { fakeram_256x64 = 5.0, fakeram7_64x256 = 5.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909           # clock-domain crossings and asynchronous inputs

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------- ports, functional mode

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["gather_*"]
modes = ["func"]
output_ns = [0.0, 0.36]
load_ff = 4.0

[[timing.port]]
name = ["scatter_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["snap_*", "restore_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ---------------------------------------------------------------- ports, scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ---------------------------------------------------------------- goals

[[goal]]
figure = "gather_interval_at_16_banks"
value = "bench_gather_interval * bench_state_banks / 16"
max = 9.0

[[goal]]
figure = "bench_max_gather_latency"
max = 8

[[goal]]
figure = "die_area_um2"
max = 71100                    # outline frozen with the RTL: die 201.096 x 353.16 um
