Design review
=============

The plan went through two reviews before the RTL was written, each working
only from the requirements and the plan. Each row gives the failing case, its
severity, the fix now in the specification, and the run that covers it. Bench runs are named as in the
verification plan (FLEXEN-NIE verification, "Runs"). No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Two CQEs in one beat, two CQ writes before the scanner comes, or a
       write between the scanner's head read and its phase compare. One flag
       set and one clear, so the second CQE is never read and its command
       hangs.
     - Serious
     - The pending flag is set at each committed CQ write and cleared at the
       grant of the head read. The scanner rereads the head until it finds
       the old phase.
     - Bench run ``review`` (three timings), pipeline model in ``make model``
   * - R2
     - SQs at d x 0x800 and CQs at 0xC000 + d x 0x200 put 8 SQs and 14 CQs
       off a page boundary, which Create I/O queue commands refuse.
     - Serious
     - Each drive owns its own window pages (see also case S1 below, which
       moved the CQ to its own page).
     - Bench run ``review`` (address map through every drive's pages)
   * - R3
     - An AR accepted one cycle after a 16-beat AR, or two SQE fetches that
       meet a forced internal write, miss the 4-cycle first-beat bound.
     - Serious
     - The slave accepts an AR only when earlier reads will have presented
       their beats in time and its first macro slot is free. A starved
       internal write takes a slot that no accepted read needs, with
       ``arready`` low until it has.
     - Assertion on every drive read in every run; bench run ``review``
       (back-to-back bursts, ``rready`` stalls, write in mid-burst)
   * - R4
     - A rejected multi-page command keeps its list (and a CID taken early).
       After 32 such rejects every drive stops.
     - Serious
     - A rejected command frees its list when its verdict is given, and the
       CID is allocated only after a good verdict.
     - Bench run ``errors`` (33 rejects, then a 3-page command)
   * - R5
     - A core reset in mid-burst or mid-write, with the drive side not reset,
       breaks AXI, and the engine restarts at SQ tail 0 while the drive's
       head is elsewhere.
     - Serious
     - Both AXI interfaces share ``rst_n`` with their interconnect. Every
       drive comes out of a core reset disabled until firmware re-creates its
       queues and enables it.
     - Bench run ``core_reset``
   * - R6
     - An APB access in flight when ``rst_n`` falls never ends, because the
       ``pclk`` side cannot see the core reset.
     - Serious
     - The core's reset state is synchronized into ``pclk`` and held until the
       bridge acknowledges it. An access that waits or starts during it ends
       with PSLVERR and no effect.
     - Bench run ``core_reset``
   * - R7
     - ``presetn`` falls while a request crosses, and the clk side captures a
       moving address or data.
     - Serious
     - Address, direction and write data are held in ``pclk`` registers that
       load only while req and ack are low, and those cross.
     - Bench run ``apb_reset``
   * - R8
     - The clock windows were planned without the 5% OCV, so bank registers
       and pass-through stages fall outside their limits when derated.
     - Serious
     - All windows are stated as nominal values that meet the limits when
       derated.
     - The clock arrival table of the layout runs
   * - m1
     - The PRP total used the zero-based block count and rejected every data
       command.
     - Minor
     - The total is (NLB + 1) x sector size.
     - Bench run ``errors`` (single-sector and 4 KiB commands, both sizes)
   * - m2
     - With a doorbell stride over 4 bytes the CQ head doorbell went to a
       reserved address.
     - Minor
     - A stride register for each drive.
     - Bench run ``review`` (drive with a larger stride)
   * - m3
     - "Other writes change nothing" could not hold for a CQ write of
       several beats.
     - Minor
     - The 16-byte strobe rule, applied beat by beat (see S5).
     - Bench run ``errors``
   * - m4
     - The remark that the macros fill three fifths of the outline
       contradicts 52% utilization on the plan's reading.
     - Minor
     - The plan states its reading (cells and macros over the core) and the
       macro share that follows.
     - The floorplan stage reports utilization and the macro share

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The CQ at offset 0x800 of a drive's page is not page aligned, so
       Create I/O Completion Queue is refused. A 16-bit window cannot hold 32
       aligned queues.
     - Serious
     - Each drive owns 8 KiB, with the SQ and lists in the first page and the
       CQ at 0x1000. The slave address is 17 bits and the window base is
       128 KiB aligned.
     - Bench run ``review`` (CQ at 0x1000 in every drive's window)
   * - S2
     - A list in a disabled drive's page answers SLVERR to the drive that
       uses it.
     - Serious
     - The PRP-list region is served whatever the state of the drive that
       owns the page.
     - Bench run ``review``
   * - S3
     - A failed drive keeps its commands' lists for ever, the pool empties,
       and every drive stops. A drive cannot be restarted alone.
     - Serious
     - Disabling a drive flushes it: engine completions for its outstanding
       commands, their CIDs and lists freed, its CQ cleared, its pointers
       and phase reset.
     - Bench run ``review`` (flush with 16 outstanding commands, then
       re-enable, and a flush whose command waits for a list that stopped
       drives hold)
   * - S4
     - A core reset in mid-list pairs later commands with the previous
       command's leftover entries.
     - Serious
     - The RAID core's channel logic shares ``rst_n`` and drops untransferred
       commands and entries, so both channels restart at a new command.
     - Bench run ``core_reset`` (reset between two entries of a list)
   * - S5
     - Two CQEs posted together across a 32-byte boundary form a two-beat
       burst, which was refused, and the drive hangs.
     - Serious
     - CQ writes of several beats are accepted, beat by beat in order.
     - Bench run ``review``
   * - S6
     - Tail and head doorbells in one 8-byte write are not aligned 32-bit
       register accesses.
     - Serious
     - Every doorbell is its own 32-bit write.
     - Doorbell format check in every run

Review of the release 1.2 plan
------------------------------

The recovery plan for release 1.2 (a new layout of release 1.1's function)
was read once against the closure record, the plan's clock windows and the
checks of releases 1.0 and 1.1. Each row gives the finding, the fix taken
and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Cover
   * - P1
     - New checks would fail the released builds. ``make signoff`` runs
       ``make checks`` on release 1.0's and ECO 1's databases, and a rule
       against hold buffers between a pin and its port buffer, or a ceiling
       of 4,000 hold buffers, fails both (two buffers on ``rc_sg_data[0]``,
       8,108 in all).
     - The new rules and ceilings run on release 1.2's build alone. The
       checks of 1.0 and 1.1 are as they were.
     - ``scripts/checks.mk`` adds ``check-hold-placement``,
       ``check-cell-ceilings`` and ``check-r12-windows`` only for
       ``RELEASE_LAYOUT=r12`` (since release 1.3, under ``R12_CHECKS``,
       which release 1.2's make takes from ``RELEASE_LAYOUT`` and ECO 2's
       sets). Run ``release12`` passes ``make checks`` on all three
       databases (runs/release12.rst).
   * - P2
     - A rule that looks only between a pin and its port buffer passes
       ``s_axi_wvalid``, whose hold buffers sit between the enable mux and
       the 256 write data registers, where the select passes through them
       (157 ps at SS).
     - The hold repair keeps off the outputs of gates behind a select
       shared by eight or more gates, so the delay goes on the
       ``s_axi_wdata`` branch before the mux. The check fails on a hold
       buffer behind such a select as well as on one on a port net.
     - ``check-hold-placement`` (``scripts/hold_placement.py``). It fails
       on release 1.1 with 176 chains on port nets and 655 behind 21 shared
       selects, 243 of them behind ``s_axi_wvalid``, and on
       ``tests/cases/hold_placement_bad.v`` in CI
       (``make hold-placement-test``).
   * - P3
     - Timing the flow on the sign-off's extraction would not remove the
       input hold gap. The flow's two-corner session takes one hold
       reference register for both corners, 13.7 ps before the sign-off's
       at FF, so every input reads up to 13.7 ps short and gets a buffer.
       The port window gap (29.0 against 40.5 ps) compares different
       registers about different means.
     - The flow counts setup budgets from the register nearest the mean at
       SS and hold budgets from the one nearest the mean at FF, as the
       sign-off chooses each corner's (``flow/r12/references.tcl``). The
       port window is measured over the sign-off's registers and mean.
     - The flow-to-sign-off table in runs/r12.rst, and
       ``check-r12-windows``, which reads the sign-off's SPEF and takes the
       mean over every register.
   * - P4
     - The plan's windows do not agree with one another on the sign-off's
       reading. 30 ps about a mean of 276.6 ps bounds port registers at
       306.6 ps, while the plan lets the pass-through stages reach 314 ps
       and the registers that feed the CQ pair 320 ps. In release 1.1
       stage B reads 323.1 ps late-derated.
     - The windows are restated together for release 1.2 before the tree
       is built, with stage A in the lower part of 250 to 330 ps
       (doc/plan.rst, "Clock windows of release 1.2").
     - ``check-r12-windows`` in ``make checks`` for release 1.2, on the
       sign-off's extraction. It fails on release 1.1
       (``make r12-windows-test``). It also failed on the first release
       run's layout (run ``release12a``, up to 1.6 ps past the stage
       windows), and the tree's leaf windows were lowered for run
       ``r12-7`` (runs/r12.rst).
   * - P5
     - Spare flops off the chains fail the scan check, and clockless ones
       escape the clock figures. The chain check fails on any flop without
       scan outside the reset synchronizers.
     - Spare flops take their clock from the nearest leaf, because they
       stand on the clock net when the tree is built, and sit on the chains
       with D tied low.
     - ``check-scan-chains`` and ``check-scan-shift`` on release 1.2 trace
       and shift all 24 chains with the spare flops in them, and the
       sign-off's clock checks count them.

The targets of the plan were also set again from the class counts. An area
of 8,400 um2 and 57,000 placed cells were not reachable (halving the hold
buffers saves about 342 um2 and 4,108 cells, and spares add 60 to 90 um2),
and a power cut of 1 mW had no power by group behind it. The plan asks for
8,550 um2, 58,000 cells, at most 4,000 hold buffers and power no higher than
release 1.1's, with a table by group.

Review of the ECO 2 plan
------------------------

The plan for release 1.3 (ECO 2, a metal-only change with release 1.2's
spare cells) was read once against the flow's make rules, the sign-off's
checks and the locked bench. Each row gives the finding, the fix taken and
the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Cover
   * - E1
     - Reading release 1.2's open causes would change the database that
       ECO 2 starts from. A mend in ``flow/r12`` changes release 1.2's
       final DEF or its stage stamps, its views then differ in the same
       ``make signoff``, and ECO 2's base layers would be judged against a
       layout that was never signed off.
     - The causes are recorded only (runs/r12.rst, "Open causes read after
       the release"), and each flow fix is written down for the next
       layout. ``flow/r12`` and ``signoff/flexen_nie_r12.toml`` are
       unchanged. Check scripts may be mended, and ``make path-classes``
       was.
     - ``git diff 0824950 -- flow/r12 signoff/flexen_nie_r12.toml`` is
       empty, and the release run of 1.3 rebuilds release 1.2 byte for
       byte and passes its ``[[rebuilt]]`` views (runs/release13.rst).
   * - E2
     - The sign-off's DRC draw may never reach the changed wires. It judges
       a draw of windows by name and seed, and a change of a few dozen nets
       over a few spare clusters touches only a handful of them.
     - Further runs of the sign-off's ``drc`` with other ``--seed`` values,
       until the draws cover every rerouted net. A net that no draw reached
       is listed as not checked.
     - The seeds, windows and nets in runs/eco2.rst, "DRC draws". Two
       windows on the change's nets were never drawn in 25 draws; the
       kit's deck, run by ``make eco2-drc-clips`` on both cut from release
       1.2 and ECO 2, finds no marker that release 1.2 lacks, and that is
       listed as the project's check, not the sign-off's.
   * - E3
     - The CI additions would not fit its time, and the final-netlist
       comparison needs routed databases that CI never builds.
     - CI adds only ECO 2's bench cases and the changed-registers check on
       the synthesized netlists. Mutants, coverage, the final-netlist
       comparison and the gate-level cases run in the full sign-off.
     - ``tests/ci_steps.sh`` (``eco2-bench-cases``, ``eco2-registers``),
       ``make signoff-eco2`` (``eco2-equivalence``,
       ``eco2-equivalence-test``, ``eco2-gate-cases``), and the CI time
       measured idle in the README.
   * - E4
     - Release 1.2's own checks would be skipped on release 1.3, or its
       folder overwritten, because they ran only when the make named
       release 1.2's layout.
     - The three checks run under ``R12_CHECKS``, which release 1.2's make
       takes from its ``RELEASE_LAYOUT`` and ECO 2's make sets, and which
       brings no stage rule. ``make checks`` prints every check it runs and
       its result.
     - ``scripts/checks.mk``, and ``make checks`` on release 1.3 in runs
       ``release13`` and ``release13b``, which list ``check-hold-placement``,
       ``check-cell-ceilings`` and ``check-r12-windows``.
   * - E5
     - Some bench cases cannot fail on release 1.2's function. Writes to
       writable registers already answer OKAY, and writes to read-only
       registers already change nothing.
     - Only the refused-write and ID cases must fail on release 1.2 and
       pass with ECO 2. The accepted-write and unchanged-value cases pass on
       both.
     - ``make eco2-bench-test`` in CI, and ``make eco2-gate-cases-test`` on
       the synthesized netlists.

Before the goals were set, release 1.2's slack at ``u_regs.reg_err`` and
``u_regs.reg_rdata[1:0]`` and the distance from their drivers to the nearest
spares of each kind were read (runs/eco2.rst, "Starting point"), because the
ID change puts spare gates ahead of ``reg_rdata[1:0]`` and no cell may be
added or resized.
