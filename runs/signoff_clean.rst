Whole sign-off run from a clean checkout
========================================

The committed flow was run from a fresh clone of the repository at commit
608e2d3, through synthesis, every layout stage, the GDS and the views, in
18 minutes. The layout came out identical to the one in the working build,
stage by stage. The whole sign-off run then read it, with ``--record``.

Result
------

The run does not sign off: 26 checks passed, mutants and gatesim failed. Every
layout, timing and logic check passed; the open items are the bench's. The
project's own checks (``make checks``) then passed on the final database: scan
chains, the scan shift simulation, the four-state reset simulation and the
layout targets.

=============  ============================================================  ==========================================
Check          Report line                                                   Status
=============  ============================================================  ==========================================
gatesim        synth/test=review fails from every start: tag 03dd drive 10:  Open. The synthesized netlist fails one
               got engine status 0008, expected drive status 0000            bench run that the final netlist and the
                                                                             RTL pass.
mutants        all: 83.333 % (at least 85), 25 of 30 caught                  Open, a matter of the bench.
lock           the locked limits were not beside the clone, so nothing was   Not applicable in a clone outside the
               compared                                                      project's folder. It passed in the working
                                                                             tree.
=============  ============================================================  ==========================================

Figures
-------

=====================================  ================
Figure                                 Value
=====================================  ================
Setup slack, func, SS                  +18.4 ps
Setup slack, func, TT                  +179.0 ps
Hold slack, func, SS / TT / FF         +23.5 / +15.2 / +6.4 ps
Clock latency at the port registers    282.8 ps (SS)
Port register spread, SS               41.1 ps of 50
Clock skew                             67.3 ps
Clock slew at a register, TT           34.1 ps
Static drop                            1.34% (9.4 mV)
Power on the workload                  113.4 mW, 89.8 mW of it in the macros
DRC markers judged                     0, on 116 of 578 windows, and 0 on
                                       another 116 drawn with ``--seed 7``
Router violations                      0
Cell area, placed cells                8,510.8 um2
Utilisation                            55.0%
=====================================  ================

Power and drop rest on the macros' typical-only Liberty and the configured
3 mW and 1 mW for each macro, and are estimates; so is every path through a
macro.

Not checked
-----------

- DRC ran on two draws of 116 of the die's 578 windows. The windows that
  neither draw took are unchecked.
- The macros have no layout in the kit. DRC and LVS take them as their LEF
  pins, and LVS traces metal and vias only.
