# The 850 MHz grade, on the layout of the flow's finishing stage
include = ["signoff/bjp.limits.toml", "signoff/power_sources.toml", "signoff/bjp_common.toml"]

# the layout that the checks read; -D layout=FOLDER judges a copy
[vars]
layout = "build/final"
grade = "850mhz"
design = "design.json"
