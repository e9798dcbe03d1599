ECO 2
=====

ECO 2 makes a write to a register without a writable bit (ID, STATUS,
UNEXPECTED, DB_ERRORS, REJECTS and every drive's STATE) end with PSLVERR, and
moves the ID to 0x4E490002 so that firmware can tell the new function from
releases 1.0 to 1.2. It is made as a metal-only change on the routed
database of release 1.2 (run ``release12``), with the spare cells that
release 1.2 carries: every cell keeps its master and place, fill included,
and only wires and vias change. Release 1.3 is release 1.2 with this ECO.
``make`` still rebuilds release 1.2 byte for byte, because nothing under
``flow/r12`` or in its sign-off configuration changed.

Runs ``eco2-1`` to ``eco2-7`` were made in the working build folder, and
runs ``release13`` and ``release13b`` (runs/release13.rst) built and signed
off the change from clean checkouts, with the same layout and figures; the
second holds every kept mask in its ``[frozen]`` table. Figures below are
from run ``release13b`` unless a run is named.

Patch
-----

``eco/eco2_regs.patch`` adds ``write_refused`` to the decode stage of
``nie_regs``: a write that decodes to a global register other than
WINDOW_LO and WINDOW_HI, or to a drive's STATE, sets ``reg_err`` as an
unmapped address does. Such a write already changed nothing, and still
changes nothing. The patch also changes ``BLOCK_ID`` to 0x4E490002, which
moves bits 0 and 1 of the ID's read data. ``eco/eco2_bench.patch`` changes
the bench (doc/verification.rst and below), and doc/interface.rst states
both rules from release 1.3.

``make eco2-changed-registers`` compares ECO 1's synthesized netlist, which
release 1.2 starts from, with the patched RTL's and finds exactly three
registers whose next state differs, the cone list ``eco/eco2_cone.txt``:

.. code-block:: text

   differs: register u_regs.reg_err
   differs: register u_regs.reg_rdata[0]
   differs: register u_regs.reg_rdata[1]
   comparison with 3 listed points cut: 0 points differ
   netlist equivalence: PASS

CI runs the same comparison (``make eco2-registers-check``).

Starting point
--------------

Release 1.2's sign-off (run ``release12``) at the three data pins, in ps:

.. list-table::
   :header-rows: 1

   * - Register
     - Setup at SS
     - Hold at FF
     - Worst setup start
   * - ``u_regs.reg_err``
     - 180.2
     - 39.9
     - ``access_addr[6]``
   * - ``u_regs.reg_rdata[0]``
     - 199.5
     - 44.7
     - ``access_addr[5]``
   * - ``u_regs.reg_rdata[1]``
     - 149.9
     - 43.4
     - ``access_addr[5]``

The hold figures are the registers' own hold loops (QN back to D through the
enable), which a gate added ahead of D only lengthens. The data pins' drivers
stand beside their registers, ``reg_err``'s at (109.5, 46.7) and
``reg_rdata[1:0]``'s at (218.0, 47.0) and (216.6, 48.9) um. The nearest free
spares of each kind the change needs, from those drivers, in um:

.. list-table::
   :header-rows: 1

   * - Register
     - INV
     - AND2
     - OR2
     - NAND2
     - NOR2
   * - ``reg_err`` (cluster ``c03_r1``)
     - 14.9
     - 12.5
     - 11.4
     - 11.3
     - 13.8
   * - ``reg_rdata[0]`` (``c07_r1``)
     - 11.9
     - 9.6
     - 8.4
     - 8.3
     - 10.5
   * - ``reg_rdata[1]`` (``c07_r1``)
     - 12.4
     - 10.1
     - 8.9
     - 11.2
     - 11.0

Each cluster has one AND2 and one OR2, so ``reg_rdata[0]`` and
``reg_rdata[1]`` compete for the cluster beside them, and the address
decode that both need stands 30 to 60 um east of ``reg_err``. With 150 to
200 ps of setup, a change of three or four gates and up to 100 um of new
wire fits, and a change that starts from a net arriving late in the read
mux does not.

Cut and spares
--------------

