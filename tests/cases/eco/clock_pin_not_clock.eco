# ============================================================================
# clock_pin_not_clock.eco
# Refused change: a spare flop's clock onto a signal net
# ============================================================================

base  1.1
patch eco/version_bit1.patch

# The stage must refuse this: net8761 is the core reset's inverse, not a
# clock net.
clock_pin spare_x05y00_dff_0 CLK net8761
