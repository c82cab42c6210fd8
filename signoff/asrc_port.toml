include = "signoff/asrc_port.common.toml"

# Release 1.3 as make rebuilds it. The layout defaults to the routed design;
# -D layout=build/asrc_port/placed.def judges the placed one, for crossings before routing,
# and -D stream=... a copy of the GDS.
[vars]
design = "designs/asrc_port.json"
synthesis = "build/asrc_port/synth.v"
layout = "build/asrc_port/final.def"
stream = "build/asrc_port/final.gds"