No tool computes a functional patch, so ``flow/eco_spares.py`` builds one.
Each changed register's new next state is read from the patched synthesis,
and its old one from release 1.2's final netlist, by bit-parallel simulation
of both netlists from the same free values at register, macro and input
outputs paired by name. The patterns are three random blocks (even, mostly
low, mostly high) and a sweep block that counts through every value of the
13 register bits that all three cones share (``u_regs.state[2:0]`` and
``u_regs.access_addr[11:2]``) while the rest stay random, 163,840 patterns
in all. For ``reg_err`` the new function adds patterns to the old one, and
for ``reg_rdata[1]`` too, so the change is the old data net ORed with a new
term. For ``reg_rdata[0]`` it takes patterns away, so the old data net is
ANDed with a new term. The old data net is the cut point: the register's D
pin leaves it for the new gate, which reads it.

The new term is built from nets of release 1.2 that already exist, as an
AND or OR of literals (a net or its complement), each literal holding every
pattern that the term needs and clearing as many of the rest as it can, and
what a level leaves over is solved again one level down. The search takes
the cheapest tree within three levels and three candidates a step. A net may
serve only if

- its driver is within 130 um of the register,
- it has no wire or via above M5 in release 1.2, because the router
  reroutes the whole of a net whose pins change, and
- it arrives at SS early enough: its latest arrival on release 1.2's
  extracted wires (``make`` writes them to ``arrivals.tsv``) plus 45 ps for
  each spare gate between it and the register and 1 ps for each um from its
  driver to the register stays 60 ps inside the register's required time.

Each tree is then mapped onto the spare kinds, with an inverter where a
literal is a complement that no NAND or NOR absorbs, and each gate takes the
nearest free spare of its kind to the mean place of its inputs' drivers and
its load, the register with the least time to spare choosing first. The
script checks every tree again on 163,840 patterns of a second seed, and the
sign-off's ``equiv`` and ``make eco2-equivalence`` prove the result.

Trials
------

Seven runs led to the stage as it stands. Each changed the cut or the
wiring stage for the cause that the one before showed. Setup is the
router's own reading at SS after the wiring, on its extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Gates, nets
     - What it showed
     - Change for the next run
   * - ``eco2-1``
     - 12, 30
     - ``make eco2-layers`` failed: ``_019404_`` had M6 and M7 wires in
       release 1.2, lost them with its other wires, and came back on M2 to
       M5, so M6, M7 and V6 changed
     - keep the wires of nets that only gain a pin
   * - ``eco2-2``
     - 12, 30
     - the same failure: the incremental router reroutes the whole of a
       net whose pins change, whatever wires are left on it
     - take no net with wiring above M5
   * - ``eco2-3``
     - 13, 32
     - two new nets were routed on M6 and M7 although the global route kept
       to M2 to M5, and ``reg_err`` read -148.2 ps through ``_021413_``,
       which arrives at 941 ps in the read mux
     - keep the changed nets to M2 to M5 (``set_net_routing``), and bound
       each net by its arrival at SS and 60 ps a gate
   * - ``eco2-4``
     - 13, 32
     - masks M6 and up kept, +24.5 ps (the design's worst path, not a new
       one), the final netlists differ at the three registers alone, but
       the gate-level case ``accepted_writes`` failed: a write to WINDOW_HI
       (0x00C) answered PSLVERR. The random patterns had almost never
       decoded that address with a write in the decode state, and the cut
       took it as free
     - count through every value of the shared state and address registers,
       and check each change again on a second seed
   * - ``eco2-5``
     - 14, 39
     - the function held, but ``reg_rdata[1]`` read -56.3 ps: its AND
       gates went to the row of clusters below, because each cluster has
       one AND2 and ``reg_err`` had taken the nearer ones
     - the register with the least time chooses first, balanced trees,
       and 1 ps an um from a net's driver to the register
   * - ``eco2-6``
     - 14, 37
     - ``reg_rdata[1]`` read -89.9 ps through ``_019532_``, whose AO332x1
       driver stands 100 um west of the register and slowed from 934 to
       1,102 ps under the new branch. (With 100 um as the radius no cut was
       found for ``reg_err``, because the only net of ``word_index == 1``
       stands 116 um from it; the radius is 130 um.)
     - let an AO22 stand for an AND2 and an AOI22 for a NAND2, and judge
       wire at 1.2 ps an um
   * - ``eco2-7``
     - 14, 35
     - ``reg_rdata[1]`` +62.9 ps, ``reg_rdata[0]`` +72.4 ps, ``reg_err``
       +119.0 ps, masks M6 and up kept, comparison and gate-level cases
       passed
     - none; runs ``release13`` and ``release13b`` rebuilt it

