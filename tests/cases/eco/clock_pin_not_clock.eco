# ============================================================================
# clock_pin_not_clock.eco
# Refused change: a spare flop's clock onto a signal net
# ============================================================================

base   head
patch  tests/cases/eco/version_bit2.patch
layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

# The stage must refuse this: ahb_hsel is the AHB select input, not a clock
# net.
clock_pin spare_x05y00_dff_0 CLK ahb_hsel
