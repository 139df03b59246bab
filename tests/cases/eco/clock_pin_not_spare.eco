# ============================================================================
# clock_pin_not_spare.eco
# Refused change: a clock pin of a design flop
# ============================================================================

base   head
patch  tests/cases/eco/version_bit2.patch
layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

# The stage must refuse this: only a spare flop may change clock, and the
# payload flop of bit 5 is a design flop on the payload clock gate.
clock_pin u_host_unit.u_ahb_slave.bridge_wdata[5]$_DFF_P_ CLK clknet_leaf_0_clk
