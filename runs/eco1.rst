ECO 1
=====

ECO 1 makes a command that waits in the intake for SQ room or a command ID
give up the wait when its drive is disabled or flushing. In release 1.0 such
a command went on waiting, the flush waited for it, and every later command
waited behind it, so a RAID core over its limit of 31 commands a drive could
stop the engine while a drive was stopped. The change is made on the routed
database of release 1.0 (run ``release``), which ``make`` still rebuilds byte
for byte from ``rtl/`` and the release flow. Release 1.1 is release 1.0 with
this ECO.

The runs of this record are called ``eco1`` (the first whole sign-off of the ECO,
in the working build folder) and ``release11`` (the ECO as it now stands,
built and signed off from a clean checkout, runs/release11.rst). Figures
below are from run ``release11`` unless a run is named. The working build
folder rebuilt the same final DEF and netlist (SHA-256 ddfd3a21... and
7f87997f...).

Patch
-----

``eco/eco1_intake.patch`` changes the next state of one register,
``u_intake.res_room``. It now also goes high when the waiting command's drive
is disabled or flushing (``!drive_enable[res_drive] || flushing[res_drive]``),
so the command leaves the resource stage as if there were room. The verify
stage's second ENABLE check then rejects it with 0x0008 before it takes a
command ID or an SQ entry, and the PRP builder's list give-up keeps it from
taking a list. ``eco/eco1_bench.patch`` adds the bench's new runs
(doc/verification.rst, "ECO 1").

``make eco1-changed-registers`` proves release 1.0's synthesized netlist equal
to the patched RTL's at every output, register and macro pin except
``u_intake.res_room``, which is the cone list ``eco/eco1_cone.txt``. CI runs
the same comparison (``make eco1-registers-check``).

Cone
----

The patched RTL is synthesized with release 1.0's script and settings
(42,938 cells against 42,859, because synthesis is not incremental).
``flow/eco_cone.py`` walks the fan-in cone of ``u_intake.res_room`` in that
netlist and stops at every net that equals a net of release 1.0's final
netlist. Equality is judged by 4,096 random patterns on register, macro and
port outputs paired by name, and a net that is 1 or 0 in fewer than 16 of
them is never taken, so that a rare function is rebuilt rather than matched
by chance. The sign-off's equivalence check and ``make eco1-equivalence``
then prove the result.

.. code-block:: text

   ECO cone: 1 registers, 45 cells added, 16 removed, 78 start nets read, 149 nets with other pins

The 45 cells compare ``room_used`` and the pending counts with the drive's
ENABLE and FLUSHING bits, chosen by ``res_drive`` from 32 register outputs,
behind 78 nets of release 1.0 that they read. The 16 release cells left dead
are the old comparison (11 gates), the three cells that the release repair
had rebuilt in it, and the two buffers of its long wire to the register, which
stands 175 um west of the room logic.

Targets
-------

The ECO's own targets are goals of ``signoff/flexen_nie_eco1.toml`` on the
frozen figures, written from the cone and from the repair of the first whole
trial run, before the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derived from
   * - ``cells_moved``
     - 0
     - every release cell keeps its place
   * - ``cells_added``
     - at most 51
     - the cone's 45 cells, and 6 that the repair of the new paths added in
       run ``eco1`` (three buffers, and two cones of three cells rebuilt as
       six)
   * - ``cells_removed``
     - at most 16
     - the dead cells of the cone
   * - ``nets_rerouted``
     - at most 163
     - 155 nets whose pins change (the cone's 149 and those of the repair),
       and one in twenty more for neighbours that the detailed router
       re-wires to clear its first pass's spacing faults

The ``[frozen]`` table starts from release 1.0's final DEF and keeps ports,
pins, pin order, outline, placement and clock tree. The 16 removed cells are
listed under ``except`` by name. The patch adds no register, so no clock or
scan change was needed. ``flow/eco_cone.py`` stops with an error on a patch
that adds or renames a register.

Layout
------

``flow/eco_place.tcl`` removes the dead cells, creates the cone's cells and
nets, rewires the register and deletes the 17 nets that the removed cells
left without a pin (run ``eco1`` kept them, and its repair then added 51
cells). The router's incremental session places the new cells
beside their pins, takes fillers out where a cell needs room and routes the
changed nets globally, with no overflow. Every release cell and signal net is
then held, so the repair may size and add only new cells, and its nets alone.
The repair times on global-route estimates:

.. code-block:: text

   ECO 17 nets without pins removed
   worst slack max -303.16        (res_room, new cells unsized)
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0051] Resized 32 instances: 4 up, 0 up match, 2 down, 26 VT
   [INFO RSZ-9903] Rebuilt 2 cones of logic
   ECO 16 cells removed, 50 added, none moved

The 50 are 42 of the cone's cells, four buffers and four gates of the two
rebuilt cones, which replaced three of the cone's. The 32 resized cells are
all new ones. No release cell was resized.

``flow/eco_route.tcl`` routes the nets left without wires in three passes
(15, 3 and 0 violations), finds no wiring fault, and its repair on extracted
wires changes nothing. ``flow/fill.tcl`` fills as in the release.

Two trial runs came first, and each changed the stage:

