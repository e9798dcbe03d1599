Release 1.3
===========

Release 1.3 of FLEXEN-NIE is release 1.2 with ECO 2, a metal-only change made
with release 1.2's spare cells (runs/eco2.rst). It was built from a clean
checkout of commit 834230c, beside the locked files, with an empty build
folder. This run is called ``release13b``, and it is the run that the
README's table of targets quotes. It repeats run ``release13`` (commit
2370349, "Earlier runs"), whose ``[frozen]`` table did not name every mask
that the change kept.

Steps
-----

1. ``make -j 2 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. It
   builds release 1.0 from synthesis to GDS and its views and signs it off
   with its own checks (``make checks``, ``check-handoff-sdc``,
   ``check-views``, ``check-pins``), then ECO 1 on release 1.0's final
   database, release 1.2 from ECO 1's synthesis, and ECO 2 on release
   1.2's final database (the patched copy, its synthesis, the changed
   registers, the arrivals and the cut, the wiring of the spares, GDS and
   views), each signed off in the same way with its own configuration. For
   ECO 2 it then runs ``eco2-layers``, ``eco2-layers-test``,
   ``eco2-equivalence``, ``eco2-equivalence-test`` and ``eco2-gate-cases``.
   It took 95 minutes.
2. ``signoff run signoff/flexen_nie_eco2.toml --release -j 8``, on the same
   checkout and build folder. It took 25 minutes.

Releases 1.0, 1.1 and 1.2 again
-------------------------------

The flow rebuilt the final DEF and netlist of each earlier release byte for
byte (SHA-256): release 1.0 f039f170... and c172ce5d..., release 1.1
ddfd3a21... and 7f87997f..., release 1.2 f975735d... and 1e4ddb0a..., as in
runs ``release``, ``release11``, ``release12`` and ``release13``. Their sign-offs passed
with their own checks, and wrote the same figures into
``runs/signoff.csv``:

.. code-block:: text

  SIGNOFF PASS flexen_nie: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS flexen_nie_eco1: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS flexen_nie_r12: 30 passed; not applicable: antenna, levels, faults, record

``make checks``, ``check-handoff-sdc``, ``check-views`` and ``check-pins``
passed on all three, release 1.2's own checks included on release 1.2.

Release 1.3
-----------

The flow built release 1.3's final DEF and netlist (SHA-256 939f1a7e... and
3207eee0...) equal byte for byte to those of the working run ``eco2-7`` and
of run ``release13``, and the views equal to the committed ones. Its final
GDS equals the working build's apart from the dates in its library and
structure headers, so the further DRC draws of runs/eco2.rst judged this
layout. The cut and the wiring:

.. code-block:: text

  3 differing registers written to build/flexen_nie_eco2/changed_registers.txt
  ECO spares: every change holds on 163840 patterns of a second seed
  ECO spares: 3 registers, 14 spare gates, 35 nets with other pins
  ECO 35 nets rerouted
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-9905] check_wiring: 0 faults.

From the log of step 1, in which the two sub-makes' sign-off lines
interleave, ECO 2's own lines:

.. code-block:: text

  PASS  frozen       17 of 17 items passed, 311 s
  PASS  goals        13 of 13 items passed, 0 s
  SIGNOFF PASS flexen_nie_eco2: 30 passed; not applicable: antenna, levels, faults, record
  checks to run: check-scan-chains check-scan-shift check-reset-x check-layout-targets check-hold-placement check-cell-ceilings check-r12-windows
  checks on final: PASS
  check-handoff-sdc: PASS
  check-views: PASS 360 figures within 2 ps or 1%
  check-pins: PASS 1851 pins match the DEF in side, layer and place (622 west, 135 north, 296 east, 796 south), in the floorplan's order
  masks unchanged, all named as kept: V0 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
  tests/cases/eco2_layers_v5_left_out.sed: failed as it must: FAIL mask V5 is unchanged but not named as kept
  tests/cases/eco2_layers_m5_kept.sed: failed as it must: FAIL mask M5 is named as kept but changed
  netlist equivalence: PASS
  FAIL listed, does not differ: u_regs.reg_rdata[1]    (the wrong-cut self-test, as expected)

