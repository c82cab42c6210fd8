include = "signoff/asrc_port.common.toml"
name = "asrc_port-eco"

# Release 1.4: release 1.3's routed layout with the test-mode exit made in metal by the ECO
# stage, against the patched RTL and its synthesis.
[vars]
design = "build/eco/sources/asrc_port.json"
synthesis = "build/eco/asrc_port/synth.v"
layout = "build/eco/asrc_port/final.def"
stream = "build/eco/asrc_port/final.gds"

[frozen]
start = "build/asrc_port/final.def"
keep = ["base_layers", "outline", "pins", "pin_order"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a metal-only ECO rewires spare cells on Metal1 to Metal4 and the vias between them, and leaves every cell, the die, the pins and the upper masks as released"

# THE ECO'S OWN TARGETS
# No cell added, removed, resized or moved, and no more rerouted nets than the change needs:
# its own nets, the nets that it cuts or joins, and a few neighbours that the router moves
# below the held layers.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# TEST-MODE EXIT
# The exit flip-flops of each synchronizer are spare cells, named as placed. Their clear,
# test_mode, is held by case analysis in every mode, so its fall into them is no crossing
# here, and an entry that names it matches nothing. The testbench's exit runs and the delay
# simulation cover that two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["spare_stream_reset_0_dff_1"]
reason = "the stream domain's exit flip-flop releases the synchronized stream reset, which enters the core domain through the same two-flop asrc_sync as the synchronizer's second stage"
