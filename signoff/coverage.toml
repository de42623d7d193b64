# ============================================================================
# coverage.toml: coverage exclusions with their reasons
# ============================================================================
