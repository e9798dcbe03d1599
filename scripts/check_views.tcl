source [file join [file dirname [info script]] boundary_timing.tcl]

# VIEW IN A ONE-CELL TOP
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_TOP)
link_design $::env(VIEW_TOP_NAME)

# CONSTRAINTS
# The top takes the block's own constraints, so its derates reach the view's arcs as they reach the flat cells.
read_constraints 1
apply_slews $::env(BOUNDARY_SLEWS)

# FIGURES
set ::figures [open $::env(BOUNDARY_OUT).new w]
emit corner $::env(BOUNDARY_CORNER)
boundary_figures
emit end
close $::figures
file rename -force $::env(BOUNDARY_OUT).new $::env(BOUNDARY_OUT)
