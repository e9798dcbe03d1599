Release 1.2
===========

Release 1.2 of FLEXEN-NIE is release 1.1's function laid out anew on the
same outline and pins, with spare cells (runs/r12.rst). It was built from a
clean checkout of commit 0824950, beside the locked files, with an empty
build folder. This run is called ``release12``, and it is the run that the
README's table of targets quotes.

Steps
-----

1. ``make -j 2 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. It
   builds release 1.0 from synthesis to GDS and its views, runs its whole
   sign-off and its own checks (``make checks``, ``check-handoff-sdc``,
   ``check-views``, ``check-pins``), builds ECO 1 on release 1.0's final
   database and signs it off in the same way with
   ``signoff/flexen_nie_eco1.toml``, and builds release 1.2 from ECO 1's
   synthesis to GDS and its views and signs it off with
   ``signoff/flexen_nie_r12.toml``, release 1.2's own checks included.
   With ``-j 2`` release 1.2's layout ran beside release 1.0's. It took
   102 minutes.
2. ``signoff run signoff/flexen_nie_r12.toml --release -j 8``, on the same
   checkout and build folder. It took 31 minutes.

Releases 1.0 and 1.1 again
--------------------------

The flow rebuilt release 1.0's final DEF and netlist byte for byte (SHA-256
f039f170... and c172ce5d...), and ECO 1's (ddfd3a21... and 7f87997f...), as
in runs ``release`` and ``release11``. Both sign-offs passed with their own
checks, and wrote the same figures into ``runs/signoff.csv``:

.. code-block:: text

  SIGNOFF PASS flexen_nie: 29 passed; not applicable: frozen, antenna, levels, faults, record
  checks on final: PASS
  check-handoff-sdc: PASS
  ECO cone: 1 registers, 45 cells added, 16 removed, 78 start nets read, 149 nets with other pins
  SIGNOFF PASS flexen_nie_eco1: 30 passed; not applicable: antenna, levels, faults, record
  checks on final: PASS
  check-handoff-sdc: PASS
  check-views: PASS 360 figures within 2 ps or 1%
  check-pins: PASS 1851 pins match the DEF in side, layer and place (622 west, 135 north, 296 east, 796 south), in the floorplan's order

``check-views`` and ``check-pins`` passed on release 1.0 as well, with the
same lines. The hand-off SDC checks agreed with the sign-off within 0.053 ps.

Release 1.2
-----------

The flow built release 1.2's final DEF and netlist (SHA-256 f975735d...
and 1e4ddb0a...) equal byte for byte to those of the working run
``r12-7``, and the views equal to the committed ones. From the log of
step 1:

.. code-block:: text

  PASS  rebuilt      6 of 6 items passed, 6 s
  PASS  equiv        6 of 6 items passed, 229 s
  PASS  bench        16 of 16 items passed, 335 s
  PASS  frozen       4 of 4 items passed, 348 s
  PASS  slack        39 of 39 items passed, 841 s
  PASS  drc          3 of 3 items passed, 1906 s
  PASS  mutants      2 of 2 items passed, 1963 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS flexen_nie_r12: 30 passed; not applicable: antenna, levels, faults, record
  checks on final: PASS
  check-handoff-sdc: PASS
  check-views: PASS 360 figures within 2 ps or 1%
  check-pins: PASS 1851 pins match the DEF in side, layer and place (622 west, 135 north, 296 east, 796 south), in the floorplan's order

Its figures: setup +39.7 ps (``func``, SS, goal 25 ps) and +7.39 ns in
``shift``, hold +26.1, +15.8 and +8.3 ps at SS, TT and FF in both modes,
clock skew 62.5 ps, port skew 30.7 ps, 56,765 placed cells with the spares
and 8,423.6 um2 (goal 8,550 um2), 114.49 mW (goal 115.0 mW) and IR drop
2.31% (estimates), coverage 99.6% and 99.1%, mutants 27 of 30 and 20 of 20,
and against ECO 1's final DEF 13,917 cells added, 19,215 removed, 23,828
resized and 42,848 moved, with ports, pins, pin order and outline kept.
``make checks`` read insertion 335.5 ps, skew 63.4 ps, pass-through stages
252.9 ps early to 306.4 ps late and write data registers 283.9 to 292.8 ps
in both modes, hold buffers 3,618 (3.67% of the cell area), SLVT 5.39% of
the cells, 56,153 cells without taps, fill and spares, every hold buffer
on a branch that needs it, and the restated windows on the sign-off's
extraction (runs/r12.rst, "Windows"). The hand-off SDC check agrees with
the sign-off within 0.046 ps, and the Liberty views with flat timing within
0.63 ps.