- The first timed the repair on extraction, which reads a net that has only a
  global route as a wire of no length. It read +78 ps at ``res_room`` and
  added no buffer, and after detailed routing the path missed by 245 ps
  through a 150 um wire driven by an x1 gate. The repair now times on
  global-route estimates.
- The second held every release net, the supply nets too, and the router
  then skipped VDD and VSS in ``global_connect`` (ODB-0379), which would have
  left the cells added after the hold unjoined. Only signal nets are held
  now.

The changed cells lie in three clusters in the south-east quarter, with the
register to the west (``make eco1-picture``, from the DEFs of run
``release11``):

.. image:: ../doc/images/eco1.png

Frozen figures
--------------

From the sign-off of run ``release11``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        9 of 9 items passed
   cells_added 50, cells_removed 16, cells_resized 0, cells_moved 0, nets_rerouted 159

Run ``eco1`` gave 51, 16, 0, 0 and 161. A comparison of that run's two DEFs,
made for this record, found 155 nets whose pins changed and 7 others with
new wires, the neighbours that the detailed router re-wired.

Timing before and after
-----------------------

Sign-off figures, release 1.0 (run ``final2``, which runs ``release`` and
``release11`` rebuilt byte for byte) against run ``release11``. The shift mode runs at 100 MHz, so its
setup slacks are large.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup, ``func``, SS
     - +50.3 ps
     - +50.1 ps
   * - Setup, ``func``, FF
     - +227.0 ps
     - +226.6 ps
   * - Hold, ``func``, SS
     - +30.4 ps
     - +30.1 ps
   * - Hold, ``func``, FF
     - +7.0 ps
     - +7.4 ps
   * - Setup, ``shift``, SS
     - +7.378 ns
     - +7.378 ns
   * - Setup, ``shift``, FF
     - +7.668 ns
     - +7.668 ns
   * - Hold, ``shift``, SS and FF
     - +30.4 and +7.0 ps
     - +30.1 and +7.4 ps
   * - ``res_room`` setup, SS and FF
     - +59.9 and +496.8 ps
     - +53.2 and +473.9 ps
   * - ``res_room`` hold, SS and FF
     - +223.1 and +112.9 ps
     - +178.1 and +100.5 ps
   * - Clock skew, port skew
     - 63.1 ps, 40.5 ps
     - 63.1 ps, 40.5 ps
   * - Static IR drop, power (estimates)
     - 1.20%, 115.0 mW
     - 1.20%, 115.0 mW

The worst setup path is the same in both, the RAID core's scatter input into
the PRP builder's pacing carry, 0.2 ps slower after the ECO from the coupling
of a re-routed neighbour. ``res_room`` is now the second worst endpoint.

Equivalence
-----------

``make eco1-equivalence`` compares release 1.0's final netlist with the
ECO's (those of run ``release11``), both in functional mode, register by
register:

.. code-block:: text

   compared: 818 outputs, 2036 macro pins, 10924 register and clock gate pairs
   whole comparison: 1 points differ (3 s)
     differs: register u_intake.res_room
   comparison with 1 listed points cut: 0 points differ (2 s)
   netlist equivalence: PASS

``make eco1-equivalence-test`` changes one more gate in the ECO's netlist, an
AND that feeds ``u_prp_builder.fin_status[8]`` made an OR, and the comparison
then fails naming that register. In the sign-off, ``equiv`` proves the ECO's
final netlist equal to the patched RTL's synthesis, and ``rtl`` to the
patched RTL.

Sign-off of run eco1
--------------------

Every check passed but ``record``, because ``runs/signoff.csv`` had no row
for the ECO's configuration yet. The bench of that run was an earlier form of
the bench patch, without the check on the order of completions. Run
``release11`` records the row and runs the final bench.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for flexen_nie_eco1: run once with --record, and commit it

The project's own checks on the ECO's layout found one fault.
``make check-handoff-sdc`` failed 38 of 196 port slacks by 0.82 ps at SS.
The hand-off SDC's reference register and the sign-off's, each the register
nearest the mean clock arrival, were two registers whose early and late
arrivals differ by that much, and registers within 0.05 ps of the mean differ
by up to 1.5 ps. The check now moves each hand-off slack by the two
registers' difference on the hand-off SPEF (doc/integration.rst, "Port slacks
against sign-off"). Release 1.0 and release 1.1 then agree with their
sign-off runs within 0.054 ps.

What was not checked
--------------------

- The patch adds no register, so the clocking of a new register from the
  nearest leaf buffer and its stitching into a scan chain were not written.
  The cone stage stops with an error on a patch that needs them.
- A net of the patched netlist is matched to a release net by random
  simulation. A wrong match would be caught only by the proofs that follow
  (``eco1-equivalence`` and the sign-off's ``equiv``), not by the cone stage.
- Neighbour nets (7 in run ``eco1``) were re-wired by the detailed router,
  which has no way to route only the changed nets. Their new wires are in the sign-off's
  extraction and checks, but the bound on ``nets_rerouted`` allows for them
  by a margin, not by a count made before the run.
- The release cells and nets stay marked dont_touch in the ECO's database,
  so that later ECO stages keep them. No DEF or check reads that mark.