and the four gate-level cases ended ``BENCH PASS`` on the final netlist.

Its figures: cells added, removed, moved and resized 0, 35 nets rerouted
(goal 35), setup +39.7 ps (``func``, SS, goal 25 ps) and +7.39 ns in
``shift``, hold +26.1, +15.8 and +8.3 ps at SS, TT and FF in both modes,
port skew 30.7 ps, clock skew 62.5 ps, 56,765 placed cells with the spares
and 8,423.6 um2 (goal 8,550 um2), 114.49 mW (goal 115.0 mW) and IR drop
2.31% (estimates), coverage 99.6% and 99.1%, mutants 27 of 30 and 20 of 20.
Against release 1.2's final DEF the ``[frozen]`` table kept base layers,
ports, pins, pin order, outline, clock tree and the layers V0, V5, M6 to
M9, V6 to V9 and Pad, every wiring mask but M1 to M5 and V1 to V4. The LEF equals release 1.2's. The hand-off SDC check agrees with
the sign-off within 0.026 ps, and the Liberty views with flat timing within
0.63 ps.

Release run
-----------

From the log of step 2:

.. code-block:: text

  PASS  lock         2 of 2 items passed, 3 s
  PASS  rebuilt      6 of 6 items passed, 5 s
  PASS  equiv        6 of 6 items passed, 162 s
  PASS  frozen       17 of 17 items passed, 265 s
  PASS  crossings    8 of 8 items passed, 432 s
  PASS  rtl          6 of 6 items passed, 471 s
  PASS  slack        39 of 39 items passed, 554 s
  PASS  gatesim      24 of 24 items passed, 983 s
  PASS  drc          3 of 3 items passed, 1391 s
  PASS  mutants      2 of 2 items passed, 1475 s
  PASS  goals        13 of 13 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS flexen_nie_eco2: 31 passed; not applicable: antenna, levels, faults

``report.json`` reads ``"release": true``. The record check compared
release 1.3's figures with the rows that step 1 wrote into
``runs/signoff.csv``. Every row of the four releases came out as run
``release13`` had written it, so the committed file is unchanged.
``signoff/pending`` is empty.

What did not run
----------------

- CI runs ECO 2's bench cases and its changed-registers check, but not its
  cut, wiring or sign-off, which need release 1.2's routed database.
- The further DRC draws of runs/eco2.rst ("DRC draws", seeds 1 to 12) ran
  in the working build folder on a final GDS whose content equals this
  run's, not in this run. Two windows on the change's nets were never drawn.

Earlier runs
------------

Run ``release13``, a clean checkout of commit 2370349 with the same steps,
also ended SIGNOFF PASS in both (81 and 22 minutes; 31 passed, release
true) and built the same final DEF, netlist, views and sign-off figures.
Its ``[frozen]`` ``layers`` named only M6 to M9 and V6 to V9, the masks
that the plan required kept, so that V5, V0 and Pad, which the change also
kept, were not held by its sign-off. Commit eb05797 names them and makes
``make eco2-layers`` fail on any unchanged mask left out, and this run
replaces that one. The commits between 2370349 and 834230c also move the
ECO scripts' reading of the changed registers into one helper (ECO 1's
cone and ECO 2's cut came out byte for byte as before, here too) and
change documents and records.

A first clean run on commit 140a62f stopped in step 1 at ECO 2's changed
registers: under the load of the other releases' layouts the equivalence
checker ended its whole comparison after the first differences, with 857
points undecided, and the wrapper read that as no answer. Commits 9a5b95f
and 2370349 make such a partial answer a round of its own, with the points
found cut and the rest compared again, and run ``release13`` started
afresh.
