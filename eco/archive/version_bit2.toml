# ============================================================================
# version_bit2.toml
# Sign-off overlay of the version bit 2 change
# ============================================================================

# The tie swap reads no new port, adds no crossing and rebuilds no view, so
# its configuration is the main one moved onto the change's build.
about = ["Version field bit 2 from 1 to 0 in metal, 0x04 to 0x00, on the head's",
         "own layout (eco/version_bit2.eco)."]
