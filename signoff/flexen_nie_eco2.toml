include = ["signoff/flexen_nie.limits.toml", "signoff/flexen_nie.common.toml"]
design = "designs/flexen_nie_eco2.json"

# A partial run on an earlier stage of the ECO names it, as in -D layout=eco2_route.
[vars]
layout = "final"

[files]
synth = "build/flexen_nie_eco2/synth/synth.v"
def = "build/flexen_nie_eco2/$layout.def"
gds = "build/flexen_nie_eco2/final.gds"

# ECO 2
# A metal-only change on release 1.2's routed database, made with its spare cells: every cell keeps its master and
# place, fill included. The change's wiring lies on M1 to M5 and V1 to V4, so every other wiring mask is that of
# release 1.2: V0 (inside the cells only), V5, M6 to V9, and the bump layer Pad (no wiring). make eco2-layers
# requires this list to hold exactly the wiring masks of the technology LEF that came out unchanged.
[frozen]
start = "build/flexen_nie_r12/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 2 rewires spare gates of release 1.2 in metal and vias on M1 to M5 and V1 to V4, so its base layers and every other mask stay those of release 1.2"

# TARGETS
# Derived from the change in runs/eco2.rst, "Targets", before its sign-off ran: no cell is added, removed, moved
# or resized, and 35 nets have pins that change: 14 spare outputs, 12 nets that gain a spare input, 3 old data
# nets that move from their register to a spare, and 6 tie nets that lose spare inputs.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "cell_area_um2"
max = 8550

[[goal]]
figure = "power_mw"
max = 115.0

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/flexen_nie_eco2.lef"
built = "build/flexen_nie_eco2/views/flexen_nie.lef"

[[rebuilt]]
committed = "views/flexen_nie_eco2_func.sdc"
built = "build/flexen_nie_eco2/views/flexen_nie_func.sdc"

[[rebuilt]]
committed = "views/flexen_nie_eco2_shift.sdc"
built = "build/flexen_nie_eco2/views/flexen_nie_shift.sdc"

[[rebuilt]]
committed = "views/flexen_nie_eco2_slow.lib"
built = "build/flexen_nie_eco2/views/flexen_nie_slow.lib"

[[rebuilt]]
committed = "views/flexen_nie_eco2_typical.lib"
built = "build/flexen_nie_eco2/views/flexen_nie_typical.lib"

[[rebuilt]]
committed = "views/flexen_nie_eco2_fast.lib"
built = "build/flexen_nie_eco2/views/flexen_nie_fast.lib"