The clock arrival table (doc/clock_arrival.rst) is the one that
``make checks`` wrote in this run, as ``make clock-arrival-doc`` copies it.
The boundary timing table (doc/boundary_timing.rst), the scan chain table
(doc/scan_chains.rst) and the spare cell list (doc/spares.tsv) were
generated from run ``r12-7``'s build, whose final DEF, netlist and
sign-off extraction equal this run's (the SPEFs differ in their date line
alone), and the picture (doc/images/r12.png) from its final DEF.

Release run
-----------

From the log of step 2:

.. code-block:: text

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      6 of 6 items passed, 9 s
  PASS  frozen       4 of 4 items passed, 326 s
  PASS  slack        39 of 39 items passed, 850 s
  PASS  drc          3 of 3 items passed, 1764 s
  PASS  mutants      2 of 2 items passed, 1842 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS flexen_nie_r12: 31 passed; not applicable: antenna, levels, faults

``report.json`` reads ``"release": true``. The record check compared
release 1.2's figures with the rows that step 1 wrote into
``runs/signoff.csv``, which are committed with this record. The rows of
releases 1.0 and 1.1 came out unchanged. ``signoff/pending`` is empty.

What did not run
----------------

- CI runs release 1.2's flow through the scan stitch and its early
  sign-off, but not its layout beyond, which takes about 20 minutes more
  and the sign-off about 35.
- The typical corner is not compared by the hand-off SDC check, and the
  boundary timing leaves out resets, test pins and shift mode, as in
  releases 1.0 and 1.1.
- ``make path-classes`` fails its own comparison at FF on release 1.2
  (0.72 ps against 0.5 ps); its tables are quoted in runs/r12.rst with that
  stated.


Earlier tries
-------------

Three clean runs came before this one.

- On commit 707f415, a first run was cut off when the machine stopped.
- On 707f415 again, release 1.2's sign-off failed ``frozen`` at once
  ("there is no file build/flexen_nie_eco1/final.def"): under ``make -j 2``
  it started before ECO 1's final database was built, since ``signoff-r12``
  did not depend on it. Commit b973bec adds that dependency. The run was
  stopped.
- On b973bec, run ``release12a`` rebuilt releases 1.0 and 1.1 byte for byte
  and signed both off with their own checks, as above. It built release 1.2
  as run ``r12-6`` (final DEF SHA-256 97305089...), and release 1.2's whole
  sign-off passed:

  .. code-block:: text

    PASS  frozen       4 of 4 items passed, 349 s
    PASS  slack        39 of 39 items passed, 757 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS flexen_nie_r12: 30 passed; not applicable: antenna, levels, faults, record

  with setup +74.6 ps, hold +25.6, +15.4 and +7.9 ps at SS, TT and FF,
  port skew 36.1 ps, 114.61 mW and 8,440.4 um2. Its own checks then
  failed, so ``make signoff`` stopped before ``check-handoff-sdc``,
  ``check-views`` and ``check-pins`` of release 1.2:

  .. code-block:: text

    stage_a: 296 pins, 282.6 to 294.7 ps (window 243.1 to 293.1)
    stage_b: 296 pins, 282.6 to 309.2 ps (window 238.1 to 308.1)
    port registers: 2627 within 36.1 ps of the mean 273.1 ps over 10891 registers, worst u_passthru.fwd_stage_b[118]$_DFF_P_/CLK at 309.2 (limit 35)
    R12 WINDOWS FAIL
    checks on final: FAIL check-r12-windows

  Its ``--release`` step was stopped. Commit 7b53bff lowers the tree
  stage's windows for both pass-through stages (runs/r12.rst, run
  ``r12-7``), 0824950 commits the views of that layout, and this run
  started afresh on it.

