Release 1.2 layout
==================

Release 1.2 is release 1.1's function laid out anew on the same outline and
pins. It starts from ECO 1's synthesis of the patched RTL, the netlist that
release 1.1's sign-off already takes as its reference, and runs the stages
of ``flow/r12`` where release 1.0's would leave the causes below in place.
``make r12-final`` builds it in ``build/flexen_nie_r12``, and ``make`` still
rebuilds releases 1.0 and 1.1 byte for byte, because none of their stages'
inputs changed.

Seven runs were made to fill, the first six from synthesis and the last
from the sixth one's detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the one before
     - Hold buffers
     - Cells
     - Judged by
   * - ``r12-1``
     - The flow of this record, with the pins placed afresh
     - 2,744
     - 54,429
     - ``check-hold-placement`` failed: 4 chains on port nets and 5 behind
       shared selects, all added by the tree stage's setup repair
   * - ``r12-2``
     - Port nets and select outputs kept from the setup repair too
     - 2,525
     - 54,135
     - Sign-off passed but for ``frozen`` (1,583 pins had moved) and
       ``record``
   * - ``r12-3``
     - Pins copied from release 1.0's floorplan
     - 3,890
     - 56,424
     - Cell counts only
   * - ``r12-4``
     - Delay buffers in front of stage A taken out again, stage A sized to
       258 to 275 ps on the routes
     - 3,445
     - 55,892
     - Sign-off passed but for ``record``. ``make checks`` failed: the
       pass-through stages arrived at 237.6 ps early-derated, under 250 ps
   * - ``r12-5``
     - The other port registers 12 ps lower
     - 3,596
     - 55,919
     - Cell counts only, not taken
   * - ``r12-6``
     - Stage A sized to 278 to 290 ps and stage B once more after it, and
       each chain ended on the flop nearest the mean among the 24 at its end
     - 3,848
     - 56,258
     - Run ``release12a`` rebuilt it from a clean checkout of b973bec. The
       whole sign-off passed, goals included, and ``check-r12-windows``
       failed: on the sign-off's extraction stage A reached 294.7 ps and
       stage B 309.2 ps, 21.6 and 36.1 ps after the mean of 273.1 ps,
       against 20 and 35
   * - ``r12-7``
     - Stage A's leaf window lowered by 2 ps at its start and 4 ps at its
       end, stage B's by 5 and 6 ps (commit 7b53bff)
     - 3,618
     - 56,153
     - The release's layout (run ``release12``)

The pins moved most: the same flow gave 2,525 hold buffers with the placer's
own pins and 3,890 with release 1.0's, because its tree came out 13 ps
faster and the windows then slowed 6,464 registers with delay buffers. The
layout of run ``r12-6`` came out byte for byte the same at 6, 7 and 8
threads, as ``r12-4`` did, and run ``release12a`` rebuilt it from a clean
checkout. Run ``r12-7`` started from ``r12-6``'s detailed placement, since
only the tree stage changed, and run ``release12`` rebuilt it byte for byte
from a clean checkout
(runs/release12.rst).

The tree stage sizes the pass-through leaves on its placement estimate and
allows 15 ps for the routes to read lower. In ``r12-6`` stage A lay at
295.4 to 310.1 ps on that estimate and at 282.6 to 294.7 ps on the
sign-off's SPEF, 13 to 15 ps lower as allowed. Stage B's leaves, sized last
into 297 to 315 ps, came to 307 to 309.2 ps on the sign-off's SPEF for 80%
of their pins, only about 6 ps below the window's end, and why they read
differently is not established. The window check had not been run on
``r12-6`` before the release run, since it needs the sign-off's extraction.
``r12-7`` lowers both leaf windows by the amounts read, and keeps stage A's
start within 2 ps of where it was, so that its early-derated arrival stays
above 250 ps. Before the release run, its window check ran on the sign-off's
extraction alone (``signoff run --only parasitics``): stage A 281.1 to
289.6 ps, stage B 281.0 to 290.7 ps and port registers within 30.7 ps of the
mean of 271.9 ps, all inside the windows, and ``check-layout-targets`` read
the pass-through stages at 252.9 ps early to 306.4 ps late.

