FLEXEN-NIE integration notes
============================

FLEXEN-NIE is delivered as a hard block with one level, ``flexen_nie``. This
note gives what the chip around it must provide and what it can rely on. The
ports and registers are specified in the interface note (FLEXEN-NIE
interface), and the budgets behind them in the plan (FLEXEN-NIE plan).

Neighbours
----------

- The host PCIe controller drives ``pt_in_data`` at the west edge and the
  drive-side switch takes ``pt_out_data`` at the east edge. The credit return
  runs the other way. Each direction has exactly two ``clk`` cycles of
  latency through registers with no reset, so the neighbours' credit counts
  hold through either reset of the engine.
- The RAID core's command, scatter and completion channels enter at the west
  edge. Its channel logic must share ``rst_n`` with the engine and drop every
  command and scatter entry not yet transferred when ``rst_n`` is asserted,
  so that both channels restart at a new command.
- Both AXI4 ports leave at the south edge. Their interconnect must share
  ``rst_n`` with the engine, as AMBA asks of an interface, because a core
  reset ends every burst in flight.
- APB, clocks, resets and the test pins enter at the north edge.

Clocks and resets
-----------------

- ``clk`` is 1.0 GHz. ``pclk`` is 100 MHz and asynchronous to ``clk``. The
  APB bridge assumes that ``clk`` is at least three times faster than
  ``pclk``.
- ``rst_n`` and ``presetn`` may be asserted at any time and are synchronized
  inside. ``rst_n`` must last at least two ``clk`` cycles. After it ends the
  engine clears its completion queues and command ID table, and its ports
  become ready within 264 cycles.
- At power-up both resets must be asserted together, because the APB
  bridge's request flop is cleared only by the core's reset state.
- In scan test, ``test_mode`` and ``scan_en`` are 1, both clocks run at
  10 ns and both resets are held inactive. ``test_mode`` must be 0 in
  function, since it bypasses the reset synchronizers.

Timing at the boundary
----------------------

Input and output budgets count from the mean clock arrival at the port registers. The pass-through stages are
clocked between 250 and 330 ps after the clock pin (late-derated at SS), which is the window the neighbours
budget against.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``pt_*``
     - 500 ps
     - 500 ps
   * - ``rc_*``
     - 400 ps
     - 400 ps
   * - ``s_axi_*``, ``m_axi_*``
     - 450 ps
     - 450 ps
   * - ``apb_*``
     - 4 ns (``pclk``)
     - 4 ns (``pclk``)

Inputs are taken as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded
with 4 fF. Minimum delays are zero.

Measured figures
^^^^^^^^^^^^^^^^

``make boundary-doc`` measures what a neighbour sees at each bus by flat timing of the routed block, and writes it
to FLEXEN-NIE boundary timing. Every figure counts from the rising edge at the block's clock pin, ``clk`` or, for
APB, ``pclk``. It is the worst over the bus's bits and both transitions, at SS and at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - Setup
     - How long before the clock edge at the clock pin an input must be stable at its pin. It is the data's late
       delay from the pin to the register plus the register's setup time, less the clock's early delay from the
       clock pin to the register. A negative setup lets the data arrive after the edge.
   * - Hold
     - How long after the clock edge an input must stay stable at its pin. It is the clock's late delay plus the
       hold time, less the data's early delay.
   * - Latest and earliest clock to output
     - The time from the clock edge at the clock pin to the output's crossing at its pin.
   * - Registers
     - The clock's arrival, early to late, at the registers that capture or drive the bus.

The figures are taken under the functional constraints, with the sign-off's parasitics and its derates (5% early
and late on cells and nets, 10% on the SRAMs), and without the clock uncertainty, which the top adds once for its
own clock. Each input and each clock pin is driven by a ramp with the slew that ``BUFx4_ASAP7_75t_R`` gives it in
the constraints, so a figure holds at the pin and leaves out the driver's own delay. Outputs carry 4 fF.

Setup and hold follow the block's insertion delay, which the register windows show. The budgets above assume
that the neighbour's registers see the clock at the block's mean arrival, so the top's tree must reach the block's
clock pin earlier than those registers by about that arrival. On run ``final2`` the four pass-through stages lie
inside the 250 to 330 ps window at SS.

The resets, the test pins and the scan ports are not in the table. ``rst_n`` and ``presetn`` are asynchronous and
bounded to 1 ns inside, and the scan ports are used only in shift mode at 10 ns, which this measurement does not
cover.

