include = ["signoff/flexen_nie.limits.toml", "signoff/flexen_nie.common.toml"]
design = "design.json"

# A partial run on an earlier stage names it, as in -D layout=7_detail_place.
[vars]
layout = "final"

[files]
synth = "build/flexen_nie/synth/synth.v"
def = "build/flexen_nie/$layout.def"
gds = "build/flexen_nie/final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/flexen_nie.lef"
built = "build/flexen_nie/views/flexen_nie.lef"

[[rebuilt]]
committed = "views/flexen_nie_func.sdc"
built = "build/flexen_nie/views/flexen_nie_func.sdc"

[[rebuilt]]
committed = "views/flexen_nie_shift.sdc"
built = "build/flexen_nie/views/flexen_nie_shift.sdc"

[[rebuilt]]
committed = "views/flexen_nie_slow.lib"
built = "build/flexen_nie/views/flexen_nie_slow.lib"

[[rebuilt]]
committed = "views/flexen_nie_typical.lib"
built = "build/flexen_nie/views/flexen_nie_typical.lib"

[[rebuilt]]
committed = "views/flexen_nie_fast.lib"
built = "build/flexen_nie/views/flexen_nie_fast.lib"
