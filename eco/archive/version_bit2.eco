# ============================================================================
# version_bit2.eco
# Version field bit 2 from 1 to 0 in metal
# ============================================================================

base   head
patch  eco/version_bit2.patch

# The reader and the new tie lie in different rows, and M2 runs only
# horizontally, so the global route needs M3 as well (on M2 alone it
# stopped with no vertical layer). M1 is listed for the pads of the
# VIA12s on the moved pin.
layers M1 V1 M2 V2 M3

# Bit 2's one reader (_108631_/B3) moves from its TIEHI to bit 6's TIELO,
# the version field's nearest, 1.2 um from the pin. Bit 6 reads 0 before
# and after.
tie_swap u_host_unit.u_ahb_slave.g_version[2].u_tie.g_high.u_cell u_host_unit.u_ahb_slave.g_version[6].u_tie.g_low.u_cell
