Release 1.4, release run on the final bench
===========================================

Run ``release14d`` built commit a1aa5a5 from a clean checkout, beside the
locked files, with an empty build folder, by the same two steps as
``release14c`` (runs/release14c.rst). Since 6794d27, which ``release14c``
signed off, the bench's ``flush_held_drive`` takes every other drive in
turn behind held drive 0 (doc/verification.rst, "ECO 3"). That case runs
inside ``give_up``, so the sign-off's bench, coverage, mutant and gate-level
checks read it. The other changes are the unit benches on ECO 3's copy and
their CI step, the interface note and other documents, which no build or
sign-off step reads.

Steps
-----

1. ``make -j 2 signoff SIGNOFF_FLAGS=--record``, with the default
   ``THREADS=8`` and ``SIGNOFF_JOBS=8``, which took 43 minutes.
2. ``signoff run signoff/flexen_nie_r14.toml --release -j 8``, on the same
   checkout and build folder, which took 28 minutes.

Results
-------

The final DEF and netlist equal those of ``r14-4`` and ``release14c`` byte
for byte (SHA-256 9f985f96... and 2e6e69a7...), and the row that step 1
wrote to runs/signoff.csv equals ``release14c``'s.

.. code-block:: text

  PASS  lock         2 of 2 items passed, 3 s
  PASS  frozen       4 of 4 items passed, 174 s
  PASS  slack        39 of 39 items passed, 382 s
  PASS  bench        16 of 16 items passed, 1333 s
  PASS  coverage     3 of 3 items passed, 1471 s
  PASS  gatesim      24 of 24 items passed, 1584 s
  PASS  drc          3 of 3 items passed, 1734 s
  PASS  mutants      2 of 2 items passed, 1764 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS flexen_nie_r14: 30 passed; not applicable: antenna, levels, faults, record

Step 2:

.. code-block:: text

  PASS  lock         2 of 2 items passed, 2 s
  PASS  rebuilt      6 of 6 items passed, 4 s
  PASS  frozen       4 of 4 items passed, 161 s
  PASS  slack        39 of 39 items passed, 491 s
  PASS  bench        16 of 16 items passed, 638 s
  PASS  gatesim      24 of 24 items passed, 1565 s
  PASS  drc          3 of 3 items passed, 1641 s
  PASS  mutants      2 of 2 items passed, 1674 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS flexen_nie_r14: 31 passed; not applicable: antenna, levels, faults

Coverage was 99.5% of lines and 99.3% of branches, and 28 of 30 mutants
were caught, 20 of 20 in control logic, with 17.4 s of simulation for the
twelve runs.

``make checks``, ``check-handoff-sdc``, ``check-views``, ``check-pins`` and
``r14-lef-check`` ended as in ``release14c``, with the same figures:

.. code-block:: text

  func: pass-through stages 252.8 ps early to 310.3 ps late (window 250 to 330)
  HOLD PLACEMENT PASS: 3339 hold buffers in 1149 chains, none on a port net or behind a shared select
  stage_a: 296 pins, 282.3 to 294.7 ps (window 245.4 to 295.4)
  cq_port: 256 pins, 288.3 to 299.9 ps (window 240.4 to 310.4)
  port registers: 2630 within 24.5 ps of the mean 275.4 ps over 10893 registers, worst u_axi_slave.drv_wr_data[122]$_DFFE_PP_/CLK at 299.9 (limit 35)
  checks on final: PASS
  check-handoff-sdc: PASS
  check-views: PASS 360 figures within 2 ps or 1%
  check-pins: PASS 1851 pins match the DEF in side, layer and place (622 west, 135 north, 296 east, 796 south), in the floorplan's order
  r14-lef-check: the LEF equals release 1.3's

What was not checked
--------------------

- The two survivors of the draw are those of ``release14c``, argued, not
  proved, to leave every output unchanged.
- Stage A's latest register lies 0.7 ps inside its restated window on the
  sign-off's extraction.
