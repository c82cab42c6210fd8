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
