# The nets of a metal-only change keep to M2 to M5, so that the masks above stay.
set_net_routing -layers M2-M5 [lmap name [dict keys $::touched] { get_nets $name }]