Changes by cause
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - Change
     - Cause and fix
     - Release 1.1
     - Release 1.2
   * - Placer's buffers
     - The placer's timing-driven passes buffered a placement that was
       still spreading (overflow 0.15 to 0.2), and kept 6,429 of those
       buffers. ``-keep_resize_below_overflow 0`` takes them back, and the
       repairs after legalization buffer what the placed design needs.
     - 6,611 setup repair cells
     - 3,414
   * - Scan chains along the leaves (a)
     - Chains were stitched by place, and a neighbour's capture clock came
       5 to 56 ps after the launch. ``flow/r12/scan_restitch.tcl``
       stitches them again once the tree is built, the leaves of one parent
       together and the flops of a leaf in a row, with the same ports, 24
       chains and at most 474 flops.
     - 4,672 hold buffers on scan paths
     - 9,824 of 10,976 shift paths inside one leaf, 279 hold buffers on
       scan paths
   * - Hold references (b)
     - The flow's two-corner session took one reference register for both
       corners. ``flow/r12/references.tcl`` sets every budget's setup
       (``-max``) from the register nearest the mean at SS and its hold
       (``-min``) from the one nearest the mean at FF, each stage choosing
       them again once its parasitics are in. The routed repair then keeps
       4 ps in hand instead of 10.
     - up to 13.7 ps short at FF
     - 0.5 to 6.2 ps over the sign-off at FF on the pass-through inputs
       (table below)
   * - Clock windows (c, e)
     - Restated together in doc/plan.rst. Stage A is sized as low as the
       early end of its window allows, and delay buffers that the band's
       leaves put in front of it are taken out again. The slave's write data
       registers and the CQ pair come about 15 ps earlier, and each scan
       chain begins and ends on the flop nearest the mean among the 24 at
       either end.
     - stage A 283.1 to 301.8 ps, port spread 40.5 ps
     - see "Windows"
   * - Hold buffer places (d)
     - Input port nets and the outputs of gates behind a select shared by
       eight or more gates are kept from the repairs, which then put the
       delay on the input's own branch. ``check-hold-placement``.
     - 176 chains on port nets, 655 behind shared selects
     - none
   * - Spares (h)
     - 36 clusters of 17 cells, on the clock and the chains (doc/integration.rst,
       "Spare cells", and ``doc/spares.tsv``).
     - none
     - 612 cells, 75.1 um2
   * - Pins
     - The pin placer gave the new netlist other places. ``flow/r12/pins.tcl``
       copies every signal pin from release 1.0's floorplan.
     - 
     - LEF equal to release 1.1's
   * - Configurations (i)
     - Modes, port budgets, macros, scan, crossings and allowances move to
       ``signoff/flexen_nie.common.toml``, which all three configurations
       include.
     - repeated twice
     - one file

Hold buffers by stage of runs ``r12-6`` and ``r12-7``, against release
1.0's (which release 1.1 keeps), counted from the repairs' own reports in
each stage's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - ``r12-6``
     - ``r12-7`` (release 1.2)
   * - Tree stage, setup and hold repair
     - 3,520
     - 2,385
     - 2,524
   * - Shift hold
     - 283
     - 129
     - 96
   * - Global route
     - 2,027
     - 1,143
     - 694
   * - Routed repair
     - 2,278
     - 191
     - 304
   * - Total
     - 8,108
     - 3,848
     - 3,618

The routed repair of release 1.0 reached its 10 ps margin in its own
session (``worst slack min 11.71`` at the end of its log, kept in
``tools/logs/r12_routed_repair.txt`` beside that of run ``r12-4``). It fell short
only in later sessions, which chose another reference register. The flow
read the constraints once at the start of the stage, before the clock
buffers were sized again on the routes, so the reference stayed the register
nearest the mean of the tree as it was. A fresh session on the final
database picks ``u_regs.gen_drive[6].db_bits[38]``, 13.7 ps earlier at FF.
Release 1.2 reads the constraints again after every extraction, with the
sign-off's choice of register at each corner.

Setup repair
------------

Release 1.0 carried 6,611 setup repair cells with +50 ps left. 6,429 of them
were the placer's, made at overflow 0.15 to 0.2, when wires were estimated
on a placement that was still spreading. The detailed placement's own repair
then added none and reached +18 ps on ideal clocks. Release 1.2 starts the
legalized design at -343.9 ps on 470 endpoints, and the repair after
legalization adds 3,372 buffers for slew and load and 2,467 for setup,
removes 742 and ends at +47.9 ps, with the repair's own allowance of 1 to
1.5% of the period for the wires to come. No other setup margin is set. The
flow reads register setup paths at SS 8 ps below the sign-off's on average
and output ports 19 to 37 ps below (table below), so repairing to 0 in the
flow leaves that much in hand. Release 1.2 ends with 3,414 setup repair
cells.

Targets
-------

Derived class by class from release 1.1 before the sign-off runs:

