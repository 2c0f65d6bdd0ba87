# ------------------------------------------------------------------
# navelwort_trc.timing.toml  Port drivers, loads and crossings
# ------------------------------------------------------------------