The cut of ``eco2-7``:

.. code-block:: text

   ECO spares: every change holds on 163840 patterns of a second seed
   ECO spares: 3 registers, 14 spare gates, 35 nets with other pins
     u_regs.reg_rdata[1]: or into _019386_, spare_c06_r1_mux_0 (and2), spare_c07_r1_mux_0 (and2),
       spare_c07_r1_or2_0 (or2); arrival 1131.0 ps estimated, 1197.57 ps required
     u_regs.reg_err: or into _044012_, spare_c06_r1_mux_1 (and2), spare_c05_r1_mux_1 (and2),
       spare_c05_r1_inv_0 (inv), spare_c02_r1_or2_0 (or2), spare_c03_r1_mux_0 (and2),
       spare_c03_r1_and2_0 (and2), spare_c03_r1_or2_0 (or2); arrival 1091.0 ps estimated, 1194.87 ps required
     u_regs.reg_rdata[0]: and into _019318_, spare_c06_r1_inv_0 (inv), spare_c06_r1_or2_0 (or2),
       spare_c07_r0_or2_0 (or2), spare_c07_r1_and2_0 (and2); arrival 1160.9 ps estimated, 1194.32 ps required

The change
----------

Fourteen spares in six clusters become the new logic. Each gate's use and
the distance from it to the drivers of the release nets it reads:

.. list-table::
   :header-rows: 1

   * - Register
     - Spare (master), place in um
     - Function
     - Release nets read, um to their drivers
   * - ``reg_rdata[1]``
     - ``c06_r1_mux_0`` (AO22x1), (189.7, 40.0)
     - AND
     - ``_020954_`` 59.2, ``net50975`` (decode) 35.9
   * -
     - ``c07_r1_mux_0`` (AO22x1), (217.8, 40.0)
     - AND
     - ``_002094_`` 12.3
   * -
     - ``c07_r1_or2_0`` (OR2x2), (216.6, 40.0)
     - OR into D
     - ``_019386_`` (old data) 8.9
   * - ``reg_err``
     - ``c06_r1_mux_1`` (AO22x1), (183.8, 41.0)
     - AND
     - ``net51122`` (in_global) 25.4, ``net48354`` 19.7
   * -
     - ``c05_r1_mux_1`` (AO22x1), (155.9, 41.0)
     - AND
     - ``_019388_`` 73.3
   * -
     - ``c05_r1_inv_0`` (INVx2), (157.1, 38.9)
     - NOT
     - ``_019371_`` (``word_index != 1``) 74.4
   * -
     - ``c02_r1_or2_0`` (OR2x2), (83.0, 40.0)
     - OR
     -
   * -
     - ``c03_r1_mux_0`` (AO22x1), (106.0, 40.0)
     - AND
     - ``net50970`` (decode) 5.8, ``_041147_`` 20.1
   * -
     - ``c03_r1_and2_0`` (AND2x2), (103.7, 40.0)
     - AND
     -
   * -
     - ``c03_r1_or2_0`` (OR2x2), (104.8, 40.0)
     - OR into D
     - ``_044012_`` (old data) 11.4
   * - ``reg_rdata[0]``
     - ``c06_r1_inv_0`` (INVx2), (185.1, 38.9)
     - NOT
     - ``_020846_`` 54.9
   * -
     - ``c06_r1_or2_0`` (OR2x2), (188.7, 40.0)
     - OR
     - ``net50973`` (not decode) 19.8, ``_017008_`` 40.4
   * -
     - ``c07_r0_or2_0`` (OR2x2), (216.6, 15.4)
     - OR
     -
   * -
     - ``c07_r1_and2_0`` (AND2x2), (215.4, 40.0)
     - AND into D
     - ``_019318_`` (old data) 9.6