- Hold buffers: 8,108, of which 4,672 on scan paths, 1,092 on the
  pass-through inputs and 1,179 on the slave's write data. Stitching along
  the leaves leaves a few dozen scan buffers, the sign-off's references take
  about one buffer from each of the 296 stage A inputs, and moving the write
  data registers 15 ps earlier about one from each of 329 endpoints. That
  gives about 2,800, and 4,000 leaves room for the other classes to move.
- Cells: 62,063, less about 4,100 hold buffers and 2,000 of the placer's
  buffers not replaced, gives about 56,000. The ceiling is 58,000, spares
  not counted.
- Area: 8,793.5 um2, less about 370 um2 of hold buffers (8.3 x 10^-2 um2
  each) and 100 um2 of repair, plus 75 um2 of spares, gives about 8,400 um2.
  The goal is 8,550 um2, spares included.
- Power: release 1.1's 114.98 mW. Hold and repair buffers are 7.7 mW of it
  (table below), so release 1.2 must not exceed it. The goal is 115.0 mW.
- Setup: at least 25 ps at SS, half of release 1.1's margin.

Results
-------

``make path-classes`` times each class of path in a session of its own on
the sign-off's extraction, and lays each hold buffer to the class of the
worst path through it. Release 1.1 is run ``release11``'s database, release
1.2 that of run ``r12-7``, whose final DEF and sign-off extraction equal
those of run ``release12`` (the SPEFs differ only in their date line).
Worst slack in ``func`` mode, in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS, 1.1
     - Setup at SS, 1.2
     - Hold at FF, 1.1
     - Hold at FF, 1.2
     - Hold buffers, 1.1
     - Hold buffers, 1.2
   * - Crossings
     - 527.7
     - 532.8
     - -
     - -
     - 29
     - 24
   * - Scan chains and test ports
     - 78.2
     - 84.9
     - 12.5
     - 8.3
     - 4,672
     - 279
   * - Pass-through
     - 73.4
     - 118.9
     - 7.8
     - 10.2
     - 1,092
     - 1,170
   * - Read return
     - 101.8
     - 187.8
     - 42.9
     - 41.7
     - 0
     - 0
   * - Command ID table read
     - 519.0
     - 346.3
     - 44.6
     - 29.7
     - 0
     - 0
   * - SRAM inputs
     - 158.7
     - 139.0
     - 10.3
     - 16.5
     - 17
     - 30
   * - RAID core ports
     - 50.2
     - 67.8
     - 17.4
     - 23.1
     - 826
     - 718
   * - AXI slave ports
     - 54.4
     - 41.0
     - 16.7
     - 17.8
     - 1,179
     - 1,169
   * - AXI master ports
     - 112.5
     - 83.4
     - 27.5
     - 23.4
     - 35
     - 15
   * - APB ports
     - 5,378.4
     - 5,390.3
     - 87.7
     - 52.9
     - 0
     - 0
   * - Raw resets
     - 715.4
     - 372.5
     - -
     - -
     - 0
     - 0
   * - Register block
     - 70.9
     - 80.9
     - 27.7
     - 24.8
     - 59
     - 1
   * - Other internal
     - 53.2
     - 39.7
     - 18.8
     - 16.4
     - 143
     - 142
   * - On no worst path
     - 
     - 
     - 
     - 
     - 56
     - 70
   * - Total or worst
     - 50.2
     - 39.7
     - 7.8
     - 8.3
     - 8,108
     - 3,618

The script's own comparison with the sign-off's facts fails at FF: its
sessions read 0.72 ps away from the sign-off at worst (0.39 ps on release
1.1), over its tolerance of 0.5 ps. The table stands as the script printed
it. The cause and the corrected figures are in "Open causes read after the
release".

What the classes show against the targets derived above:

- Scan paths fell from 4,672 hold buffers to 279, as derived: 9,824 of the
  10,976 shift paths now start and end on one leaf.
- The pass-through inputs did not gain. They carry 1,170 hold buffers
  against 1,092, where about 800 were derived. Stage A cannot come lower
  than the pass-through window's early end allows (252.9 ps early-derated
  against 250 ps), which leaves it 9 to 18 ps after the mean on the
  sign-off's reading, as release 1.1's stage A was, so each input still
  needs about four buffers at FF.
- The AXI slave ports did not gain either: 1,169 hold buffers against
  1,179, where about 850 were derived. The write data registers now lie 16
  to 24 ps after the mean on the sign-off's reading, against up to 40.5 ps
  in release 1.1, and why the class kept its buffers was not established.
- The worst setup path moved from a RAID core port in release 1.1 to
  ``u_prp_builder.byte_high[1]`` into ``byte_overflow`` (24 cells,
  901 ps of data), at 39.7 ps. Run ``r12-6`` had 74.6 ps, and only the
  tree stage's pass-through windows changed between the two. Why this path
  lost 35 ps is read in "Open causes read after the release". The goal of
  25 ps holds.
