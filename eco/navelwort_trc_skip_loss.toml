# ------------------------------------------------------------------
# navelwort_trc_skip_loss.toml  Sign-off of the release 1.4 ECO
# ------------------------------------------------------------------

include        = ["signoff/navelwort_trc.limits.toml", "signoff/navelwort_trc.timing.toml",
                  "signoff/navelwort_trc.block.toml", "signoff/navelwort_trc_skip_loss.frozen.toml"]
name           = "navelwort_trc-skip_loss"
design         = "eco/design.json"
patience       = 4

# The netlist of the patched RTL, and the routed block after the ECO
[files]
synth          = "build/skip_loss/synth/results/1_synth.v"
odb            = "build/skip_loss/results/6_final.odb"
gds            = "build/skip_loss/results/6_final.gds"

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# A new flop would need the clock tree, and a moved cell would break a
# wire of the routed block, so neither is allowed
[[goal]]
figure         = "cells_moved"
max            = 0

[[goal]]
figure         = "cells_resized"
max            = 0

[[goal]]
figure         = "cells_added"
max            = 400

[[goal]]
figure         = "cells_removed"
max            = 400

[[goal]]
figure         = "nets_rerouted"
max            = 320
