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

Nominal arrivals on the routed design after the ECO stage, from the flow's own
report on run route3 (runs table) with the registers feeding the macros held
to 311 to 318 ps:

==========================  =============  ================  =====================
Sinks                       Plan (ps)      Routed (ps)       Met
==========================  =============  ================  =====================
Macro clock pins            275 to 290     280.1 to 288.2    yes
Registers feeding macros    310 to 333     310.1 to 327.7    yes
Pass-through stages         280 to 314     281.2 to 301.2    yes
Port registers              mean +-30      283.0 to 327.7,   no, 3 ps over the
                                           mean 294.7        flow's own measure
All other registers         at most 333    257.1 to 301.6    yes
==========================  =============  ================  =====================

The port registers over the mean by more than 30 ps are the slave's write data
registers behind one feeding buffer: a BUFx12f whose input arrives at 292.9 ps
and that drives 34 flops, which then sit at 327.4 to 327.7 ps. The ECO stage
cannot size that buffer any faster. Splitting such buffers in two on the routes
was tried and made it worse (the latest feeding register went to 336.3 ps), so
it is not in the flow. Sign-off's own port register check counts
a larger set of about 2,630 registers against 50 ps. It passed on run route2
at 49.99 ps, and on the committed flow at 41.1 ps, with the latest at 323.9 ps
and a mean of 282.8 ps. By sign-off's own count the plan's 30 ps is therefore
not met, though its 50 ps limit is.

Derated late at 5%, the latest sink is 344 ps, under the 350 ps limit, and the
pass-through stages read 267 to 316 ps, inside their window of 250 to 330 ps.
The largest clock slew at a register is 68.7 ps at the slow corner on the
estimate, and sign-off read 34.5 ps at the typical corner on run route2.

These figures rest on the macros' typical-only Liberty and are estimates.