- The register block and the AXI master ports lost most of their hold
  buffers, and the RAID core ports about an eighth.


Windows
-------

``check-r12-windows`` reads every register's clock arrival at SS on the
sign-off's SPEF, midway between early and late, and counts the windows
from the mean over every register. Release 1.1 is run ``release11``'s
database (``make r12-windows-test``, where the check must fail), and
release 1.2 that of run ``release12`` (``make checks``). Figures in ps:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Window
     - Release 1.1
     - Run ``release12a`` (``r12-6``)
     - Run ``release12`` (``r12-7``)
   * - Mean over every register
     -
     - 276.7
     - 273.1
     - 271.9
   * - Pass-through stage A, 296 pins
     - mean -30 to +20
     - 283.1 to 301.8 (fails)
     - 282.6 to 294.7 (fails)
     - 281.1 to 289.6
   * - Pass-through stage B, 296 pins
     - within 35 of the mean
     - 285.6 to 305.9
     - 282.6 to 309.2 (fails)
     - 281.0 to 290.7
   * - Slave write data registers, 256 pins
     - within 35 of the mean
     - 304.3 to 317.2 (fails)
     - 287.0 to 296.0
     - 287.8 to 295.9
   * - SRAM clock pins, 16 (estimates)
     - 255 to 300
     - 282.5 to 293.0
     - 274.5 to 295.4
     - 273.1 to 291.7
   * - Port registers (2,629 in 1.1, 2,627 in 1.2), farthest from the mean
     - 35
     - 40.5 (fails)
     - 36.1 (fails)
     - 30.7

On the router's extraction (``check-layout-targets``), the pass-through
stages of run ``release12`` lie at 252.9 ps early-derated to 306.4 ps
late-derated, inside 250 to 330 ps, and the write data registers at 283.9
to 292.8 ps nominal.

Power by group
--------------

``make r12-power-groups`` sums the sign-off's instance power table of runs
``release11`` and ``release12`` by group, on the sign-off's workload at the
typical corner. ``power_mw`` adds to the table the macros' power stated in
the limits (3.0 mW for each 256x128 macro and 1.0 mW for each 256x34
macro, 44.0 mW in all) beside their Liberty figures, so every figure that
involves the macros is an estimate. Fill and taps draw none.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1 cells
     - 1.1 mW
     - 1.2 cells
     - 1.2 mW
   * - SRAM macros (Liberty, typical only)
     - 16
     - 45.74
     - 16
     - 45.70
   * - Clock tree buffers and gates
     - 1,503
     - 5.75
     - 2,105
     - 6.60
   * - Registers
     - 10,908
     - 10.08
     - 10,908
     - 9.97
   * - Hold buffers
     - 8,108
     - 0.73
     - 3,618
     - 0.74
   * - Repair and port buffers
     - 9,725
     - 7.01
     - 7,690
     - 5.46
   * - Spares
     - 0
     - 0.00
     - 612
     - 0.09
   * - Logic
     - 31,819
     - 1.67
     - 31,832
     - 1.93
   * - Instance table
     - 
     - 70.98
     - 
     - 70.49
   * - Macros' stated power added by the sign-off
     - 
     - 44.00
     - 
     - 44.00
   * - ``power_mw``
     - 
     - 114.98
     - 
     - 114.49

Release 1.2 saves 1.55 mW in repair buffers and 0.11 mW in registers, and
spends 0.85 mW more in the clock tree, whose 602 more buffers carry the
leaf windows, and 0.26 mW more in logic. The hold buffers draw the same
with less than half the count, because 4,393 of the 4,490 that left were
on scan paths, which do not toggle in the functional workload. Power is 0.51 mW
under the goal of 115.0 mW. A power target for a later release would have
to come from the macros and the clock tree, which are 84% of the total
(estimate).

Flow against sign-off
---------------------

``make r12-correlation`` times release 1.2's final database in the router's
own sessions, one mode a session with both corners loaded and the flow's
reference registers, and sets the 200 worst endpoints of each check, mode
and corner beside the sign-off's figures of run ``release12``. A difference
is the router's slack less the sign-off's, so a negative one means the
router reads the path worse. By kind of endpoint, ``func`` mode (``shift``
is alike but for the scan outputs):

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Endpoint kind
     - Endpoints
     - Mean difference (ps)
     - Range (ps)
   * - SS setup
     - register
     - 171
     - -8.2
     - -20.2 to +9.6
   * - SS setup
     - output port
     - 29
     - -31.2
     - -36.9 to -19.4
   * - SS hold
     - register
     - 200
     - +1.6
     - -1.0 to +10.3
   * - FF setup
     - register
     - 97
     - +4.7
     - -0.2 to +13.9
   * - FF setup
     - output port
     - 103
     - -18.1
     - -27.0 to -6.1
   * - FF hold
     - register
     - 197
     - +1.2
     - -0.1 to +6.2
   * - FF hold
     - SRAM pin
     - 3
     - +10.7
     - +10.2 to +11.1

