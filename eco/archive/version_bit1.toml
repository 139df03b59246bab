# ============================================================================
# version_bit1.toml
# Sign-off overlay of the version bit 1 change
# ============================================================================

# The tie swap reads no new port, adds no crossing and rebuilds no view, so
# its configuration is the main one moved onto the change's build.
about = ["Version field bit 1 from 1 to 0 in metal (eco/version_bit1.eco)."]
