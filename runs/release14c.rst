Release 1.4, release run
========================

Release 1.4 of FLEXEN-NIE is release 1.3's function with ECO 3, laid out
anew by release 1.2's flow with the ECO stage's clock window passes of run
``r14-4`` (runs/r14.rst, "Clock windows"), and the bench with the two cases
that catch the mutants of ECO 3's flush pick and verdict queue
(doc/verification.rst, "ECO 3"). It was built from a clean checkout of
commit 6794d27, beside the locked files, with an empty build folder. This
run is called ``release14c``. Its first start was cut off in step 1 when
the machine was shut down, and it was started again from an empty build
folder.

Two runs came before it. ``release14`` (runs/release14.rst) built the layout
before the clock window passes and failed two of the project's checks.
``release14b`` built commit 28be626, the same layout with the earlier bench:
its first step ended as step 1 below did, SIGNOFF PASS with 30 passed and
every check of the project passing, and its release run was stopped in its
first 12 minutes once the bench gained the two cases, since it would have
signed off a bench that was no longer the project's.

Steps
-----

1. ``make -j 2 signoff SIGNOFF_FLAGS=--record``, with the default
   ``THREADS=8`` and ``SIGNOFF_JOBS=8``. It built release 1.0's floorplan for
   the pins, ECO 3's patched copy and synthesis, release 1.4's layout to GDS
   and its views, and ran the whole sign-off, which wrote release 1.4's row
   of runs/signoff.csv, then ``make checks``, ``check-handoff-sdc``,
   ``check-views``, ``check-pins`` and ``r14-lef-check``. It took 41 minutes.
2. ``signoff run signoff/flexen_nie_r14.toml --release -j 8``, on the same
   checkout and build folder, with the row from step 1.

Results
-------

The final DEF and netlist equal those of the working run ``r14-4`` byte for
byte (SHA-256 9f985f96... and 2e6e69a7...), and the views equal the
committed ones (the sign-off's ``rebuilt`` check).

.. code-block:: text

  PASS  lock         2 of 2 items passed, 3 s
  PASS  frozen       4 of 4 items passed, 167 s
  PASS  slack        39 of 39 items passed, 486 s
  PASS  coverage     3 of 3 items passed, 850 s
  PASS  bench        16 of 16 items passed, 1074 s
  PASS  gatesim      24 of 24 items passed, 1587 s
  PASS  drc          3 of 3 items passed, 1588 s
  PASS  mutants      2 of 2 items passed, 1636 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS flexen_nie_r14: 30 passed; not applicable: antenna, levels, faults, record

Step 2, the release run, took 27 minutes:

.. code-block:: text

  PASS  lock         2 of 2 items passed, 3 s
  PASS  rebuilt      6 of 6 items passed, 6 s
  PASS  frozen       4 of 4 items passed, 153 s
  PASS  slack        39 of 39 items passed, 432 s
  PASS  bench        16 of 16 items passed, 740 s
  PASS  gatesim      24 of 24 items passed, 1511 s
  PASS  drc          3 of 3 items passed, 1611 s
  PASS  mutants      2 of 2 items passed, 1658 s
          note: survivor 5 (all): .../nie_prp_builder.sv:186: ... rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_prp_builder.pace_pending
          note: survivor 6 (all): .../nie_apb_bridge.sv:88: bit 1 of the value after 'if (hold_count == '0) begin' inverted in 'if (!presetn) begin', in the logic of u_apb_bridge.hold_count
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS flexen_nie_r14: 31 passed; not applicable: antenna, levels, faults

Its figures: setup +53.4 ps at SS in ``func`` (goal 25 ps) and +7.36 ns in
``shift``, hold +24.1, +15.8 and +7.1 ps at SS, TT and FF over both modes,
port skew 24.5 ps, clock skew 62.9 ps, 56,883 placed cells with the spares
and 8,369.8 um2 (goal 8,550 um2), 113.73 mW (goal 115.0 mW) and IR drop
1.77% (estimates), coverage 99.5% of lines and 99.3% of branches, and
mutants 28 of 30 and 20 of 20 in control logic.

``make checks`` on the final database:

.. code-block:: text

  scan chains 24 traced of 24, 10979 flops chained, 4 off the chains
  SCAN SHIFT PASS: 24 chains
  RESET X PASS: 18 control outputs known in all 390 cycles from cycle 30
  func: pass-through stages 252.8 ps early to 310.3 ps late (window 250 to 330)
  func: skew on clk 65.8 ps over 10909 pins, 271.7 at u_prp_builder.exp_high[6]$_DFFE_PP_/CLK to 337.5 at u_intake.wr_prp2[40]$_DFFE_PP_/CLK (limit 80)
  HOLD PLACEMENT PASS: 3339 hold buffers in 1149 chains, none on a port net or behind a shared select
  pass build/flexen_nie_r14/final.def: 56,271 standard cells without taps, fill and spares (at most 58,000)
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

- Two mutants survive the draw, a lost reset of ``pace_pending`` and one
  bit of the bridge's hold count. Both are argued, not proved, to leave
  every output unchanged (doc/verification.rst, "ECO 3"). The README lists
  them under "Open and weak".
- Stage A's latest register lies 0.7 ps inside its restated window on the
  sign-off's extraction.
