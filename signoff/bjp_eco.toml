# Release 1.1: the metal-only ECO on the 1.0 final database (eco/metal_eco.tcl)
name = "bjp-eco"
include = ["signoff/bjp.limits.toml", "signoff/power_sources_eco.toml", "signoff/bjp_common.toml"]

# the layout that the checks read; -D layout=FOLDER judges a copy
[vars]
layout = "build/metal_eco"

# Only the M9 straps and the supply pins may differ from the 1.0 final database, read
# from its DEF because the checks' layout tool reads an older database format.
[frozen]
start = "build/final/bjp.def"
keep = ["logic", "netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8"]
