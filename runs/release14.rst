Release 1.4
===========

Release 1.4 of FLEXEN-NIE is release 1.3's function with ECO 3, laid out
anew by release 1.2's flow (runs/r14.rst). It was built from a clean
checkout of commit f3cbfec with an empty build folder, in a folder outside
the project's, so the sign-off's lock check had no locked files beside it
and read not applicable (``signoff lock`` passes in the project's folder).
This run is called ``release14``. It did not end as a release: the sign-off
command passed, but two of the project's own checks failed, and the release
run was not started.

Steps
-----

1. ``make -j 2 signoff SIGNOFF_FLAGS=--record``, with the default
   ``THREADS=8`` and ``SIGNOFF_JOBS=8``. It built release 1.0's floorplan for
   the pins, ECO 3's patched copy and synthesis, release 1.4's layout to GDS
   and its views, and ran the whole sign-off and ``make checks``, which
   failed and stopped the target after 44 minutes.
2. ``check-handoff-sdc``, ``check-views``, ``check-pins`` and
   ``r14-lef-check`` on the same build, by hand, since step 1 stopped before
   them.

Results
-------

The final DEF and netlist equal those of the working run ``r14-3`` byte for
byte (SHA-256 a42816f1... and cd94f455...), and the views equal the
committed ones (the sign-off's ``rebuilt`` check).

.. code-block:: text

  PASS  frozen       4 of 4 items passed, 177 s
  PASS  crossings    9 of 9 items passed, 115 s
  PASS  bench        16 of 16 items passed, 643 s
  PASS  slack        39 of 39 items passed, 778 s
  PASS  coverage     3 of 3 items passed, 968 s
  PASS  gatesim      24 of 24 items passed, 1561 s
  PASS  drc          3 of 3 items passed, 1776 s
  PASS  mutants      2 of 2 items passed, 1862 s
  SIGNOFF PASS flexen_nie_r14: 29 passed; not applicable: lock, antenna, levels, faults, record

Its figures: setup +53.5 ps at SS in ``func`` (goal 25 ps) and +7.36 ns in
``shift``, hold +24.1, +15.8 and +7.0 ps at SS, TT and FF over both modes,
port skew 36.0 ps, clock skew 62.9 ps, 56,714 placed cells with the spares
and 8,355.5 um2 (goal 8,550 um2), 113.67 mW (goal 115.0 mW) and IR drop
1.76% (estimates), coverage 99.5% of lines and 99.3% of branches, mutants
90% and 95% in control. Four mutants survive, two of them in ECO 3's new
logic (the README, "Open and weak").

``make checks`` on the final database:

.. code-block:: text

  check check-scan-chains: PASS
  check check-scan-shift: PASS
  check check-reset-x: PASS
  FAIL func: 226 pass-through registers arrive before 250 ps, earliest 240.7 at u_passthru.fwd_stage_a[163]$_DFF_P_/CLK
  FAIL shift: 226 pass-through registers arrive before 250 ps, earliest 240.7 at u_passthru.fwd_stage_a[163]$_DFF_P_/CLK
  check check-layout-targets: FAIL
  HOLD PLACEMENT PASS: 3182 hold buffers in 1133 chains, none on a port net or behind a shared select
  pass build/flexen_nie_r14/final.def: 56,102 standard cells without taps, fill and spares (at most 58,000)
  stage_a: 296 pins, 269.0 to 290.7 ps (window 245.3 to 295.3)
  cq_port: 256 pins, 290.7 to 311.4 ps (window 240.3 to 310.3)
  FAIL 20 cq_port pins outside 240.3 to 310.3 ps, 290.7 at u_axi_slave.drv_wr_data[191]$_DFFE_PP_/CLK to 311.4 at u_axi_slave.drv_wr_data[34]$_DFFE_PP_/CLK
  FAIL 20 port registers over 35 ps from the mean, worst u_axi_slave.drv_wr_data[34]$_DFFE_PP_/CLK
  check check-r12-windows: FAIL

Insertion delay 336.7 ps and skew 65.1 ps met their limits in both modes,
hold buffers are 3.34% of the cell area and SLVT cells 5.54% of the cells.

Step 2:

.. code-block:: text

  func   SS     hand-off  largest difference   -0.063 ps (pass-through in setup), limit 0.25 ps
  shift  FF     hand-off  largest difference    0.062 ps (APB out setup), limit 0.25 ps
  check-handoff-sdc: PASS
  check-views: PASS 360 figures within 2 ps or 1%
  check-pins: PASS 1851 pins match the DEF in side, layer and place (622 west, 135 north, 296 east, 796 south), in the floorplan's order
  r14-lef-check: the LEF equals release 1.3's

What failed and what did not run
--------------------------------

- Stage A of the pass-through reads 240.7 ps at its earliest on the router's
  extraction, early-derated, against the requirements' window of 250 to
  330 ps. Release 1.2's flow sizes those leaves into a narrow band below
  the upper bound of the restated stage A window (mean + 20 ps), and release
  1.2 itself read 252.9 ps. On the sign-off's extraction stage A spans 269.0
  to 290.7 ps nominal, 21.7 ps, wider than release 1.2's band. Why this
  layout spreads it wider was not traced.
- Twenty of the slave's write data registers, port registers that also feed
  the CQ macros, read up to 311.4 ps on the sign-off's extraction, 1.1 ps
  past their restated window and 36.0 ps from the mean.
- The release run was not started, since nothing may be open for it.