Pass-through latency
^^^^^^^^^^^^^^^^^^^^

Each direction has two register stages with no reset and no enable. The neighbours count the latency from the
edge that samples the input:

.. list-table::
   :header-rows: 1

   * - Direction
     - Edge n
     - Edge n+1
     - Edge n+2
   * - Forward, host to switch
     - ``u_passthru.fwd_stage_a`` (west strip) takes ``pt_in_data``
     - ``u_passthru.fwd_stage_b`` (east strip) takes stage A and drives ``pt_out_data``
     - The switch takes ``pt_out_data``
   * - Credit return, switch to host
     - ``u_passthru.credit_stage_a`` (east strip) takes ``pt_cr_in``
     - ``u_passthru.credit_stage_b`` (west strip) takes stage A and drives ``pt_cr_out``
     - The host takes ``pt_cr_out``

Liberty views and flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The Liberty views are meant to give the same figures as flat timing when the top times the block as one cell.
Their setup and hold tables already hold the block's derates, but their clock-to-output tables hold none. A top
that applies the usual 5% derate to cell and net delays, as the check below does, derates those arcs and leaves
the checks alone, and then times the block as flat timing does. A top must not derate the view's checks as well.

``make check-views`` times each view in a one-cell top under the functional
constraints and the same slews, and compares every bit of every bus in
FLEXEN-NIE boundary timing with flat timing, within 2 ps or 1%, whichever is
larger. On the views of release 1.0 it passes for all 360 figures (60 buses,
two figures each, three views). The largest difference is +0.99 ps, on the
setup of ``s_axi_arburst[1]`` in the slow view.

The first views written by ``make views`` failed 285 of the 360 figures, by
up to 40 ps on the latest clock to output of ``pt_out_data[211]`` at SS. Two
causes were found in trial sessions on the same database:

- The views were written on the router's own extraction, which gives most
  nets, clock nets among them, 4 to 24% more capacitance than the sign-off's
  extraction. That moved the bus figures by 5 ps at the median at SS and by
  24 ps at most.
- The router times two inputs of a gate that carry one signal as switching
  together, and the sign-off's timer takes them one at a time. Through cells
  such as ``AO332x1`` with two inputs on one net, the views then gave earlier
  early times and later late times than flat timing, on paths of the slave
  and the doorbell unit, by up to 18 ps.

The views are now written on the hand-off SPEF, which OpenROAD extracts as
the sign-off does, with such inputs timed one by one. If the router is right
about inputs that switch together, the sign-off's timer is optimistic on
early paths through such gates by up to 18 ps, inside the block as well as at
the boundary. No check here settles which timer is right.

Pins
----

The routed pins stand as the floorplan places them. West and east pins are on M4 and M6, north and south pins on
M5 and M7, and the supply straps on M9.

.. list-table::
   :header-rows: 1

   * - Edge
     - Buses, in the order of the LEF
   * - West
     - ``rc_sg_data``, ``rc_cmd_data``, ``rc_cpl_data``, ``rc_cpl_valid``, ``rc_cpl_ready``, ``rc_cmd_valid``,
       ``rc_sg_ready``, ``rc_sg_valid``, ``rc_cmd_ready`` at the band's height, then ``pt_cr_out`` and
       ``pt_in_data`` in the upper 42 um
   * - North
     - ``apb_penable``, ``apb_paddr``, ``presetn``, ``pclk``, ``apb_pwrite``, ``apb_pwdata``, ``apb_pslverr``,
       ``apb_psel``, ``apb_pready``, ``apb_prdata`` in the west strip, ``scan_en``, ``clk`` and ``rst_n`` at the
       centre channel, ``scan_out``, ``test_mode`` and ``scan_in`` in the east strip
   * - East
     - ``pt_out_data``, ``pt_cr_in`` in the upper 42 um
   * - South
     - ``m_axi_*`` east of the centre, then the ``s_axi_*`` buses towards the west

The LEF lists the pins edge by edge, clockwise from the west. It walks the west edge from south to north, the
north edge from west to east, the east edge from north to south and the south edge from east to west. On each edge the buses
follow in the order their first pin is met on that walk, and a bus's bits in the order they stand. The supply
pins come last. Note that the pin placer does not keep a bus's bits in index order, and that buses on one edge
interleave. The top must take each bit's place from the LEF. ``pt_out_data[i]`` stands within 0.2 um of the
height of ``pt_in_data[i]``, and ``pt_cr_in[i]`` of ``pt_cr_out[i]``, so the pass-through runs straight across
the block.

