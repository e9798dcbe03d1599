# Registers and outputs whose function ECO 2 changes, and that the netlist comparison requires to differ
u_regs.reg_err
u_regs.reg_rdata[0]
u_regs.reg_rdata[1]
