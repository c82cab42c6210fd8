include = "signoff/asrc_top.common.toml"
name = "asrc_top-eco"

# Release 1.4: release 1.3's routed top with the test-mode exit made in metal by the ECO
# stage, holding the partition's ECO variant.
[vars]
design = "build/eco/sources/design.json"
synthesis = "build/eco/asrc_top/synth.v"
layout = "build/eco/asrc_top/final.def"
stream = "build/eco/asrc_top/final.gds"
port_views = "build/eco/asrc_port/views"
port_stream = "build/eco/asrc_port/final.gds"
port_report = "build/signoff/asrc_port/report.json"

[frozen]
start = "build/asrc_top/final.def"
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
