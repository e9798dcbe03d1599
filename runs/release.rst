Release 1.0
===========

Release 1.0 of FLEXEN-NIE was built from a clean checkout of commit b1efc83
with an empty build folder, on the RTL frozen at c4ed982 and the outline
fixed at the freeze. This run is called ``release``. It is the run that the
README's table of targets quotes.

Steps
-----

1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, every layout
   stage to GDS and the views, then the whole sign-off with ``--record`` at
   ``-j 8``, then ``make checks``, ``make check-handoff-sdc``,
   ``make check-views`` and ``make check-pins``. It took 52 minutes.
2. ``signoff run signoff/flexen_nie.toml --release -j 8``, on the same
   checkout and build folder.

The checkout stood outside the project's parent folder for the first step, so
its lock check had no locked files to compare with and read N/A. For the
second step the checkout was moved beside them, unchanged, and the release
run compared the lock. The flow rebuilt the final DEF and the final netlist of
run ``final2`` byte for byte (SHA-256 f039f170... and c172ce5d...), so every
record of run ``final2``, the closure record among them, holds for this
database too. The ``--record`` run wrote the same figures as before, and
runs/signoff.csv did not change.

Whole sign-off
--------------

From the log of step 1::

  PASS  rebuilt      6 of 6 items passed, 7 s
  PASS  bench        15 of 15 items passed, 163 s
  PASS  lvs          7 of 7 items passed, 414 s
  PASS  slack        39 of 39 items passed, 750 s
  PASS  drc          3 of 3 items passed, 1641 s
  PASS  mutants      2 of 2 items passed, 1715 s
  PASS  clocks       16 of 16 items passed, 1760 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS flexen_nie: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The mutant check drew the same 52 mutants as run ``final2`` and left three
survivors, those that doc/verification.rst lists. DRC ran on 116 of the
die's 578 windows.

Project checks
--------------

From the same log::

  SCAN SHIFT PASS: 24 chains
  RESET X PASS: 18 control outputs known in all 390 cycles from cycle 30
  func: insertion delay 337.9 ps late at u_intake.wr_prp1[10]$_DFFE_PP_/CLK over 10924 flop and SRAM clock pins (limit 350)
  shift: insertion delay 337.9 ps late at u_intake.wr_prp1[10]$_DFFE_PP_/CLK over 10924 flop and SRAM clock pins (limit 350)
  func: slave write data registers 297.1 to 310.1 ps nominal over 256 (window 250 to 320)
  arrivals in shift differ from func by at most 0.00 ps, at u_regs.window_base[63]$_SDFFE_PP0P_/CLK, over 10924 sinks
  checks on final: PASS
  func   FF     hand-off  largest difference   -0.073 ps (scan in setup), limit 0.25 ps
  shift  FF     hand-off  largest difference    0.073 ps (scan out setup), limit 0.25 ps
  check-handoff-sdc: PASS
  check-views: PASS 360 figures within 2 ps or 1%
  check-pins: PASS 1851 pins match the DEF in side, layer and place (622 west, 135 north, 296 east, 796 south), in the floorplan's order

Release run
-----------

``signoff run signoff/flexen_nie.toml --release -j 8`` took 37 minutes.
From its log::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 6 s
  PASS  bench        15 of 15 items passed, 143 s
  PASS  gatesim      22 of 22 items passed, 1301 s
  PASS  slack        39 of 39 items passed, 868 s
  PASS  drc          3 of 3 items passed, 1957 s
  PASS  mutants      2 of 2 items passed, 2038 s
  PASS  clocks       16 of 16 items passed, 2220 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS flexen_nie: 30 passed; not applicable: frozen, antenna, levels, faults

Its report.json gives ``"verdict": "PASS"`` and ``"release": true``, with no
check left unrun. Nothing is pending.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``release``
     - README
   * - Setup, worst over modes and corners
     - +50.3 ps (func, SS)
     - +50.3 ps
   * - Hold at SS, TT and FF
     - +30.4, +20.9, +7.0 ps
     - +30.4, +20.9, +7.0 ps
   * - Port registers' spread about the mean
     - 40.5 ps
     - 40.5 ps
   * - Clock skew (sign-off) and insertion delay (``make checks``)
     - 63.1 ps, 337.9 ps
     - 65.3 ps (``make checks``), 337.9 ps
   * - IR drop
     - 1.20%
     - 1.20% VDD
   * - Power (estimate)
     - 115.0 mW
     - not in the table
   * - Die area
     - 55,042 um2
     - 55,042 um2
   * - Cells, synthesized and placed
     - 42,859 and 62,029
     - 42,859 and 62,029
   * - Coverage, lines and branches
     - 99.6% and 99.1%
     - 99.6% and 99.1%
   * - Mutants, all and control
     - 90% (27 of 30), 100% (20 of 20)
     - 27 of 30, 20 of 20

Not run or not judged
---------------------

- DRC judged 116 of 578 windows, as in every run.
- The boundary timing was not generated again from this run. Its database
  equals run ``final2``'s, from which it was generated.
- The hand-off SDC check compares SS and FF, not TT.
