# ============================================================================
# version_bit1.eco
# Version field bit 1 from 1 to 0 in metal
# ============================================================================

base  1.1
patch eco/version_bit1.patch

# Final DEF of release 1.1
base_def_sha256 10e26635e4f331a9d1e1d1313929ada971ef718ff530df724206a6cd2bf017eb

# Bit 1's one reader moves to bit 0's TIELO. Bit 0 is 0 before and after,
# and its tie lies 2.3 um from the reader, against 17 um to the nearest
# spare island's TIELO, whose island is then left whole.
tie_swap u_host_unit.u_ahb_slave.g_version[1].u_tie.g_high.u_cell u_host_unit.u_ahb_slave.g_version[0].u_tie.g_low.u_cell
