include = "signoff/asrc_port.toml"
name = "asrc_port-eco"

# The ECO trial runs with -D released=..., the released layout that the variant starts from.
[vars]
released = "build/asrc_port/final.def"

[frozen]
start = "$released"
keep = ["base_layers", "outline", "pins", "pin_order"]
reason = "a metal-only ECO rewires spare cells and leaves every cell, the die and the pins as released"
