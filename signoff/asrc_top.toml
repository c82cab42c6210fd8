include = "signoff/asrc_top.common.toml"

# Release 1.3 as make rebuilds it. The layout defaults to the routed design;
# -D layout=build/asrc_top/placed.def judges the placed one, for crossings before routing.
[vars]
design = "design.json"
synthesis = "build/asrc_top/synth.v"
layout = "build/asrc_top/final.def"
stream = "build/asrc_top/final.gds"
port_views = "build/asrc_port/views"
port_stream = "build/asrc_port/final.gds"
port_report = "build/signoff/asrc_port/report.json"