An AO22 stands for an AND2 with its second pair left on the tie net. The
35 nets whose pins change are the 14 spare outputs, 12 release nets that gain
a spare input, the 3 old data nets, which move from their register to a
spare, and the 6 tie nets of the clusters used, which lose the inputs taken
from them. No other net was rerouted (``make eco2-layers`` compares the
wiring of every net with release 1.2's). ``doc/spares.tsv`` lists every
spare with its use in release 1.3, and ``c07_r0`` lends one OR2 because
``c07_r1``'s went to ``reg_rdata[1]``.

Targets
-------

The goals of ``signoff/flexen_nie_eco2.toml`` were set from the cut before
its sign-off ran:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derived from
   * - ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - at most 35
     - the cut's nets with changed pins, and no neighbour rerouted in run
       ``eco2-7``
   * - ``setup_slack_ns``
     - at least 0.025
     - release 1.2's goal; the new paths keep 60 ps or more on the router's
       reading, and the worst path of the design is not among them
   * - ``cell_area_um2``
     - at most 8,550
     - release 1.2's goal; the spares were already counted
   * - ``power_mw``
     - at most 115.0
     - release 1.2's goal; the spares' toggling follows register accesses,
       which are rare in the power workload

The ``[frozen]`` table starts from release 1.2's final DEF and keeps
``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, with ``layers`` = V0, V5, M6, V6, M7, V7, M8, V8, M9, V9 and
Pad: every wiring mask of the technology LEF that the change left as it
was. The table first named only M6 to M9 and V6 to V9, the masks that the
plan required kept, and was signed off so in run ``release13``; V5, V0
(which lies inside the cells only) and Pad (which carries no wiring) came
out unchanged as well but were not named. The list was completed before
run ``release13b``, and ``make eco2-layers`` now requires it to name every
unchanged mask.

Masks
-----

``make eco2-layers`` compares every net's wiring in release 1.3's final DEF
with release 1.2's, layer by layer, special nets included. It fails when a
mask that ``[frozen]`` ``layers`` names has changed, and when a routing or
cut layer of the technology LEF is unchanged but not named there
(``make eco2-layers-test`` sees both failures on configurations edited by
``tests/cases/eco2_layers_v5_left_out.sed`` and
``tests/cases/eco2_layers_m5_kept.sed``):

.. code-block:: text

   nets with other wiring: 35
   mask M1: 35 nets changed
   mask M2: 35 nets changed
   mask M3: 32 nets changed
   mask M4: 29 nets changed
   mask M5: 19 nets changed
   mask V1: 35 nets changed
   mask V2: 32 nets changed
   mask V3: 29 nets changed
   mask V4: 19 nets changed
   masks unchanged, all named as kept: V0 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

The masks that change are M1 to M5 and V1 to V4. M1 changes only where a
via lands on a spare's pin. V5, M6, M7 and everything above are those of
release 1.2, so the change does not reach the power layers or the two
signal layers below them. The check failed in runs ``eco2-1`` to ``eco2-3``
(M6, M7 and V6), as the trial table says.

Timing before and after
-----------------------

Sign-off figures at the three data pins, release 1.2 (run ``release12``)
against release 1.3, in ps:

.. list-table::
   :header-rows: 1

   * - Register
     - Setup at SS, 1.2
     - Setup at SS, 1.3
     - Hold at FF, 1.2
     - Hold at FF, 1.3
     - Worst start in 1.3
   * - ``u_regs.reg_err``
     - 180.2
     - 132.2
     - 39.9
     - 61.5
     - ``access_addr[6]`` (setup), its own QN (hold)
   * - ``u_regs.reg_rdata[0]``
     - 199.5
     - 101.0
     - 44.7
     - 65.6
     - ``access_addr[4]``, its own QN
   * - ``u_regs.reg_rdata[1]``
     - 149.9
     - 94.5
     - 43.4
     - 55.8
     - ``access_addr[4]``, ``access_addr[3]``

The new gates cost 48 to 98 ps of setup and add 12 to 21 ps of hold. The
worst path of the design is the same as release 1.2's
(``u_prp_builder.byte_high[1]`` into ``byte_overflow``, +39.7 ps), and
every figure of the sign-off but the new wire and vias (828 um on M2 to M5,
447 vias) and power (+0.001 mW, estimate) is release 1.2's within 0.7 ps:
setup +39.7 ps at SS and +7.39 ns in ``shift``, hold +26.1, +15.8 and
+8.3 ps at SS, TT and FF, port skew 30.7 ps, clock skew 62.5 ps, 114.49 mW,
IR drop 2.31%.

One path is new in kind. ``reg_err``'s change reads ``_041147_``, the load
mux of ``u_regs.access_write``, which also carries
``u_apb_bridge.reg_write`` (``pclk``) while the access engine is idle. The
term is ANDed with the decode state, in which the mux passes
``access_write``, so ``reg_write`` cannot reach ``reg_err`` logically, and
the bridge holds it still through every access. The sign-off finds the path
(``crossings`` lists it as qualified by the bridge's access registers, and
the ``pclk`` to ``clk`` path has 556.9 ps at SS under its 1 ns maximum
delay), and the equivalence checks hold. It is still a structural crossing
that the RTL does not have, and the cut's net choice does not yet keep to
the registers that the new function reads.

Equivalence
-----------

The sign-off's ``equiv`` proves release 1.3's final netlist equal to the
patched RTL's synthesized netlist, and ``rtl`` to the patched RTL.
``make eco2-equivalence`` compares release 1.2's and release 1.3's final
netlists, both in functional mode, register by register, and requires the
points that differ to be exactly ``eco/eco2_cone.txt``:

.. code-block:: text

   whole comparison: 3 points differ (3 s)
     differs: register u_regs.reg_err
     differs: register u_regs.reg_rdata[0]
     differs: register u_regs.reg_rdata[1]
   comparison with 3 listed points cut: 0 points differ (2 s)
   netlist equivalence: PASS

``make eco2-equivalence-test`` joins ``reg_rdata[1]``'s D pin back to its
old data net (``tests/cases/eco2_wrong_cut.sed``), a cut left unjoined, and
the comparison fails with ``FAIL listed, does not differ:
u_regs.reg_rdata[1]``. ``make eco2-gate-cases`` runs the four new cases on
the final netlist, and all pass.

Release 1.2's own checks
------------------------

``make checks`` on release 1.3 runs release 1.2's checks too, since ECO 2's
make sets ``R12_CHECKS``, and prints each one:

.. code-block:: text

   checks to run: check-scan-chains check-scan-shift check-reset-x check-layout-targets check-hold-placement check-cell-ceilings check-r12-windows
   SCAN SHIFT PASS: 24 chains
   HOLD PLACEMENT PASS: 3618 hold buffers in 1325 chains, none on a port net or behind a shared select
   pass build/flexen_nie_eco2/final.def: 3,618 hold buffers (at most 4,000)
   pass build/flexen_nie_eco2/final.def: 56,153 standard cells without taps, fill and spares (at most 58,000)
   R12 WINDOWS PASS
   checks on final: PASS

The 14 spares that now carry logic keep their names and are still counted
as spares by the cell ceilings and the class tables.

What was not checked
--------------------

- The cut is the cheapest that the bounded search found, not a proven
  minimum, and its net matching rests on simulation until the proofs after
  the wiring. Its delay screen missed three times (runs ``eco2-3``, ``eco2-5``
  and ``eco2-6``), so only the router's timing of the wired result and the
  sign-off judge the new paths.
- The cut may read a net that carries a register which the new function
  does not read; ``reg_err``'s does (``u_apb_bridge.reg_write``, above). A
  rule that keeps nets to the new function's registers was not written.
- The sign-off's DRC judges drawn windows only; two windows on the change's
  nets were never drawn in 25 draws. The kit's deck, run by the project on
  both cut from release 1.2 and ECO 2, finds no marker that release 1.2
  lacks ("DRC draws"), but that is not the sign-off's verdict.
- The gate-level cases run from X without delays.
- The spare flops were not used, so the change says nothing of a new
  register made from a spare.

DRC draws
---------

The sign-off's ``drc`` checks 116 of the die's 578 windows in a draw, chosen
by the design's name and a seed. Its draw in runs ``release13`` and
``release13b`` (the default, the same in both) was followed by draws with
seeds 1 to 7 (``make eco2-drc-draws``,
``signoff run signoff/flexen_nie_eco2.toml --only drc --seed N``, each in
a folder of its own, on the working build's final GDS, whose content equals
both runs' apart from the dates in its headers), and
``make eco2-drc-windows`` lists the rerouted nets
whose wiring each drawn window touches. Every draw passed with no marker
outside the rules that stock blocks break.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows on the change's nets
     - Nets newly reached
   * - default
     - 23
     - 24
   * - seed 1
     - 19
     - 4
   * - seed 2
     - 20
     - 6
   * - seeds 3 to 6
     - 16, 19, 21, 20
     - none
   * - seed 7
     - 25
     - 1 (``spare_c07_r0_low``)
   * - seeds 8 to 12
     - 20, 12, 20, 18, 21
     - none, and no window not drawn before

.. code-block:: text

   windows on the change's nets: 49, drawn: 47, not drawn: 2
   window not drawn: (119.9, 38.1) to (129.9, 47.6) um
   window not drawn: (149.9, 19.1) to (159.9, 28.6) um
   DRC WINDOWS: 35 of 35 nets reached

Every rerouted net lies in at least one drawn window, and 47 of the 49
windows that the change's wiring touches were drawn. Five more draws, with
seeds 8 to 12 (``make eco2-drc-draws ECO2_DRC_SEEDS="8 9 10 11 12"``, on the
same final GDS, after run ``release13``), passed and drew neither of the
two others; ``make eco2-drc-windows ECO2_DRC_SEEDS="1 2 3 4 5 6 7 8 9 10 11
12"`` gives the same three lines as above. The make target's default seeds
stay 1 to 7, the draws that reached a net.

On a working build rebuilt from commit 512341a (final DEF and netlist
939f1a7e... and 3207eee0..., as in run ``release13b``), the default draw
was run again (``signoff run signoff/flexen_nie_eco2.toml --only drc``,
PASS, 1,955 s, the same 23 windows on the change's nets), and seeds 13 to 24
were started. Each of those twelve runs was stopped once its 116 windows had
been cut, before its deck had judged them: ``scripts/drc_windows.py`` read
the cut windows, and none of the twelve held either of the two windows. They
therefore count as no draw and passed nothing. In 25 draws (the default and
seeds 1 to 24) the two windows were never drawn, against the fifth of the die
that each draw takes; no further seeds were tried.

Windows that no draw reached
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-drc-clips`` runs the kit's own KLayout deck (the flow's
``asap7.lydrc``, the deck that the sign-off's ``drc`` also reads) on the two
windows, each cut with a 2 um halo from release 1.2's final GDS and from
ECO 2's, and fails on a marker inside ECO 2's window that release 1.2's lacks
at the same rule and place (``scripts/drc_clips.py``). Markers of the rules
that stock blocks break lie in both and are counted, not judged. It also
names the layers whose shapes differ inside each window. This is a project
check that stands beside the sign-off's ``drc``, not a sign-off result. On
the same working build, with the check as committed in 8b5d72a:

.. code-block:: text

   window_12_4: layers whose shapes differ inside the window: 30/0 35/0 40/0
   window_12_4 (119.9, 38.1) to (129.9, 47.6) um: 0 new markers, 0 gone, 853 in both
   window_15_2: layers whose shapes differ inside the window: none
   window_15_2 (149.9, 19.1) to (159.9, 28.6) um: 0 new markers, 0 gone, 1054 in both
   DRC CLIPS: PASS 2 of 2 windows with no marker that the release lacks

In the window at (119.9, 38.1) um the change moved M3, V3 and M4 shapes
(GDS layers 30, 35 and 40), and the deck finds the same 853 markers there
as in release 1.2, all of rules that stock blocks break. In the window at
(149.9, 19.1) um no shape differs from release 1.2: the rerouted nets that
pass there kept their wires in it. ``make eco2-drc-clips-test`` adds a
10 nm wide M2 sliver (``tests/cases/eco2_drc_clip_m2_sliver.txt``) to ECO 2's
cut of the first window, and the check fails on it as it must (the first of
its eight new markers, and its last line)::

   new M2.W.1 at (124.000, 42.000) to (124.010, 42.066) um
   DRC CLIPS: FAIL 0 of 1 windows with no marker that the release lacks

The sign-off's deck has judged neither window: the clip check reads the
kit's deck on a cut, with its own window edges, and judges only what the
change added against release 1.2, which its own draws may not have reached
either. The router's own check found no violation there and
``check_wiring`` no fault.
