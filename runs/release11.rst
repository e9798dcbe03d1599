Release 1.1
===========

Release 1.1 of FLEXEN-NIE is release 1.0 with ECO 1 (runs/eco1.rst). It was
built from a clean checkout of commit 3bcf4c7, beside the locked files,
with an empty build folder. This run is called ``release11``. It
is the run that the README's table of targets quotes.

Steps
-----

1. ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. It
   builds release 1.0 from synthesis to GDS and its views, runs its whole
   sign-off and its own checks (``make checks``, ``check-handoff-sdc``,
   ``check-views``, ``check-pins``), then builds ECO 1 on release 1.0's final
   database, its GDS and its views, and runs the same sign-off and checks on
   it with ``signoff/flexen_nie_eco1.toml``. It took 97 minutes.
2. ``signoff run signoff/flexen_nie_eco1.toml --release -j 8``, on the same
   checkout and build folder. It took 32 minutes.

Release 1.0 again
-----------------

The flow rebuilt release 1.0's final DEF and netlist byte for byte (SHA-256
f039f170... and c172ce5d...), as in run ``release``, and its sign-off wrote
the same figures into ``runs/signoff.csv``:

.. code-block:: text

  PASS  drc          3 of 3 items passed, 1647 s
  PASS  mutants      2 of 2 items passed, 1747 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS flexen_nie: 29 passed; not applicable: frozen, antenna, levels, faults, record
  checks on final: PASS
  check-handoff-sdc: PASS
  check-views: PASS 360 figures within 2 ps or 1%
  check-pins: PASS 1851 pins match the DEF in side, layer and place (622 west, 135 north, 296 east, 796 south), in the floorplan's order

The hand-off SDC check, now with the offset of the reference registers,
agrees with the sign-off within 0.054 ps.

ECO 1
-----

The ECO stages rebuilt the same final DEF and netlist as the working build
folder (SHA-256 ddfd3a21... and 7f87997f...), with 50 cells added and 16
removed. The patched synthesis again differed from release 1.0's at
``u_intake.res_room`` alone, and the views equalled the committed ones of
release 1.1.

.. code-block:: text

  ECO cone: 1 registers, 45 cells added, 16 removed, 78 start nets read, 149 nets with other pins
  PASS  rebuilt      6 of 6 items passed, 8 s
  PASS  frozen       7 of 7 items passed, 286 s
  PASS  equiv        6 of 6 items passed, 412 s
  PASS  bench        16 of 16 items passed, 546 s
  PASS  slack        39 of 39 items passed, 678 s
  PASS  drc          3 of 3 items passed, 1550 s
  PASS  mutants      2 of 2 items passed, 1642 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS flexen_nie_eco1: 30 passed; not applicable: antenna, levels, faults, record
  checks on final: PASS
  check-handoff-sdc: PASS
  check-views: PASS 360 figures within 2 ps or 1%
  check-pins: PASS 1851 pins match the DEF in side, layer and place (622 west, 135 north, 296 east, 796 south), in the floorplan's order

Its figures: setup +50.1 ps (``func``, SS), hold +30.1, +20.2 and +7.4 ps at
SS, TT and FF in both modes, clock skew 63.1 ps, port skew 40.5 ps, 62,063
placed cells, IR drop 1.20% and 115.0 mW (estimates), coverage 99.6% and
99.1%, mutants 27 of 30 and 20 of 20, and the frozen figures 50 added, 16
removed, none resized or moved, 159 nets routed again. ``make checks`` read
the same clock figures as on release 1.0 (insertion 337.9 ps, skew 65.3 ps,
pass-through stages 255.4 to 316.2 ps and write data registers 297.1 to
310.1 ps in both modes), hold buffers 7.68% of the cell area and SLVT 5.23%
of the cells. The hand-off SDC check agrees with the sign-off within
0.053 ps, and the Liberty views with flat timing within 0.99 ps.

The boundary timing table (doc/boundary_timing.rst) and the clock arrival
table (doc/clock_arrival.rst) were generated again from this database with
``make boundary-doc`` and ``make clock-arrival-doc`` on the ECO's build
folder.

Release run
-----------

From the log of step 2:

.. code-block:: text

  PASS  lock         1 of 1 items passed, 1 s
  PASS  rebuilt      6 of 6 items passed, 8 s
  PASS  frozen       7 of 7 items passed, 370 s
  PASS  slack        39 of 39 items passed, 937 s
  PASS  drc          3 of 3 items passed, 1810 s
  PASS  mutants      2 of 2 items passed, 1918 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS flexen_nie_eco1: 31 passed; not applicable: antenna, levels, faults

``report.json`` reads ``"release": true``. The record check compared the ECO's
figures with the rows that step 1 wrote into ``runs/signoff.csv``, which are
committed with this record. ``signoff/pending`` is empty.

Before this run, a first clean run on commit 9069fec passed release 1.0 in
full and built the ECO, but the ECO's views then differed from the committed
ones in their SDCs, because those had been written from the working folder's
database before the stage deleted the pinless nets. That run was stopped, the
views of the rebuilt ECO were committed (3bcf4c7), and this run started
afresh.

What did not run
----------------

- CI runs the ECO's design, bench, coverage and mutant checks and its bench
  cases, but not its layout, which needs release 1.0's routed database.
- The typical corner is not compared by the hand-off SDC check, and the
  boundary timing leaves out resets, test pins and shift mode, as in
  release 1.0.
