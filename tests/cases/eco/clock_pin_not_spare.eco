# ============================================================================
# clock_pin_not_spare.eco
# Refused change: a clock pin of a design flop
# ============================================================================

base  1.1
patch eco/version_bit1.patch

# The stage must refuse this: only a spare flop may change clock.
clock_pin u_host_unit.u_ahb_slave.bridge_wdata[5]$_DFF_P_ CLK clknet_0__023255_
