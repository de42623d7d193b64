# ============================================================================
# crossings.toml: clock-domain crossings of the block
# ============================================================================
