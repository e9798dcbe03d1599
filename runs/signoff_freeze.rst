Clock floor, frozen RTL and the signed-off run
==============================================

The whole sign-off of run ``final`` failed on the spread of the port
registers (54.8 ps against 50), and ``make checks`` on the clock skew
(91.5 ps against 80), as recorded in the record of run ``final``. This
record follows the runs that closed both, on the RTL frozen at c4ed982.

Diagnosis
---------

The clock sink groups of the routed database of run ``final`` were read in
a session of their own, with each pin's arrival taken back over the 5% late
derate. Sign-off's port check counts from the mean over all registers
(271.6 ps at SS), not from the mean of the port registers.

- The 256 write data registers of the slave (``u_axi_slave.drv_wr_data``)
  are port registers that feed the CQ pair. They hung on 15 buffers for
  registers feeding the macros, at 312 to 332 ps. The three latest buffers
  stood behind delay buffers that the sizing step had put in front of them
  when the slowest size still came early, and the routes then made them late.
- The port leaves were sized into 284 to 300 ps, which also put the
  buffers behind them late.
- 266 registers outside the windows came before 250 ps, on leaves near the
  root, and 920 before 255 ps. Nothing bounded the tree from below.

Changes
-------

- The port registers that feed a macro are sized into 308 to 314 ps on the
  routes, the other registers feeding the macros into 311 to 318 ps.
- The leaves of the other port registers aim at 276 to 292 ps.
- Leaves whose registers come before 260 ps are slowed into 260 to 276 ps.
- A delay buffer that would put any pin past the end of its window is taken
  back, and on the routes one behind which registers come after 320 ps is
  removed.
- The routed repair keeps 10 ps of hold in hand instead of 5, after run
  ``freeze`` read +0.7 ps of hold at FF on the pass-through inputs.

Runs
----

Runs ``tree1`` and ``tree2`` took the placed database of run ``final``
(RTL fa84021) through the tree and routing stages alone. Runs ``freeze1``,
``freeze`` and ``final2`` rebuilt the frozen RTL from synthesis. Arrivals are
nominal, on the routes, from the ECO stage's own report. Setup and hold are
the flow's, except in the rows of ``final``, ``freeze`` and ``final2``, which
give sign-off's worst over every mode and corner.

=========  ==================================  ===============  ===============  ===============  ==============
Run        Change                              Feeding (ps)     Port (ps)        Other (ps)       Setup / hold
=========  ==================================  ===============  ===============  ===============  ==============
final      as recorded before                  310.0 to 332.0   283.9 to 332.0   244.9 to 299.3   +15.6 / +4.5
tree1      floor 255, port leaves lower,       308.3 to 323.4   275.2 to 323.4   253.7 to 294.1   +21.4 / +8.5
           delay buffers taken back
tree2      floor 260, port registers feeding   299.7 to 329.8   275.0 to 316.7   259.4 to 295.0   +14.6 / +8.6
           macros at 308 to 314
freeze1    frozen RTL                          304.7 to 339.3   274.8 to 317.0   259.6 to 295.5   +36.9 / +5.3
freeze     late delay buffers removed          304.7 to 321.8   278.2 to 317.0   259.6 to 295.5   +54.5 / +0.7
final2     10 ps of hold in hand               304.7 to 321.8   278.2 to 317.0   259.6 to 295.5   +50.3 / +7.0
=========  ==================================  ===============  ===============  ===============  ==============

In ``freeze1`` the latest feeding registers, the PRP builder's row index,
sat at 339.3 ps behind a delay buffer from the tree stage, whose leaf the
floor had since slowed. Removing such delay buffers on the routes closed it.
The whole sign-off of ``freeze`` (RTL c4ed982, flow 5f2c302) then passed
every check, and failed only because the two pending rows were no longer
needed. Its FF hold of +0.7 ps on the pass-through inputs, against +5.4 ps
in the flow's own report, led to the larger hold margin of ``final2``, which
cost 1,123 hold buffers (6.72% to 7.69% of cell area).

Sign-off of run final2
----------------------

Run ``final2`` is the layout of RTL c4ed982 built by the flow at commit
622b07e, rebuilt from synthesis with ``make gds`` and ``make views``. The
whole sign-off ran on it with ``--record``, and ``make checks`` after it.

::

  SIGNOFF PASS flexen_nie: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 116 of the die's 578 windows; --seed draws others
  PASS  lvs          7 of 7 items passed
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  mutants      2 of 2 items passed
  checks on final: PASS
  skew on clk 65.3 ps over 10835 pins, 272.5 at u_cpl_scanner.queue_status[52]$_DFFE_PP_/CLK to 337.9 at u_intake.wr_prp1[10]$_DFFE_PP_/CLK (limit 80)

An excerpt of the run's report.json, with the figures that closed the two
misses:

.. code-block:: json

  {
   "version": "1.6d",
   "name": "flexen_nie",
   "verdict": "PASS",
   "figures": {
    "setup_slack_ns": 0.050321,
    "hold_slack_ns": 0.006963,
    "port_skew_ns": 0.04053319585913667,
    "clock_skew_ns": 0.06312300000000004,
    "clock_latency_ns": 0.2766478041408633,
    "drc_violations": 0,
    "router_violations": 0,
    "placed_cells": 62029
   },
   "checks": {"clocks": {"items": [
    {"name": "port_skew/func/SS/clk", "status": "pass",
     "text": "0.040533 ns (at most 0.05), u_axi_slave.drv_wr_data[186]$_DFFE_PP_/CLK at 0.3172, mean 0.2766; 0 of 2629 port registers over"}
   ]}}
  }

=====================================  ============================
Figure                                 Value
=====================================  ============================
Setup slack, func, SS / TT / FF        +50.3 / +171.9 / +227.0 ps
Setup slack, shift, SS                 +7.38 ns
Hold slack, SS / TT / FF               +30.4 / +20.9 / +7.0 ps
Clock latency, mean over registers     276.6 ps (SS)
Port register spread, sign-off         40.5 ps of 50
Clock skew, sign-off                   63.1 ps
Clock skew, make checks, late-derated  65.3 ps of 80
Insertion delay, late-derated          337.9 ps of 350
Clock slew at a register, TT           34.9 ps
Static drop (estimate)                 1.20% (8.4 mV) VDD, 1.00% VSS
Power on the workload (estimate)       115.0 mW, 89.7 mW in macros
Router and deck DRC                    0 and 0
Cells after synthesis / placed         42,859 / 62,029
Cell area                              8,788.7 um2
Hold buffers, share of cell area       7.69%
Utilisation                            55.5%
Coverage, lines and branches           99.6% and 99.1%
Mutants caught, all and control        26 of 30 and 18 of 20
=====================================  ============================

A fresh clone of commit 452130f, which holds the same RTL and flow, ran
``make gds`` with 8 threads in an empty build folder in about 10 minutes. Its
synthesized netlist, final netlist and final DEF are byte for byte those of
run ``final2`` (DEF SHA-256 f039f170...22f4f), so the signed-off layout
rebuilds from the committed files.

The drc check alone ran twice more on the same GDS, with ``--seed 2`` and
``--seed 3``, and passed both times on 116 windows each, with 0 violations.
How far the three draws overlap was not worked out.

What was not checked: the deck ran on 116 of the die's 578 windows in each
run, so most of the die was drawn in none or only some of them; the macros have no layout in the kit, so LVS traces metal to their pins
only; the macros' timing and power come from a typical-only view, so
SRAM-based figures are estimates.