``make check-pins`` holds the committed LEF to this order and to the routed DEF, pin by pin in side, layer and
place. On run ``final2`` it passes for all 1,851 pins.

Spare cells
-----------

Release 1.2 carries spare cells for metal-only changes. They stand in 36
clusters on an even grid of 12 columns by 3 rows over the logic band below
the macro row, and every point of the band lies within 18.5 um of a spare
cell (``make r12-spares-list``, on run ``release12``'s layout). Each cluster holds 17 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx2``, ``BUFx2``
     - 2 each
     - inversion, a repeater or a hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any small function
   * - ``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI21x1``
     - 1 each
     - gating and merging terms
   * - ``AO22x1``
     - 2
     - a two-input mux, with a spare inverter on its select
   * - ``SDFHx1``
     - 2
     - a new register
   * - ``TIELOx1``
     - 1
     - holds every input of the cluster low

The 612 cells and their places are listed in ``doc/spares.tsv``, which
``make r12-spares-list`` generates from the final DEF. The gates' inputs are
tied low, their outputs are open, and the flow keeps them from every repair.
The spare flops are on the clock net when the tree is built, so each takes
its clock from the nearest leaf, and they sit on the scan chains with D tied
low and their scan enable on ``scan_en``. Insertion delay, skew, power and
the chain checks count them.

A metal-only change uses them as follows.

- Pick the cells of the nearest cluster. The cluster's name, such as
  ``spare_c05_r1``, gives its column and row.
- In the routed database, disconnect the spare's inputs from the cluster's
  tie net and connect them to the nets of the fix, and connect its output.
  A spare flop keeps its clock and its place on the chain. Its D is taken
  from the tie net, and a load of its ``QN`` is added beside the next
  flop's scan input.
- Route only the changed nets in the router's incremental session, as the
  ECO stage of release 1.1 does, and add no cell.
- Sign off with a ``[frozen]`` table that keeps placement and the clock tree,
  so that the change is seen to touch metal and vias only.

Release 1.4 is laid out anew by release 1.2's flow and carries the same 612
cells in the same 36 clusters, all unused. Legalization places some of them
a row or a few sites from release 1.2's places, and every point of the band
still lies within 18.5 um of one (``make r14-spares-list``, on run
``release14c``'s layout, writes their list into the build folder).

Release 1.3 (ECO 2) is the first such change. It uses 14 of the 612 cells,
all gates, in six clusters, and leaves every flop and every other cluster
whole. ``doc/spares.tsv`` gives each cell's use in release 1.3, and
``make eco2-spares-list`` writes it from release 1.2's final DEF and the
change's cut (runs/eco2.rst). What the change took and what it left in the
clusters it used:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used by ECO 2
     - Gates left
   * - ``c02_r1``
     - OR2
     - every other gate
   * - ``c03_r1``
     - AND2, OR2, one AO22
     - one AO22, AOI22, OAI21, NAND2 and NOR2 (two each), INV and BUF (two
       each)
   * - ``c05_r1``
     - one AO22, one INV
     - AND2, OR2, one AO22, AOI22, OAI21, one INV, NAND2, NOR2 and BUF (two
       each)
   * - ``c06_r1``
     - both AO22, OR2, one INV
     - AND2, AOI22, OAI21, one INV, NAND2, NOR2 and BUF (two each)
   * - ``c07_r0``
     - OR2
     - every other gate
   * - ``c07_r1``
     - AND2, OR2, one AO22
     - one AO22, AOI22, OAI21, NAND2 and NOR2 (two each), INV and BUF (two
       each)

An AO22 whose second pair stays on the tie net stands for an AND2, and an
AOI22 for a NAND2, which is how the change found three AND gates in
``c06_r1`` and ``c07_r1``. A later change near the register block should
look first to the other gates of those clusters and to ``c06_r2`` and
``c07_r2``, which the change left whole. The tie nets of the six clusters
were rerouted with the change, and hold the unused inputs as before.

Power
-----

M8 and M9 carry the block's supply mesh, and the chip's grid joins it on M9.
Signals stay on M1 to M7. The block's own static drop is held within 3% of
the supply on each rail, with the SRAMs taken at 3 mW for a 256x128 macro and
1 mW for a 256x34 macro. The chip's grid drop adds to it, so the chip's
budget for the rails that feed the block must leave room for the block's
share.

Firmware
--------

1. Wait for STATUS.READY after a core reset. A read that starts in the
   refusal window after ``rst_n`` rises, or after ``presetn`` rises when it
   was low as ``rst_n`` rose (interface note, "Core reset"), can end with
   PSLVERR, and is then read again.
2. Write WINDOW_LO and WINDOW_HI with the window base, 128 KiB aligned.
3. For each drive, write DB_LO and DB_HI with the address of its SQ tail
   doorbell for the engine's queue pair, CTRL.DSTRD with its doorbell stride,
   and NSID0 to NSID3 with CTRL.ACTIVE and CTRL.SECTOR_4K.
4. Create the drive's I/O CQ at window base + 0x2000 x d + 0x1000 and its
   I/O SQ at window base + 0x2000 x d, 32 entries each, then set CTRL.ENABLE.
5. To take a drive out of service, stop the drive first (delete its queues or
   reset it), then clear CTRL.ENABLE and wait for STATE.FLUSHING to read 0.
   The engine completes the drive's outstanding commands with status 0x0008.
   Drives can be taken out one at a time or several at once, and each flush
   ends whatever the other drives still hold.

Hand-off views
--------------

Release 1.0 hands over the views below, all built from the routed database
of run ``release``, which equals that of run ``final2`` byte for byte (same
final DEF and netlist). ``make views`` builds every one of them into the build
folder, and ``make views-commit`` copies the committed ones into ``views/``.
Every sign-off builds them again and compares them with the committed copies
(Liberty figures within 1% or 0.5 ps).

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Corner or mode
     - Committed
   * - GDS (``final.gds``)
     - ``make gds``
     - all
     - no
   * - Final netlist (``views/flexen_nie.v`` in the build folder)
     - ``make views``
     - all
     - no
   * - SPEF (``views/flexen_nie.spef`` in the build folder)
     - ``make views``
     - one RC set for every corner, as the kit has
     - no
   * - LEF, ``views/flexen_nie.lef``
     - ``make views``
     - all
     - yes
   * - Liberty, ``views/flexen_nie_slow.lib``
     - ``make views``
     - SS, 0.63 V, 100 C, ``func``
     - yes
   * - Liberty, ``views/flexen_nie_typical.lib``
     - ``make views``
     - TT, ``func``
     - yes
   * - Liberty, ``views/flexen_nie_fast.lib``
     - ``make views``
     - FF, ``func``
     - yes
   * - SDC, ``views/flexen_nie_func.sdc``
     - ``make views``
     - ``func``, SS, TT and FF
     - yes
   * - SDC, ``views/flexen_nie_shift.sdc``
     - ``make views``
     - ``shift``, SS, TT and FF
     - yes
   * - Boundary timing, FLEXEN-NIE boundary timing
     - ``make boundary-doc``
     - ``func``, SS and FF
     - yes

Release 1.1 hands over the same set, built from the routed database of ECO 1
(``make eco1-views``) and committed under the name ``flexen_nie_eco1``
(``views/flexen_nie_eco1.lef``, ``views/flexen_nie_eco1_slow.lib`` and so
on, by ``make eco1-views-commit``). Its GDS, netlist and SPEF stay in
``build/flexen_nie_eco1``. The ECO kept every pin and port, so its LEF equals
release 1.0's byte for byte. Its Liberty views and SDCs differ from release
1.0's only in their figures, because the re-routed nets change the coupling
of their neighbours. The mean clock arrivals in the SDCs moved by under
0.03 ps. Another register now lies nearest the mean at each corner, and its
early and late arrivals differ from the old one's by under 1 ps. The ECO's sign-off
compares these views with its own rebuilt ones, and ``make check-views`` on
the ECO's folder holds them to its flat timing.

Release 1.2 hands over the same set again under the name ``flexen_nie_r12``
(``make r12-views``, ``make r12-views-commit``), built from its own routed
database in ``build/flexen_nie_r12``. Its pins are those of releases 1.0 and
1.1, placed from release 1.0's floorplan, and its LEF equals release 1.1's
byte for byte. Its Liberty views and SDCs are its own, because the layout
under the pins is new.

Release 1.4 (runs/release14c.rst) has the same set
under the name ``flexen_nie_r14``
(``make r14-views``, ``make r14-views-commit``), built from its own routed
database in ``build/flexen_nie_r14``. Its LEF equals release 1.3's byte for
byte (``make r14-lef-check``), so it takes release 1.3's place in the chip,
and its Liberty views and SDCs are its own.

The SPEF is extracted by OpenROAD with the kit's pattern rules, as the
sign-off extracts, and every Liberty view and the SDC's figures are timed on
it. Each Liberty view is written in a session of its own, from the functional
constraints without their driving cells. The SRAMs have only a typical view,
so arcs through them are estimates.

Hand-off constraints
^^^^^^^^^^^^^^^^^^^^

Each hand-off SDC sources nothing. It holds the clocks, uncertainty, derates,
case analysis, drive and load of its mode, every exception with its reason,
and the port budgets as figures against the clock. The clocks are propagated.
Set ``flexen_nie_corner`` to ``SS``, ``TT`` or ``FF`` before the file is
read. ``SS`` is the default, and any other value stops with an error.

The budgets count from the mean clock arrival at the registers. Setup is
timed from the late arrival at the register nearest that mean and hold from
its early arrival, on inputs and outputs alike, because the timer takes a
reference register's arrival in that way. An input delay is therefore the
budget plus the arrival, and an output delay is the budget less it. The
arrivals below were measured on the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Mean (ps)
     - Early (ps)
     - Late (ps)
   * - SS
     - ``clk``
     - 276.634
     - 255.538
     - 297.737
   * - SS
     - ``pclk``
     - 171.499
     - 159.036
     - 183.977
   * - TT
     - ``clk``
     - 207.952
     - 191.839
     - 224.074
   * - TT
     - ``pclk``
     - 128.888
     - 119.815
     - 137.988
   * - FF
     - ``clk``
     - 169.312
     - 157.062
     - 181.564
   * - FF
     - ``pclk``
     - 105.155
     - 98.042
     - 112.281

To time shift mode in OpenSTA, remove the ``when`` condition of the clock
gate's CLK to GCLK arc from a run-time copy of the kit's sequential Liberty.
With the test enable held at 1 the timer otherwise passes no rising edge
through the gate, and the gated registers go untimed.

Port slacks against sign-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make check-handoff-sdc`` times each hand-off SDC in sta from the hand-off
netlist, the hand-off SPEF and the kit's Liberty, in both modes at SS and FF,
and compares the worst slack of each port group, setup and hold, with the
sign-off's. A second run uses the sign-off's SPEF with the arrivals that it
gives at the sign-off's own reference registers, so that the SDC is the only
difference. On the views of release 1.0, with the facts of run ``final2``:

.. code-block:: text

   func   SS     hand-off  largest difference   -0.054 ps (APB out setup), limit 0.25 ps
   func   SS     sign-off  largest difference    0.001 ps (pass-through in hold), limit 0.01 ps
   func   FF     hand-off  largest difference   -0.073 ps (scan in setup), limit 0.25 ps
   func   FF     sign-off  largest difference    0.001 ps (AXI slave in setup), limit 0.01 ps
   shift  SS     hand-off  largest difference    0.054 ps (scan in setup), limit 0.25 ps
   shift  SS     sign-off  largest difference    0.001 ps (pass-through in hold), limit 0.01 ps
   shift  FF     hand-off  largest difference    0.073 ps (scan out setup), limit 0.25 ps
   shift  FF     sign-off  largest difference    0.001 ps (scan in setup), limit 0.01 ps
   check-handoff-sdc: PASS

The SDC's reference register and the sign-off's are each the register
nearest the mean clock arrival, but they are chosen on arrivals that differ
by hundredths of a ps, and registers that close to the mean differ by up to
1.5 ps in their early and late arrivals. On the layout of release 1.1 the two
differ at SS, and the hand-off slacks of every group moved by 0.82 ps against
the sign-off's. The first run therefore measures both registers on the
hand-off SPEF and moves each port's slack by their difference, with the
clock that the port's budget counts from, before the limit is applied. The
resets count from the clock's edge and are not moved.

The check fails on an SDC whose pass-through input budget is 10 ps short
(``make check-handoff-sdc-test``). The typical corner is not compared.
