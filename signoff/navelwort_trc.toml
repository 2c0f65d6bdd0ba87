# ------------------------------------------------------------------
# navelwort_trc.toml  Sign-off configuration of the block
# ------------------------------------------------------------------

include        = ["signoff/navelwort_trc.limits.toml", "signoff/navelwort_trc.timing.toml"]
design         = "design.json"
patience       = 4

[files]
synth          = "build/flow/results/1_synth.v"
odb            = "build/flow/results/6_final.odb"
gds            = "build/flow/results/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name           = "func"
sdc            = ["constraints/func.sdc"]

[[mode]]
name           = "shift"
sdc            = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name           = "fakeregfile_128x64"
model          = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name           = "fakeregfile_64x64"
model          = ["sim/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold           = { scan_en = 0, test_mode = 0 }
ports          = ["scan_in", "scan_out"]
stage          = "layout"
reason         = "scan flops, chains and lockup latches are inserted after synthesis"
