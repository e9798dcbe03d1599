Whole sign-off on the latest RTL
================================

The layout of RTL commit fa84021 (the flush that waits for every command of
its drive past its checks) was rebuilt by the committed flow, with every
port buffer kept from later repairs, and the whole sign-off ran on it with
``--record``, followed by ``make checks``.

Result
------

The run ends SIGNOFF FAIL on one item, and ``make checks`` on one target.
Every other check passes, including bench, coverage, mutants and gate-level
simulation, which the run from the clean checkout had left open.

::

  FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/clk: 0.054825 ns (at most 0.05), u_axi_slave.drv_wr_data[0]$_DFFE_PP_/CLK at 0.3264, mean 0.2716; 48 of 2630 port registers over
  skew on clk 91.5 ps over 10802 pins, 257.1 at u_doorbell.last_source[3]$_SDFFE_PP0P_/CLK to 348.6 at u_axi_slave.drv_wr_data[0]$_DFFE_PP_/CLK (limit 80)

Diagnosis
---------

Both misses have one cause. The slave's CQ write data registers take the
write channel straight from the port and feed the CQ pair, so they are port
registers and also registers that feed a macro. The tree puts them in the
late window planned for the latter (310 to 333 ps nominal), which is 55 ps
past the mean of the port registers and sets the latest arrival of the
block. The earliest flops outside the windows came in at 257 ps late. The
plan bounds sinks only from above, so nothing held them up.

The fix for the next run is to clock the port-fed registers with the other
port registers, keep hold into the CQ pins with buffers in the channel, and
give every sink a floor of about 270 ps late.

Figures
-------

=====================================  ============================
Figure                                 Value
=====================================  ============================
Setup slack, func, SS / TT / FF        +15.6 / +179.2 / +254.7 ps
Setup slack, shift, SS                 +7.30 ns
Hold slack, func, SS / TT / FF         +24.1 / +15.8 / +4.5 ps
Clock latency at the port registers    271.6 ps (SS)
Port register spread, SS               54.8 ps of 50
Clock slew at a register, TT           34.5 ps
Static drop (estimate)                 2.66% (18.6 mV)
Power on the workload (estimate)       115.1 mW, 89.7 mW in macros
Router and deck DRC                    0 and 0
Cells after synthesis / placed         42,808 / 61,191
Cell area                              8,722.6 um2
Utilisation                            55.4%
Coverage, lines and branches           99.6% and 99.1%
Mutants caught, all and control        26 of 30 and 18 of 20
=====================================  ============================

What was not checked: DRC ran on 116 of the die's 578 windows; the macros
have no layout in the kit, so LVS traces metal to their pins only; the
macros' timing and power come from a typical-only view, so SRAM-based
figures are estimates.