Hold agrees best, where the flow repairs: 162 of the 166 internal hold
endpoints at FF and 160 of 179 at SS lie within 2 ps. The other 34 at FF
are pass-through inputs, whose budgets count from the reference registers;
the router reads them 0.5 to 6.2 ps better than the sign-off (4.2 ps on
average), where release 1.1's flow read them up to 13.7 ps worse. The
router's session chooses its references on its own extraction, and the
rest of the difference was not traced. The three SRAM write-data pins
among the 200 worst hold endpoints at FF read about 11 ps better in the
router, so its repair leaves them that much less margin than it means to.
Setup reads worse in the router at SS by 8 ps on average over registers and
by 19 to 37 ps on output ports, so the flow repairs setup with margin the
sign-off does not need; the output ports account for most of the spread,
and their cause is read in "Open causes read after the release". The
reference column of the script's own table names the register that the
hand-off SDC takes in the router's session, not the one that the flow's
stages took, so it does not show which reference the flow used. The whole
table is written to
``build/records_flexen_nie_r12/correlation/correlation.rst``.

The router times the inputs of one gate that share a net as switching
together, and the sign-off's timer does not; which is right was not settled
(see "What was not checked").

Layout
------

.. image:: ../doc/images/r12.png

Drawn by ``make r12-picture`` from the final DEF of run ``r12-7``, which
run ``release12`` rebuilt byte for byte (SHA-256 f975735d...). The
seven 256x128 macro pairs stand along the north edge with their west and
east halves on either side of a channel, and the CID pair sits in the logic
band. Placed cells are shaded by their share of each 3.24 um square, pins
are marked along the die edge in one colour per interface, and M6 and M7
signal routing is drawn faintly.

Open causes read after the release
----------------------------------

The causes below were read from the databases, logs and sign-off folders of
runs ``release12a`` (layout ``r12-6``) and ``release12`` (layout ``r12-7``),
in OpenROAD and OpenSTA sessions on the final databases with the sign-off's
own SPEF, and in a router session set up as ``make r12-correlation`` sets up
its own. No layout was built again, and the flow and sign-off configuration
of release 1.2 are unchanged. Where a fix belongs in the flow, it is written
down for the next layout.

Setup on ``byte_overflow``
~~~~~~~~~~~~~~~~~~~~~~~~~~

The path from ``u_prp_builder.byte_high[1]`` to ``byte_overflow`` is the
same 24-cell carry chain in both layouts, and a session on each run's
sign-off extraction gives back the sign-off's worst setup slack of each
(+74.6 and +39.7 ps). In ``r12-6`` this path was not the worst one. Func
mode at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Term
     - ``r12-6``
     - ``r12-7``
     - Change
   * - Launch clock at ``byte_high[1]/CLK``, late
     - 277.7
     - 284.5
     - +6.8
   * - Data path, CLK to D
     - 841.1
     - 901.0
     - +59.9
   * - Capture clock at ``byte_overflow/CLK``, early
     - 244.9
     - 243.0
     - -1.9
   * - Clock reconvergence pessimism removed
     - 29.5
     - 29.4
     - 0.0
   * - Library setup time
     - 28.7 (D rising)
     - 17.3 (D falling)
     - -11.4
   * - Slack
     - +96.8
     - +39.7
     - -57.2

Most of the loss is in cell thresholds. In ``r12-7`` the setup repair of the
global route stage swapped six cells at the head of the chain to slower
thresholds, ``_060736_`` OR2x2 SL to L, ``_060737_`` INVx1 SL to R,
``_060738_`` AO21x1 L to R, ``_062188_`` OR2x2 L to R, ``_062191_`` INVx1 SL
to L and ``_062214_`` INVx1 SL to L, which adds 45.1 ps. Near the end it
made ``_062222_`` faster and ``_062223_`` smaller, which with the changed
edge at D gives back 6.0 ps. That repair sizes every cell together for slack
and area, on paths that met as well. It resized 1,261 cells in ``r12-7``
(481 to another threshold) and left this path at +14.5 ps on its own
estimate, where in ``r12-6`` it resized 930 and stopped at +50.0 ps on a
pass-through output. Its starting point differed because the tree had
changed: it began from 20 failing endpoints at -197.8 ps, against 16 at
-68.8 ps.

