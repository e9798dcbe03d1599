Clock windows
=============

Starting point
--------------

The tree put every register between 222 and 250 ps nominal, and the macros'
clock pins hung on nets up to 107 um from their pins. Late-derated, the
pass-through stages read 222 to 296 ps against their window of 250 to
330 ps, the macro clock pins 212 to 287 ps, and no group sat in the window
that the plan gives it.

The flow's group of registers that feed the macros is every register in the
fan-in of a macro's address, write, enable or data pin: 1,051 registers, most
of them the PRP builder's rows (416), the slave's write data (256) and the
intake's SQE fields. Port registers are the registers that capture from or
launch to a port of the core clock, 1,999 of them.

What moved the arrivals
-----------------------

- Leaf buffers of the pass-through strips were left up to 40 um outside the
  strips, with 124 to 158 ps of slew at the flops. They are now moved into
  their strip's group, and the largest slew at a register fell under 60 ps.
- A macro pair's clock pins lie 84 um above the band. A single buffer driving
  that wire gave 299 ps of slew and 125 ps of delay. Each pair now has a
  buffer beside its pins and a tap buffer beside the tree net it takes from.
- The estimate on placement reads the clock wires slower than extraction
  does, and not alike for every group: by about 17 ps at the macros, 15 ps at
  the pass-through strips, 10 ps at the registers feeding the macros and 8 ps
  at the port registers. The tree stage aims at the windows raised by these
  amounts, and the ECO stage measures each pin's offset on the routed design
  and sizes the clock buffers again, then routes only their nets.
- A buffer at the root raised the whole tree, but the two pass-through strips
  differ by up to 40 ps, and no root delay fitted both the strips and the port
  registers. It was dropped for sizing each group's leaf buffers into its
  window.

Result
------

Nominal arrivals on the routed design, after the ECO stage, from the flow's
own report (run of the committed flow on the final database):

==========================  =============  ================  ================
Sinks                       Plan (ps)      Routed (ps)       Met
==========================  =============  ================  ================
Macro clock pins            275 to 290     276.8 to 298.0    no, one pair late
Registers feeding macros    310 to 333     310.5 to 328.0    yes
Pass-through stages         280 to 314     281.5 to 303.1    yes
Port registers              mean +-30      284.0 to 328.0,   no, 1.6 ps over
                                           mean 296.4
All other registers         at most 333    246.0 to 303.8    yes
==========================  =============  ================  ================

These figures rest on the macros' typical-only Liberty and are estimates.
The late pair's tap and top buffers are at the strongest sizes the ECO stage
allows, so that pair needs an earlier tap net on the tree.
