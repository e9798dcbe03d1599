include = ["signoff/flexen_nie.limits.toml", "signoff/flexen_nie.common.toml"]
design = "designs/flexen_nie_eco3.json"

# A partial run on an earlier stage names it, as in -D layout=12_global_route.
[vars]
layout = "final"

[files]
synth = "build/flexen_nie_eco3/synth/synth.v"
def = "build/flexen_nie_r14/$layout.def"
gds = "build/flexen_nie_r14/final.gds"

# RELEASE 1.4
# Release 1.3's function with ECO 3, laid out anew. It takes release 1.3's place in the chip, so its outline, pins
# and pin order are those that every release has kept since release 1.0's floorplan placed them.
[frozen]
start = "build/flexen_nie/1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.3 in the chip with the same LEF pins, budgets and windows"

# CROSSINGS
# ECO 3 adds one to those of every release.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.reset_ack"]
reason = "the bridge's acknowledge of the core's reset state returns to clk through the register block's synchronizer, and the block leaves its reset state only once it has seen it"

# TARGETS
# Release 1.2's, which release 1.3 kept: the layout runs release 1.2's flow on a netlist that ECO 3 makes larger by
# 3 registers and about 1,000 cells (runs/r14.rst, "Targets").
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
committed = "views/flexen_nie_r14.lef"
built = "build/flexen_nie_r14/views/flexen_nie.lef"

[[rebuilt]]
committed = "views/flexen_nie_r14_func.sdc"
built = "build/flexen_nie_r14/views/flexen_nie_func.sdc"

[[rebuilt]]
committed = "views/flexen_nie_r14_shift.sdc"
built = "build/flexen_nie_r14/views/flexen_nie_shift.sdc"

[[rebuilt]]
committed = "views/flexen_nie_r14_slow.lib"
built = "build/flexen_nie_r14/views/flexen_nie_slow.lib"

[[rebuilt]]
committed = "views/flexen_nie_r14_typical.lib"
built = "build/flexen_nie_r14/views/flexen_nie_typical.lib"

[[rebuilt]]
committed = "views/flexen_nie_r14_fast.lib"
built = "build/flexen_nie_r14/views/flexen_nie_fast.lib"
