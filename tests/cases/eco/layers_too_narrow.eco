# ============================================================================
# layers_too_narrow.eco
# Refused change: a tie swap whose layers leave out M1
# ============================================================================

base   head
patch  tests/cases/eco/version_bit2.patch
layers V1 M2 V2 M3

# The stage must refuse this: the reader pin that moves loses its VIA12 and
# gains another, whose pads lie on M1, which the layers statement leaves
# out. The edit is that of the version bit 2 trial.
tie_swap u_host_unit.u_ahb_slave.g_version[2].u_tie.g_high.u_cell u_host_unit.u_ahb_slave.g_version[6].u_tie.g_low.u_cell
