include = ["signoff/flexen_nie.limits.toml", "signoff/flexen_nie.common.toml"]
design = "designs/flexen_nie_eco1.json"

# A partial run on an earlier stage of the ECO names it, as in -D layout=eco1_place.
[vars]
layout = "final"

[files]
synth = "build/flexen_nie_eco1/synth/synth.v"
def = "build/flexen_nie_eco1/$layout.def"
gds = "build/flexen_nie_eco1/final.gds"

# ECO
# The ECO is made on the routed database of release 1.0, which make rebuilds in its own build folder. The cells
# under except are those that the patch leaves dead in that database, as flow/eco_cone.py names them.
[frozen]
start = "build/flexen_nie/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_044270_", "_044277_", "_044282_", "_070092_", "_070093_", "_075731_", "_075732_", "_075733_", "_075734_",
          "_075739_", "_075741_", "load_slew13524", "rebuffer9880", "remap20562", "remap20563", "remap20564"]
reason = "the old next-state logic of u_intake.res_room, which the give-up of ECO 1 replaces, and which feeds nothing else once the new logic drives the register"

# ECO TARGETS
# From the patch's cone and its repair (runs/eco1.rst, "Targets"): the cone adds 45 cells and leaves 16 dead, the
# repair of the new paths adds 6, and 155 nets have pins that change. The router may also re-wire a few neighbours
# to clear the spacing faults of its first pass, for which one net in twenty is allowed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 51

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "nets_rerouted"
max = 163

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/flexen_nie_eco1.lef"
built = "build/flexen_nie_eco1/views/flexen_nie.lef"

[[rebuilt]]
committed = "views/flexen_nie_eco1_func.sdc"
built = "build/flexen_nie_eco1/views/flexen_nie_func.sdc"

[[rebuilt]]
committed = "views/flexen_nie_eco1_shift.sdc"
built = "build/flexen_nie_eco1/views/flexen_nie_shift.sdc"

[[rebuilt]]
committed = "views/flexen_nie_eco1_slow.lib"
built = "build/flexen_nie_eco1/views/flexen_nie_slow.lib"

[[rebuilt]]
committed = "views/flexen_nie_eco1_typical.lib"
built = "build/flexen_nie_eco1/views/flexen_nie_typical.lib"

[[rebuilt]]
committed = "views/flexen_nie_eco1_fast.lib"
built = "build/flexen_nie_eco1/views/flexen_nie_fast.lib"