Another 19.0 ps are the fourteen full adders and majority gates of the chain
and one inverter, each 0.5 to 2.7 ps slower at the same master. The tree
stage of ``r12-6`` had moved them by up to 1.5 um, and the tree stage of
``r12-7`` left them where detailed placement put them, so their loads are up
to 0.3 fF higher. The wires of the path add 1.1 ps and the launching
register 0.7 ps. The launch clock gained 6.8 ps, mostly at
``clkbuf_leaf_28_clk``, which the ECO stage of ``r12-7`` resized from BUFx4f
to BUFx4 (+9.2 ps). From the sign-off's own report of run ``release12``:

.. code-block:: text

                    0.0416    0.0011    0.2845 ^ u_prp_builder.byte_high[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
     4    2.3860    0.0209    0.0360    0.4263 ^ _060736_/Y (OR2x2_ASAP7_75t_L)
     2    1.5261    0.0239    0.0408    0.4830 v _060738_/Y (AO21x1_ASAP7_75t_R)
     1    2.0375    0.0213    0.0447    0.5277 v _062188_/Y (OR2x2_ASAP7_75t_R)
                                        1.1855   data arrival time
                                        0.0397   slack (MET)

The windows of commit 7b53bff did not slow this path themselves. They
changed the tree, and the repairs after it took other routes through the
design. For the next layout, the global route stage's setup repair should
keep a margin (``repair_timing -setup_margin``, not tried here) or change
only the cells of failing paths, so that it does not give back slack that
the sign-off keeps.

Static IR drop
~~~~~~~~~~~~~~

Both maps are those of run ``release12``'s sign-off, release 1.1's and
release 1.2's, with the sign-off's instance power. They rest on the SRAM
macros' stated power, so every figure here is an estimate. The 2.31% of
release 1.2 is on VSS. Run ``release12a`` left no map of ``r12-6`` (its IR
folder holds the generated script only), so ``r12-6`` is not compared,
though its stage A registers stand where ``r12-7``'s do.

.. list-table::
   :header-rows: 1

   * - Reading
     - Release 1.1
     - Release 1.2
   * - Worst VDD drop
     - 8.37 mV (1.20%) at 296.9, 158.5 um
     - 10.06 mV (1.44%) at 2.2, 158.5 um
   * - Worst VSS rise
     - 7.03 mV (1.00%) at 2.6, 71.3 um
     - 16.16 mV (2.31%) at 2.5, 158.8 um
   * - Next worst 20 um square on VSS
     - 6.99 mV
     - 8.16 mV
   * - Stage A registers, hold buffers and power within x < 10 um, y 150 to 160 um
     - 19, 53, 87 uW
     - 70, 262, 398 uW
   * - The same within x < 25 um, y 150 to 160 um
     - 49, 164, 343 uW
     - 202, 823, 1,339 uW

The worst point is the north-west corner of the core, on the VSS rail at the
core's top edge, beside the cell ``hold57285`` and the register
``u_passthru.fwd_stage_a[200]``. Elsewhere the map rose less. The next worst
VSS square reads 8.16 mV, and VDD's worst away from this corner is 9.99 mV
in the north-east, against 8.37 mV. The supply nets of the two final DEFs
are equal, so the rise comes from the current drawn there. Release 1.2's
global placement put 202 of the 288 stage A registers of the west strip into
its top 10 um, near the top of their pins' span (118 to 158 um), where
release 1.1 spread them from 70 to 160 um. Their hold buffers came with
them, and the corner now draws 4.6 times as much as before. Within 10 um of
the corner the registers draw 172 uW, the hold buffers 148 uW, slew repair
buffers 73 uW and six clock buffers 30 uW. No spare cell stands there. Why the placer
packed stage A at the top of its strip was not traced. The next layout could
spread it, for example with a lower density limit in the strip.

Output ports in the router's timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path taken is that of ``s_axi_rdata[149]``, the output port with the largest difference at
SS (-36.9 ps), in both readings. The router's session gives back the
correlation table's figure (79.3 ps), and the OpenROAD session on the
sign-off's SPEF gives back the sign-off's (116.2 ps). Func mode at SS, in
ps:

.. list-table::
   :header-rows: 1

   * - Term
     - Sign-off
     - Router
     - Router less sign-off
   * - Launch clock at ``u_axi_slave.return_rd_ptr[1]/CLK``
     - 300.3
     - 298.2
     - -2.1
   * - Data path to the port, through ``output45103`` (BUFx3, SLVT)
     - 395.4
     - 401.2
     - +5.8
   * - Load on the port net
     - 4.29 fF
     - 4.32 fF
     -
   * - Reference register
     - ``u_cpl_scanner.queue_dw0[113]``
     - ``u_axi_slave.return_data[1][254]``
     -
   * - Its arrival midway between early and late
     - 271.9
     - 268.4
     - -3.5
   * - Its arrival in the required time
     - 291.9 (late)
     - 247.6 (early)
     - -44.3
   * - Clock reconvergence pessimism removed
     - 0
     - 11.1
     - +11.1
   * - Uncertainty and output budget
     - -30.0 and -450.0
     - -30.0 and -450.0
     - 0
   * - Slack
     - +116.2
     - +79.3
     - -36.9

The cause is the reference. For the setup check of an output budget, the
sign-off takes the late arrival at its reference register and removes no
pessimism, and the router takes the early arrival and credits the pessimism
of the trunk that the reference shares with the launch (up to
``clkbuf_1_0__f_clk``). That costs 29.7 ps here, the early to late spread at
the reference register (40.8 ps under the 5% derates) less the 11.1 ps of
credit. The rest comes from the router's own extraction, which reads the
reference register 3.5 ps earlier and the data path 5.8 ps slower
(``_045041_`` drives 8.83 fF against 8.44 fF, for example). The load, the
driver and the budget are the same in both, and timing the inputs of a gate
together changes nothing on this path. The output ports at FF (-6 to -27 ps)
and the input ports were not compared term by term. At FF the latencies are
about 165 ps, so the same cause would give a smaller spread there. The flow
therefore repairs output-port setup with about 30 ps at SS that the sign-off
does not ask for.

Path classes against the sign-off at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 0.72 ps came from the reference register. Of the 3,817 endpoints that
differed at FF, all but five lay on paths that start or end at a port, and
those differed by 0.70 to 0.72 ps. The sign-off's helper in the constraints
leaves the SRAM clock pins out of the mean clock arrival only where it finds
the macros as blocks in an OpenROAD database. The script's sessions ran in
plain OpenSTA, so they averaged over 10,907 clock pins against the
sign-off's 10,891 registers. At FF the mean moved from 165.778 to 165.787
ps, and the nearest register became ``u_cpl_scanner.flushing[6]``, whose
early arrival is 0.716 ps later than that of the sign-off's
``u_axi_slave.return_data[3][165]``. At SS the choice did not change. The
closure record found the same effect on release 1.0, at 0.44 ps ("Closure by
path class, and cells by class", section "Sessions against the sign-off").

The session now runs in OpenROAD with the LEFs read (``scripts/checks.mk``),
stops if the macros are not blocks, and writes the reference registers it
used, and ``scripts/path_classes.py`` fails when they are not the
sign-off's. ``make path-classes`` on run ``release12``'s databases and
sign-off:

.. code-block:: text

  == func/FF reference register of clk: u_axi_slave.return_data[3][165]$_DFFE_PP_/CLK
  == func/FF against .../timing/func/FF/sta.tsv: 48693 endpoints compared, largest difference 0.00 ps, 0 endpoints in only one of them
  == shift/FF against .../timing/shift/FF/sta.tsv: 48690 endpoints compared, largest difference 0.00 ps, 0 endpoints in only one of them

All four sessions of both releases read 0.00 ps against the sign-off (0.01
ps in release 1.1's shift session at SS). The table in "Results" stands as
the old script printed it. Against the sign-off's reading, its hold at FF is
0.7 ps high in four classes of release 1.2 and 0.4 ps high in the same four
of release 1.1, and release 1.1's setup at SS differs by up to 0.2 ps. The
other classes, release 1.2's worst figures and the hold buffers by class did
not change. Release 1.1's worst figures now read +50.1 ps of setup and +7.4
ps of hold at FF, as its sign-off does, against the 50.2 and 7.8 ps printed.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold at FF, 1.1, printed / now
     - Hold at FF, 1.2, printed / now
     - Setup at SS, 1.1, printed / now
   * - Scan chains and test ports
     - 12.5 / 12.5
     - 8.3 / 8.3
     - 78.2 / 78.4
   * - Pass-through
     - 7.8 / 7.4
     - 10.2 / 9.5
     - 73.4 / 73.6
   * - RAID core ports
     - 17.4 / 17.0
     - 23.1 / 22.4
     - 50.2 / 50.1
   * - AXI slave ports
     - 16.7 / 16.3
     - 17.8 / 17.1
     - 54.4 / 54.3
   * - AXI master ports
     - 27.5 / 27.1
     - 23.4 / 22.7
     - 112.5 / 112.3

``tests/cases/path_reference_moved.sed`` sets the core clock's reference in
a copy of ``constraints/func.sdc`` to ``u_cpl_scanner.flushing[6]``. A
session at FF on that copy fails as it must:

.. code-block:: text

  path_classes: FAIL func/FF differs from the sign-off's facts by 0.72 ps, 0 missing; func/FF counts the port budgets from another register: clk u_cpl_scanner.flushing[6]$_SDFFE_PP0P_/CLK (sign-off u_axi_slave.return_data[3][165]$_DFFE_PP_/CLK)

``tests/cases/path_report_unknown_step.sed`` still fails with "cannot read".
Neither case runs in a make target.

Gates with one net on two inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's final netlist holds 8,625 gates with one net on two or more
inputs, 3,799 of them with two such nets. Nearly all are complex gates from
synthesis (OA332x1, AO32x1, AO332x1, OA331x1 and their kin). 8,265 are
timed, and the other 360 are spare cells with their inputs tied. The record
reads the worst hold slack at FF through the shared inputs of each, func mode, on run
``release12``'s FF SPEF, once in the sign-off's timer (inputs one by one)
and once in the router's, with inputs together and then apart in the same
session.

.. list-table::
   :header-rows: 1

   * - Reading
     - Worst
     - 1% of gates under
     - Median
     - Gates under 25 ps
     - Gates under 0 ps
   * - Sign-off, inputs one by one
     - 26.2
     - 35.6
     - 82.4
     - 0
     - 0
   * - Router, inputs together
     - 17.7
     - 26.8
     - 68.0
     - 61
     - 0

Taking the inputs together costs 0.1 to 30.9 ps on a gate (median 8.2 ps).
No path through these gates fails hold on either reading, so which timer is
right decides no hold fix in release 1.2. The ten worst on the stricter
reading are OA332x1 gates on paths from the PRP builder's ``row_buf`` to its
``rows_data`` registers. The five worst:

.. list-table::
   :header-rows: 1

   * - Gate
     - Path (sign-off's worst through it)
     - Sign-off
     - Router, together
   * - ``_075451_``
     - ``row_buf[2][39]`` to ``rows_data[0][91]``
     - 26.3
     - 17.7
   * - ``_075537_``
     - ``row_buf[1][28]`` to ``rows_data[0][132]``
     - 27.9
     - 19.4
   * - ``_067082_``
     - ``row_buf[0][33]`` to ``rows_data[1][189]``
     - 28.1
     - 19.5
   * - ``_075575_``
     - ``row_buf[1][47]`` to ``rows_data[0][151]``
     - 29.1
     - 20.0
   * - ``_075431_``
     - ``row_buf[2][29]`` to ``rows_data[0][81]``
     - 29.3
     - 20.0

With the inputs apart, the router agrees with the sign-off at the median
(-0.1 ps), but it reads some gates 19 ps worse and others 25 ps better. That
spread was not traced. The list of every gate with both slacks was not
committed.

Pass-through windows as variables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/r12/cts.tcl`` writes each pass-through leaf window twice, at the
first sizing and after the late delays are removed, and its threshold for
removing them (301 ps) is stage A's window end plus 2 ps, worked out by hand
(305 against 303 before commit 7b53bff). The file stays as released. In the
next layout's tree stage each number should be set once and the threshold
derived:

.. code-block:: tcl

  set stage_a_window {290 299}
  set stage_b_window {292 309}
  set late_delay_limit [expr {[lindex $stage_a_window 1] + 2}]

  size_clock_drivers $stage_a $stage_a_window $leaf_cells 50
  size_clock_drivers $stage_b $stage_b_window $leaf_cells 50
  foreach pass {1 2} { remove_late_delays $stage_a $late_delay_limit }

What was not checked
--------------------

- The spare cells were not used in a trial change. doc/integration.rst says
  how a change would use them, and no metal-only ECO was run.
- The restated windows hold on the sign-off's reading at SS only. TT and FF
  were not compared against them, though the sign-off's port spread check
  runs at all three.
- Run ``r12-5`` was judged on its hold buffer count alone (3,596), and no
  sign-off was run on it.
- Run ``r12-7`` had no whole sign-off of its own. Before the release run
  only its extraction, the window check and ``check-layout-targets`` ran on
  it, and its sign-off is that of run ``release12``, which rebuilt it.
- The cause of stage B's leaves reading only about 6 ps below the tree
  stage's estimate, where the flow allows 15 ps, was not established.
- The router's timing of gate inputs that share a net (release 1.1's open
  item) was not settled. Release 1.2's views are written as before, with
  that timing off.
