# ------------------------------------------------------------------
# navelwort_trc.toml  Sign-off configuration of the block
# ------------------------------------------------------------------

include        = ["signoff/navelwort_trc.limits.toml", "signoff/navelwort_trc.timing.toml",
                  "signoff/navelwort_trc.block.toml"]
design         = "design.json"
patience       = 4

[files]
synth          = "build/flow/results/1_synth.v"
odb            = "build/flow/results/6_final.odb"
gds            = "build/flow/results/6_final.gds"
