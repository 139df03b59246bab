# ============================================================================
# credit_wait.toml
# Sign-off overlay of the CREDIT_WAIT change, release 1.2
# ============================================================================

about = ["Release 1.2: ERROR bit 6, CREDIT_WAIT, set from spare cells in metal",
         "(eco/credit_wait.eco)."]

# ---------------------------------------------------------------- ports read
# The flag's write-1-to-clear takes bit 6 of the write data.
reads = ["ahb_hwdata[6]"]

# ---------------------------------------------------------------- crossings
# Bit 6 of the bridge write data, which the flag's clear reads, is held by
# the spare flop spare_x05y00_dff_0 on the payload clock gate, beside the
# other payload flops.
[[crossing]]
beside = "u_host_unit.u_ahb_slave.bridge_wdata"
add    = ["spare_x05y00_dff_0"]

# ---------------------------------------------------------------- views
[[rebuilt]]
committed = "views/1.2/becrux_psc.lef"
built     = "build/eco/credit_wait/views/becrux_psc.lef"

[[rebuilt]]
committed = "views/1.2/becrux_psc_SS.lib"
built     = "build/eco/credit_wait/views/becrux_psc_SS.lib"

[[rebuilt]]
committed = "views/1.2/becrux_psc_FF.lib"
built     = "build/eco/credit_wait/views/becrux_psc_FF.lib"

[[rebuilt]]
committed = "views/1.2/becrux_psc_func.sdc"
built     = "build/eco/credit_wait/views/becrux_psc_func.sdc"

[[rebuilt]]
committed = "views/1.2/becrux_psc_shift.sdc"
built     = "build/eco/credit_wait/views/becrux_psc_shift.sdc"

[[rebuilt]]
committed = "views/1.2/becrux_psc_stub.v"
built     = "build/eco/credit_wait/views/becrux_psc_stub.v"
