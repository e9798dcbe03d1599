# Registers and outputs whose function ECO 1 changes, and that the netlist comparison requires to differ
u_intake.res_room
