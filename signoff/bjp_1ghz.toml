# The 1 GHz grade, on the same layout as the 850 MHz grade (bjp.toml)
include = ["signoff/bjp_1ghz.limits.toml", "signoff/power_sources.toml", "signoff/bjp_common.toml"]

# the layout that the checks read; -D layout=FOLDER judges a copy
[vars]
layout = "build/final"
grade = "1ghz"
design = "design_1ghz.json"
