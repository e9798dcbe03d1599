include = ["signoff/flexen_nie.limits.toml", "signoff/flexen_nie.common.toml"]
design = "designs/flexen_nie_eco1.json"

# A partial run on an earlier stage names it, as in -D layout=8_detail_place.
[vars]
layout = "final"

[files]
synth = "build/flexen_nie_eco1/synth/synth.v"
def = "build/flexen_nie_r12/$layout.def"
gds = "build/flexen_nie_r12/final.gds"

# RELEASE 1.2
# Release 1.1's function laid out anew. It takes release 1.1's place in the chip, so its outline, pins and pin
# order are those of release 1.1's final layout.
[frozen]
start = "build/flexen_nie_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces release 1.1 in the chip with the same LEF pins, budgets and windows"

# TARGETS
# Derived class by class in runs/r12.rst, "Targets".
[[goal]]
figure = "cell_area_um2"
max = 8550

[[goal]]
figure = "power_mw"
max = 115.0

[[goal]]
figure = "setup_slack_ns"
min = 0.025

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/flexen_nie_r12.lef"
built = "build/flexen_nie_r12/views/flexen_nie.lef"

[[rebuilt]]
committed = "views/flexen_nie_r12_func.sdc"
built = "build/flexen_nie_r12/views/flexen_nie_func.sdc"

[[rebuilt]]
committed = "views/flexen_nie_r12_shift.sdc"
built = "build/flexen_nie_r12/views/flexen_nie_shift.sdc"

[[rebuilt]]
committed = "views/flexen_nie_r12_slow.lib"
built = "build/flexen_nie_r12/views/flexen_nie_slow.lib"

[[rebuilt]]
committed = "views/flexen_nie_r12_typical.lib"
built = "build/flexen_nie_r12/views/flexen_nie_typical.lib"

[[rebuilt]]
committed = "views/flexen_nie_r12_fast.lib"
built = "build/flexen_nie_r12/views/flexen_nie_fast.lib"
