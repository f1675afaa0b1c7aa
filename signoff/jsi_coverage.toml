# ------------------------------------------------------------------
# jsi_coverage.toml  Coverage exclusions of the jsi block
# ------------------------------------------------------------------
