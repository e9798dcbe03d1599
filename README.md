FLEXEN-NIE
==========

FLEXEN-NIE is the NVMe initiator engine of a tri-mode RAID-on-chip
controller. It takes commands and scatter lists from the RAID core, builds
submission queue entries and PRP lists for 16 NVMe drives, rings their
doorbells over a 64-bit AXI4 master, and returns their completions out of
order. The drives fetch entries and lists and post completions through a
256-bit AXI4 slave, and a 288-bit bus with its credit return passes through
the block in exactly two cycles each way. The block is hardened flat in
ASAP7 at 1.0 GHz, with 16 SRAM macros and 56,153 placed standard cells (and
612 spare cells) on a die of 339.77 x 162.00 um.

**Release 1.4 is the signed-off release.** It is release 1.3's function
with ECO 3, laid out anew by release 1.2's flow on the same outline and pins,
and was built and signed off from a clean checkout of commit a1aa5a5 (run
`release14d`, [runs/r14.rst](runs/r14.rst),
[runs/release14d.rst](runs/release14d.rst)). The whole sign-off and the
release run end SIGNOFF PASS, and every check of the project passes. ECO 3 mends three faults of release
1.3's function, as patches in `eco/` on top of ECO 1 and ECO 2:

- A flush no longer waits for a command that waits behind another drive's
  command. Such a command of a disabled drive gives up at once with 0x0008,
  and flushes of several drives take turns, so a flush ends even while
  stopped drives hold every PRP list.
- The ten ready and valid outputs of the RAID core and AXI ports are low at
  every `clk` edge at which `rst_n` is low, the first included.
- The core reset state is a handshake with the APB bridge, so an APB access
  that waits or starts during a core reset, however short, ends with PSLVERR
  and no effect, and no access ends with PSLVERR while its write takes effect.
  An access that starts just after a reset ends can also be refused, and a
  write served just before `rst_n` falls can still end OKAY
  ([doc/interface.rst](doc/interface.rst), "Core reset").

Release 1.4's LEF equals release 1.3's byte for byte, so it can take
release 1.3's place in the chip, and its views are committed as
`views/flexen_nie_r14*`. The interface note states release 1.4's rules;
where release 1.3's differ, runs/r14.rst ("Faults and repairs") says how.
`make signoff` builds and signs off release 1.4 alone. The scripts and configurations of the earlier releases stay
in the tree, outside the build and CI: releases 1.0 to 1.3, and the ECO layouts of
releases 1.1 and 1.3, are built and signed off by `make -j 2 signoff` at
commit 834230c, as run `release13b` did.

**Release 1.3** is release 1.2 with ECO 2, made as a metal-only change on
release 1.2's routed database with its spare cells, and built and signed off
from commit 834230c ([runs/eco2.rst](runs/eco2.rst),
[runs/release13.rst](runs/release13.rst)). A write to a register without a
writable bit (ID, STATUS, UNEXPECTED, DB_ERRORS, REJECTS and every drive's
STATE) now ends with PSLVERR, and ID reads 0x4E490002
([doc/interface.rst](doc/interface.rst), "Registers"). Fourteen spare gates
in six clusters carry the change on 35 rerouted nets. No cell was added,
removed, moved or resized, fill stays, and only M1 to M5 and V1 to V4
change: V0, V5, M6 to M9, V6 to V9 and Pad are release 1.2's, and the
sign-off's `[frozen]` table names each of them. Its LEF equals release
1.2's, and its views are committed as `views/flexen_nie_eco2*`.

**Release 1.2** is release 1.1's function laid out anew on the same outline
and pins, built and signed off from commit 0824950
([runs/r12.rst](runs/r12.rst), [runs/release12.rst](runs/release12.rst)).
Release 1.1 carried 8,108 hold buffers and 6,611 setup repair cells with
+50 ps of setup left. Release 1.2 removes their causes: scan chains are
stitched again along the clock tree's leaves, the flow counts port budgets
from the sign-off's reference register at each corner, hold buffers keep off
port nets and off the paths of shared selects, and the placer no longer
keeps the buffers of its timing-driven passes. It holds 3,618 hold buffers
and 56,153 cells, and it carries 612 spare cells for metal-only changes
(doc/integration.rst, "Spare cells"). Its LEF equals release 1.1's, so it
takes release 1.1's place in the chip, and its own views are committed as
`views/flexen_nie_r12*`.

**Release 1.1** is release 1.0 with ECO 1, a patch in `eco/` made as an ECO
on release 1.0's routed database ([runs/eco1.rst](runs/eco1.rst)): a command
waiting for SQ room or a command ID gives up the wait when its drive is
disabled and completes with status 0x0008. `rtl/` and `tb/` stay as
released, and `make` still rebuilds releases 1.0 and 1.1 byte for byte.

| Release | Built and signed off from | Run record |
|---|---|---|
| 1.0 | b1efc83 | [runs/release.rst](runs/release.rst) |
| 1.1 (1.0 with ECO 1) | 3bcf4c7 | [runs/release11.rst](runs/release11.rst) |
| 1.2 (1.1's function laid out anew, with spares) | 0824950 | [runs/release12.rst](runs/release12.rst) |
| 1.3 (1.2 with ECO 2, metal only) | 834230c | [runs/release13.rst](runs/release13.rst) |
| 1.4 (1.3's function with ECO 3, laid out anew) | a1aa5a5 | [runs/release14d.rst](runs/release14d.rst) |

![Release 1.4 as built, run release14d](doc/images/r14.png)

Release 1.4 as built, drawn as release 1.2's picture below by
`make r14-picture` from the final DEF of run `r14-4`, which run
`release14c` and `release14d` rebuilt byte for byte (final DEF and netlist SHA-256
9f985f96... and 2e6e69a7...).

![ECO 2 on release 1.2, run eco2-7](doc/images/eco2.png)

ECO 2 on release 1.2: the 14 spare gates it wires (blue), the three
registers it feeds (green) and its 35 rerouted nets, with zooms on the
spares beside `reg_err` (A), those of cluster `c06_r1` between the two
(B), and those beside `reg_rdata[1:0]` (C). Drawn by `make eco2-picture` from
the final DEFs of run `eco2-7`, which runs `release13` and `release13b`
rebuilt byte for byte.

![Release 1.2 as built, run release12](doc/images/r12.png)

Release 1.2 as built. The seven 256x128 macro pairs stand along the north
edge with their west (W) and east (E) halves on either side of a channel, the
CID pair sits in the logic band, and the placed cells are shaded grey-blue by
their share of each 3.24 um square. Pins are marked along the die edge in one
colour per interface, and the top signal routing is drawn faintly, M6 in
green and M7 in orange. Drawn by `make r12-picture` from the final DEF of
run `r12-7`, which run `release12` rebuilt byte for byte.

Targets and results
-------------------

Release 1.4's figures, those of the signed-off release, are in the second
table below.

The first table gives release 1.3's figures, from run `release13b`: a clean checkout of
commit 834230c with an empty build folder, `make -j 2 signoff` (releases 1.0,
1.1, 1.2 and 1.3, each built to GDS and views, with the whole sign-off,
`--record`, and the project's own checks), and then
`signoff run signoff/flexen_nie_eco2.toml --release`, recorded in
[runs/release13.rst](runs/release13.rst). The release 1.2 column is run
`release12`'s, which run `release13b` rebuilt byte for byte. Releases 1.0,
1.1 and 1.2 passed again in the same run with their figures unchanged.
Figures that rest on the SRAM macros' typical-only views are estimates.
Where a target holds in `func` and `shift` alike, both modes were measured.

| Target | Limit | Release 1.2 | Release 1.3 | Met |
|---|---|---|---|---|
| Setup, func, SS with 5% OCV and 30 ps uncertainty (goal of 1.2 and 1.3: 25 ps) | 0 ps | +39.7 ps | +39.7 ps | yes |
| Setup, shift, SS | 0 ps | +7.39 ns | +7.39 ns | yes |
| Hold, SS / TT / FF, 10 ps uncertainty, both modes | 0 ps | +26.1 / +15.8 / +8.3 ps | +26.1 / +15.8 / +8.3 ps | yes |
| Port budgets (pass-through, RAID core, AXI, APB) | 500, 400, 450 ps, 4 ns | held by the sign-off's sdc check | held by the sign-off's sdc check | yes |
| Port registers' spread about the mean arrival (sign-off), both modes | 50 ps | 30.7 ps | 30.7 ps | yes |
| Port registers within 35 ps of the mean over all registers (plan, restated for 1.2) | 35 ps | 30.7 ps | 30.7 ps | yes |
| Pass-through stage A, from the mean (plan, restated for 1.2) | -30 to +20 ps | +9.2 to +17.7 ps | +9.2 to +17.7 ps | yes |
| SRAM clock pins on the sign-off's extraction (plan, restated for 1.2) | 255 to 300 ps | 273.1 to 291.7 ps | 273.2 to 291.7 ps | yes |
| Slave write data registers, from the mean (plan, restated for 1.2) | within 35 ps | +15.9 to +24.0 ps | +15.9 to +24.0 ps | yes |
| Insertion delay to every flop and SRAM clock pin, late-derated, func and shift | 350 ps | 335.5 ps | 335.5 ps | yes |
| Skew over the same pins, late-derated, func and shift | 80 ps | 63.4 ps | 63.4 ps | yes |
| Pass-through stage arrival, func and shift | 250 to 330 ps | 252.9 to 306.4 ps | 252.9 to 306.5 ps | yes |
| Hold buffers (1.2's own check) | 4,000 | 3,618 | 3,618 | yes |
| Hold buffers between a pin and its port buffer, or behind a shared select (1.2's own check) | none | none | none | yes |
| Hold buffers, share of cell area | under 10% | 3.67% | 3.67% | yes |
| Standard cells without taps, fill and spares (1.2's own check; plan about 48,000, ceiling 96,000) | 58,000 | 56,153 | 56,153 | yes |
| Cell area, spares included (goal of 1.2 and 1.3) | 8,550 um2 | 8,423.6 um2 | 8,423.6 um2 | yes |
| Power (goal of 1.2 and 1.3, estimate) | 115.0 mW | 114.49 mW | 114.49 mW | yes |
| SLVT, share of cells | at most 32% | 5.39% | 5.39% | yes |
| Static IR drop per rail (estimate) | 3% | 2.31% | 2.31% | yes |
| Scan chains | 24, at most 500 flops | 24, 87 to 474 flops, shift simulated | 24, 87 to 474 flops, shift simulated | yes |
| Spare cells (plan about 1%, within about 20 um) |  | 612 (1.1%), every point of the band within 18.5 um | 612, 14 wired by ECO 2 and 598 left | yes |
| Utilization at the floorplan | 52% | 52.0% at the floorplan, 54.8% routed | 52.0% at the floorplan, 54.8% routed | yes |
| Die area, fixed at the RTL freeze (goal) | 55,000 to 55,100 um2 | 55,042 um2 | 55,042 um2 | yes |
| Outline, pins and pin order against the release before (frozen) | no change | no change | no change | yes |
| Cells added, removed, moved, resized by ECO 2 (frozen, goals) | 0 | | 0, 0, 0, 0 | yes |
| Nets rerouted by ECO 2 (goal derived from the cut) | 35 | | 35 | yes |
| Base layers, clock tree and every mask but M1 to M5 and V1 to V4 (V0, V5, M6 to M9, V6 to V9, Pad) against release 1.2 (frozen) | no change | | no change | yes |
| Cycles per submission / completion | at most 8 | 6.83 / 6.82 | 6.83 / 6.82 | yes |
| PRP entries per lane and cycle (2 lanes) | at least 0.95 | 1.00 | 1.00 | yes |
| DRC, LVS, routing | clean | clean | clean | yes |
| Line and branch coverage | 90% | 99.6% and 99.1% | 99.6% and 99.1% | yes |
| Mutants caught, all modules / control logic | 85% / 70% | 27 of 30 / 20 of 20 | 27 of 30 / 20 of 20 | yes |
| Liberty views against flat timing, every bus, SS / TT / FF | 2 ps or 1% | within 0.63 ps | within 0.63 ps | yes |
| Hand-off SDC against the sign-off's port slacks, both modes, SS and FF | 0.25 ps | within 0.046 ps | within 0.026 ps | yes |

Release 1.4, run `release14d`: a clean checkout of a1aa5a5 beside the locked
files with an empty build folder, `make -j 2 signoff SIGNOFF_FLAGS=--record`
(43 minutes, with `make checks`, `check-handoff-sdc`, `check-views`,
`check-pins` and `r14-lef-check`), then
`signoff run signoff/flexen_nie_r14.toml --release`. Figures that rest on the
macros' typical-only views are estimates.

| Target | Limit | Release 1.4 | Met |
|---|---|---|---|
| Sign-off command, whole run / release run | SIGNOFF PASS | SIGNOFF PASS, 30 passed / SIGNOFF PASS, 31 passed | yes |
| Setup, func, SS (goal 25 ps) / shift, SS | 0 ps | +53.4 ps / +7.36 ns | yes |
| Hold, SS / TT / FF, both modes | 0 ps | +24.1 / +15.8 / +7.1 ps | yes |
| Port registers' spread about the mean arrival (sign-off) | 50 ps | 24.5 ps | yes |
| Pass-through stage arrival, early and late derated, func and shift (requirements) | 250 to 330 ps | 252.8 to 310.3 ps | yes |
| Port registers within 35 ps of the mean over all registers (plan, restated for 1.2) | 35 ps | 24.5 ps | yes |
| Slave write data registers, sign-off's extraction (plan, restated for 1.2) | 240.4 to 310.4 ps | 288.3 to 299.9 ps | yes |
| Pass-through stage A and B, SRAM clock pins, sign-off's extraction (restated for 1.2) | stage A to 295.4, stage B to 310.4, SRAM 255 to 300 ps | stage A 282.3 to 294.7, stage B 285.7 to 294.4, SRAM 274.1 to 290.3 ps | yes |
| Insertion delay / skew, late-derated, func and shift | 350 / 80 ps | 337.5 / 65.8 ps | yes |
| Hold buffers (1.2's own check), share of cell area | 4,000, under 10% | 3,339, 3.50% | yes |
| Standard cells without taps, fill and spares (1.2's own check) | 58,000 | 56,271 | yes |
| Cell area, spares included (goal) | 8,550 um2 | 8,369.8 um2 | yes |
| Power (goal, estimate) | 115.0 mW | 113.73 mW | yes |
| Static IR drop per rail (estimate) | 3% | 1.77% | yes |
| SLVT, share of cells | at most 32% | 5.52% | yes |
| Scan chains | 24, at most 500 flops | 24, 88 to 474 flops, shift simulated | yes |
| Reset with no unknown control output, netlist from X | none | none | yes |
| Outline, pins, pin order against release 1.0's floorplan (frozen) and LEF against release 1.3's | no change | no change, LEF equal byte for byte | yes |
| Cycles per submission / completion; PRP entries per lane and cycle | at most 8; at least 0.95 | 6.83 / 6.82; 1.00 | yes |
| DRC, LVS, routing | clean | clean | yes |
| Line and branch coverage | 90% | 99.5% and 99.3% | yes |
| Mutants caught, all modules / control logic | 85% / 70% | 28 of 30 / 20 of 20 | yes |
| Liberty views against flat timing; hand-off SDC against the sign-off's port slacks | 2 ps or 1%; 0.25 ps | 360 figures within 2 ps or 1%; within 0.062 ps | yes |

Insertion delay, skew, the pass-through window, hold buffers, cells and SLVT
are measured by `make checks` on the router's extraction, in each mode in a
session of its own. The restated windows are measured by `make checks` on
the sign-off's SPEF (`check-r12-windows`), over the port registers that the
sign-off counts and the mean over every register. The windows of release 1.0's
plan that release 1.2 restates are in doc/plan.rst ("Clock windows of
release 1.2").

Cells and paths by class
------------------------

`PRP_LANES` is 2. The planned 48,000 cells compare with release 1.2's 56,153
placed standard cells without taps, fill and spares, 17% over the estimate
(62,063 and 29% in release 1.1). `make cell-classes` on the final DEFs of runs
`release11` and `release12`:

| Class | 1.1 cells | 1.1 um2 | 1.2 cells | 1.2 um2 |
|---|---|---|---|---|
| Logic from synthesis and of ECO 1 | 31,455 | 3,101.8 | 31,468 | 3,098.8 |
| Scan flops (the mux is in the cell) and reset synchronizer flops | 10,908 | 3,976.2 | 10,908 | 3,976.2 |
| Clock gates | 16 | 5.5 | 16 | 4.6 |
| Clock tree buffers | 1,487 | 199.3 | 2,089 | 267.7 |
| Hold buffers | 8,108 | 675.5 | 3,618 | 308.7 |
| Setup repair | 6,611 | 529.3 | 3,414 | 253.7 |
| Slew and capacitance repair | 1,372 | 137.7 | 2,530 | 270.0 |
| Port buffers | 1,742 | 152.4 | 1,746 | 152.8 |
| Tie cells | 364 | 15.9 | 364 | 15.9 |
| Total | 62,063 | 8,793.5 | 56,153 | 8,348.5 |
| Spare cells | | | 612 | 75.1 |
| Taps, not counted above | 4,568 | 133.2 | 4,568 | 133.2 |

The record of release 1.2 (runs/r12.rst) gives the hold buffers and worst
paths by class of both releases, power by group, and the router's slacks
beside the sign-off's. The closure record (runs/closure.rst) does the same
for release 1.0 in more depth.

Status
------

Release 1.4 is **signed off**: run `release14d` built it from a clean
checkout of a1aa5a5, byte for byte as the working run `r14-4`, and ends
SIGNOFF PASS in the whole sign-off, goals included, and in
`signoff run signoff/flexen_nie_r14.toml --release`
([runs/release14d.rst](runs/release14d.rst)). `make checks`, release 1.2's
own checks included, `check-handoff-sdc`, `check-views`, `check-pins` and
`r14-lef-check` pass on the same build, and `signoff/pending` is empty. The
first release run, `release14` on f3cbfec, failed two of the project's
checks on its clock windows; the ECO stage's clock window passes mend them
(runs/r14.rst, "Clock windows"). Run `release14c` signed off the same
layout at 6794d27, with the bench before `flush_held_drive` took every drive
in turn ([runs/release14c.rst](runs/release14c.rst)). CI (`.ci/run`, 15
steps) passes on a clean clone of a1aa5a5 with an empty HOME in 15 min 3 s,
with run `release14d` running beside it (the longest steps: ECO 3's function
checks 334 s, release 1.4's early sign-off 188 s, the bench 167 s, release
1.0's early sign-off 141 s). The commits after a1aa5a5 change records,
documents, `.gitignore` and the unit benches' helpers (one task for each
piece of their setup that ECO 3's checks had copied), which no build or
sign-off step reads. CI passes on e5bbfc6 too, 15 steps in 13 min 37 s, and
on 0353f98 in 14 min 50 s.

Release 1.3 was **signed off** by run `release13b`, which ends SIGNOFF PASS in the
whole sign-off of all four configurations, releases 1.0, 1.1, 1.2 and 1.3,
goals included, and in `signoff run signoff/flexen_nie_eco2.toml --release`
([runs/release13.rst](runs/release13.rst)). `make checks`,
`make check-handoff-sdc`, `make check-views` and `make check-pins` pass on
all four databases, release 1.2's own checks included on releases 1.2 and
1.3, and `signoff/pending` is empty. The same run rebuilt releases 1.0, 1.1
and 1.2 byte for byte and signed them off again, and rebuilt release 1.3
byte for byte as run `release13` (commit 2370349) had built it; that run
passed too, but its `[frozen]` table did not name V5, V0 and Pad, which
the change also kept. CI (`.ci/run`, 15 steps) passes on a clean clone
with an empty HOME, in 13 min 10 s on 1d1d1fc on a machine that ran
nothing else (the longest steps: ECO 1's function checks 202 s, release
1.2's flow to the scan stitch with its early sign-off 190 s, release 1.0's
function checks 176 s, its early sign-off 141 s). An earlier run of the
same commit on the same machine took 26 min 29 s, each long step about
twice as long; what slowed it was not found. No step had to move out of
CI for its time. The commits after 834230c change tests
that no build or sign-off step reads (the unit benches' `+eco2`,
`make eco2-unit-test` and its CI step), one make variable that the
mask check `make eco2-layers` and its self-test now share (the same report,
run on the working build), the DRC clip check on the two windows that no
draw reached (`make eco2-drc-clips`, its self-test and
`scripts/drc_clips.py`, which no build or sign-off step reads), documents
and records.
The RTL is frozen at c4ed982 (doc/plan.rst, "RTL freeze"), and later changes
are ECOs made by patches in `eco/`. The outline is fixed in the floorplan's
settings at the core of 335.45 x 157.68 um that 52% of the frozen scan
netlist gave.

Closed:

- Specification, interface, design review and integration notes, the Python
  reference model and two Rumur models (`make model`), which now hold the
  give-up of SQ room and command ID waits and fail without it at the sizes
  where they found the hang.
- RTL of every unit at full size, with `PRP_LANES` = 2 chosen by a trial
  synthesis of one to four lanes, and ECO 1 as a patch.
- The self-checking bench: eleven runs and, for release 1.1, the five runs of
  ECO 1, every review finding covered, line and branch coverage over 99%,
  27 of 30 and 20 of 20 mutants caught, bounds on intake rate, `arready` and
  the order of list takes that catch the three performance mutants
  (`make bench-bound-test`), the ECO's cases failing on release 1.0
  (`make eco1-bench-test`), and gate-level runs on the synthesized and final
  netlists.
- Layout to GDS with scan, clock tree, routing, an ECO stage and fill, on the
  fixed outline, and ECO 1 on the routed database with every release cell in
  place. Every check of the sign-off passes, and so do the project's own
  checks, in both modes. `make eco1-equivalence` proves the two final
  netlists equal but at the one register that the patch changes.
- Release 1.2: the layout of release 1.1's function with its hold buffers
  and setup repair cells more than halved at their causes, the flow's port budgets counted
  as the sign-off counts them, scan chains along the clock leaves, hold
  buffers on the branches that need them (`check-hold-placement`), restated
  clock windows held on the sign-off's extraction (`check-r12-windows`),
  612 spare cells for metal-only changes, and one shared file for what the
  three sign-off configurations have in common.
- Release 1.3 (ECO 2): the patch and its bench cases, which fail on
  release 1.2's function where they should (`make eco2-bench-test`, in
  CI), a cut into release 1.2's routed netlist found by a script and proved
  by the sign-off's `equiv` and by `make eco2-equivalence` (seen failing on a
  wrong cut), 14 spare gates wired in metal alone with every mask but M1 to
  M5 and V1 to V4 kept and named in `[frozen]` (`make eco2-layers`, which
  fails on a list that leaves an unchanged mask out or names a changed one,
  `make eco2-layers-test`), the gate-level cases on the final netlist, the
  register and smoke unit benches with release 1.3's expectations
  (`make eco2-unit-test`, in CI), and release 1.2's own checks on its
  database.
- ECO 3 and release 1.4: the RTL
  patch and its bench cases, each failing on
  release 1.3's RTL and passing on ECO 3's (`make eco3-bench-test`, in CI),
  with a listed miss below; the unit benches of the register block, bridge,
  intake, scanner, reset synchronizer and top on ECO 3's copy with `+eco3`,
  whose new checks fail on release 1.3's RTL or on scratch mutants
  (`make eco3-unit-test`, in CI); the sign-off's function checks on the
  patched copy (`make eco3-mutants`, in CI); the layout by release 1.2's flow with a
  hold repair in shift mode on the routes and no scan chain ending on a
  register that feeds a macro; its LEF equal to release 1.3's
  (`make r14-lef-check`); the ECO stage's clock window passes, which hold
  stage A inside the requirements' pass-through window and the slave's
  write data registers inside release 1.2's restated window; and the
  interface note's rules on flushes, resets and the seven points it left
  open.
- Release 1.2's open causes, read on its databases with its flow unchanged
  (runs/r12.rst, "Open causes read after the release"), and
  `make path-classes` mended to count the SRAM clock pins in the mean as the
  sign-off does (0.00 ps from the sign-off on releases 1.1 and 1.2).
- Hand-off of all four releases: GDS, LEF in the stated pin order (checked
  against the routed DEF), Liberty at SS, TT and FF (checked against flat
  timing), stand-alone SDCs for `func` and `shift` (checked against the
  sign-off's port slacks), netlist and SPEF, and measured boundary timing for
  every interface ([doc/boundary_timing.rst](doc/boundary_timing.rst), from
  release 1.2's database).

Open and weak:

- Stage A's latest register lies 0.7 ps inside its restated window (mean
  + 20 ps) on the sign-off's extraction, and its earliest 2.8 ps inside the
  requirements' early-derated 250 ps on the router's. The ECO stage's
  window for it (281 to 291 ps on the routes) leaves no more room, since the
  delay buffers that the leaves at the south end of the west strip need
  put them at 290 to 293 ps at their fastest sizes.
- Two mutants survive the sign-off's draw, and by reasoning neither can
  change an output: a lost reset of the PRP builder's `pace_pending`, and
  bit 1 of the APB bridge's hold count while `presetn` is high
  (doc/verification.rst, "ECO 3"). No proof of either was run, and the
  sign-off's own did not replace them. The two that survived in ECO 3's
  logic are caught by `flush_held_drive` and `lone_give_up`, which run
  inside `give_up`; the first takes every drive in turn behind a held one.
- ECO 3's bench run `apb_reset_response` fails, as listed: a write that the
  register block served just before `rst_n` falls can end OKAY when its
  acknowledge reaches `pclk` ahead of the reset state (209 of 551 cases), so
  the rule that every access waiting during a core reset ends with PSLVERR
  holds only with the exception the interface note now states. The write's
  value is cleared by the reset. An access that starts just after a core
  reset ends can be refused. Both follow from the crossing and were not
  removed. No committed run holds `presetn` low across the end of a core
  reset or times how late such a write ends; the interface note's rules for
  both were swept only in a scratch copy of the bench.
- The top-level bench cannot see the register block's state for a reset
  that meets an old acknowledge (RESYNC). A scratch copy that read it found
  1,359 of the 3,378 cases of `apb_reset_twice` there, so a change of timing
  could move the sweep off it without a failure. The register block's unit
  bench drives that case by hand, but no unit bench runs two close resets
  through the bridge.
- A command of a disabled drive that gave up its wait no longer holds the
  flush, so its 0x0008 can reach `rc_cpl` after the flush's completions.
  The interface note leaves that order free. The order of the two flushes
  and the commands between them in `flush_two_drives` is printed, not
  checked.
- A scratch mutant that drops `!reg_req` from the bridge's `reset_ack`
  survives the unit benches and is argued equivalent, not proved.
- The PRP_LANES 4 exception in "Rates" and the bound on when an ID is free
  were read from the RTL and are not tested; the bench runs at two lanes.
- Release 1.4 holds release 1.2's restated windows with the same flow, so
  release 1.2's open points on hold buffers, pass-through bands, IR drop and
  the router's readings below apply to it as well; their figures for release
  1.4 are in the table above.
- Release 1.2 holds 3,618 hold buffers against its ceiling of 4,000, more
  than the 2,800 that the record derived class by class (runs/r12.rst,
  "Targets"). The same flow gave 2,525 with the placer's own pins and 3,890
  with release 1.0's, which the frozen outline and pins require: with those
  pins the tree came out 13 ps faster and the restated windows slowed
  registers with delay buffers. That cause is measured but not removed.
- The pass-through stages sit in narrow bands. Stage A can come no lower
  than the early end of the pass-through window allows (252.9 ps
  early-derated against 250), and no higher than 20 ps after the mean on the
  sign-off's extraction (17.7 ps), so its inputs still need hold buffers.
  The flow sizes these leaves on its placement estimate and allows 15 ps
  for the routes to read lower. On the sign-off's extraction stage A read
  13 to 15 ps lower, but stage B, sized last, only about 6 ps lower at its
  end. The first layout built to the restated windows (run `release12a`)
  therefore missed them by up to 1.6 ps, and the leaf windows were then
  lowered by the amounts read; why stage B's leaves read differently is not
  established.
- Power is 114.49 mW in release 1.2 against the goal of 115.0 mW, 0.51 mW
  of margin, and 44.0 mW of it is the macros' stated power (estimate).
  Static IR drop rose from 1.20% to 2.31% (estimate, under the 3% limit).
  The drop is on VSS at the north-west corner of the core, where release
  1.2's global placement packed 202 of the 288 west-strip stage A registers
  and 823 hold buffers into the top 10 um of the strip, so the corner draws
  4.6 times what it did in release 1.1; why the placer packed them there was
  not traced (runs/r12.rst, "Open causes read after the release").
- Release 1.2's setup margin is +39.7 ps, on `u_prp_builder.byte_high[1]`
  into `byte_overflow`, against +74.6 ps in run `r12-6`. The tree stage's
  new windows changed the tree, and the global route stage's setup repair,
  which sizes every cell together, then swapped six cells of that chain to
  slower thresholds (+45.1 ps); its placement and a resized leaf buffer did
  the rest. The fix (a setup margin for that repair, or sizing failing paths
  only) is written down for the next layout, not made.
- The pass-through inputs and the AXI slave ports kept their hold buffers
  (1,170 against 1,092, and 1,169 against 1,179), where the record derived
  about 300 and 330 fewer. Nearly all of release 1.2's saving is on scan
  paths (279 against 4,672). See runs/r12.rst, "Results".
- The router reads the setup of output-port paths 19 to 41 ps below the
  sign-off. The cause is the reference register: the sign-off times an
  output budget's capture at the reference register's late arrival, and
  the router at its early arrival less a credit of shared-trunk pessimism
  (29.7 of 36.9 ps on `s_axi_rdata[149]` at SS; its own extraction adds the
  rest). The flow therefore repairs those paths with margin that the
  sign-off does not need. It reads hold on the pass-through inputs 0.5 to
  6.2 ps better than the sign-off at FF, and on three SRAM write-data pins
  about 11 ps better, so its repair leaves those paths less margin than it
  means to.
- The router times inputs of one gate that share a net as switching
  together, and the sign-off's timer does not. On release 1.2's 8,265 timed
  such gates the worst hold at FF is 26.2 ps on the sign-off's reading and
  17.7 ps on the router's, so none fails on either. Which timer is right is
  not settled; the hand-off views follow the sign-off's timer.
- ECO 2's cut is the cheapest that its bounded search found (three levels,
  three candidates a step), not a proven minimum, and it judges nets by
  random and swept patterns, which only the proofs after it confirm. Its
  delay model (40 ps a gate, 1.2 ps an um) is a screen: run `eco2-6` passed
  it and missed by 89.9 ps, and only the router's timing of the wired
  result and the sign-off judge the paths. `reg_err`'s change takes seven
  spares across five clusters, with a detour to `c02_r1`, because each
  cluster has one AND2 and one OR2.
- ECO 2's DRC rests on the sign-off's draw and twelve further draws (seeds
  1 to 12), whose windows reached all 35 rerouted nets and 47 of the 49
  windows that the change's wiring touches. No draw reached the other two:
  seeds 8 to 12 drew neither, and neither did seeds 13 to 24, whose runs were
  stopped once their windows were cut. The sign-off's deck has therefore not
  judged them. `make eco2-drc-clips` runs the kit's deck on both, cut from
  release 1.2's GDS and from ECO 2's, and finds no marker that release 1.2
  lacks (one window has changed M3, V3 and M4 shapes, the other none);
  `make eco2-drc-clips-test` shows it failing on an added M2 sliver. That is
  the project's check, not the sign-off's (runs/eco2.rst, "DRC draws").
- `reg_err`'s change reads the load mux of `access_write`, which also
  carries `u_apb_bridge.reg_write` from `pclk`. The decode term blocks it
  logically and the bridge holds it through every access, and the sign-off
  lists the path as a qualified crossing and times it under its 1 ns
  maximum delay (556.9 ps of slack at SS), but the RTL has no such
  structural path. The cut does not yet keep its nets to the registers
  that the new function reads.
- The bank registers that feed the SRAMs follow their SRAM pins down in
  release 1.2. The plan gives their window only against the SRAM pins, and
  no check holds them to a figure of their own.
- The path class tables in runs/r12.rst stand as `make path-classes`
  printed them before it was mended. The corrected figures (hold at FF
  0.7 ps lower in four classes on release 1.2) are in that record. The
  correlation table's reference column names the register that the hand-off
  SDC takes, not the one that the flow took.
- In `flow/r12/cts.tcl` each pass-through leaf window is written twice and
  the threshold of `remove_late_delays` is derived from stage A's window by
  hand. It is left as signed off, and the next layout's flow should set each
  once.
- Releases 1.0 and 1.1 keep their hold buffers ahead of port buffers and
  enable muxes (62 ps on `rc_sg_data[0]`, 157 ps on `s_axi_wvalid` at SS),
  their port spread of 40.5 ps (sign-off's reading, limit 50 ps), and the
  SRAM clock pins outside the plan's 275 to 290 ps on the sign-off's
  extraction (288.2 to 297.5 ps nominal in release 1.0's closure record,
  runs/closure.rst; 282.5 to 293.0 ps midway between early and late at SS
  on release 1.1, as `check-r12-windows` reads them). Release 1.2 removes these; the older releases
  stay as signed off.
- The split of the read return register that was proposed against the
  congestion at the centre of the macro row is not made, since routing
  closes clean without it (1,410 tracks of global-route overflow in
  release 1.2, 262 in release 1.0).
- The pipeline Rumur model runs at SQ depth 3 and CQ depth 4, and at an SQ
  of two entries and one command ID for the give-up. It checks progress only
  as a possibility, takes the list before the room wait where the RTL does
  the reverse, and the plan lists what else it leaves out.
- ECO 1: the bench case `room_edge` passes on release 1.0 too, because there
  the room that comes free lets the command reach the verify stage's second
  ENABLE check. `cid_edge` places its event by cycle offsets found with a
  probe, and would stop hitting the disable cycle silently if a latency
  changed. The ECO matched nets of the patched netlist to release nets by
  random simulation, which only the proofs after it confirm, and its bound on
  re-routed nets allows a margin for neighbours that the router re-wires.
  `res_room` keeps 53.9 ps of setup at SS, against 59.9 ps before.
- The hand-off SDC's reference register is the one nearest the mean clock
  arrival, and registers that close to the mean differ by up to 1.5 ps in
  their early and late arrivals. `make check-handoff-sdc` allows for the
  difference between the SDC's register and the sign-off's, which it
  measures, so the SDC's figures can lie up to that much from the
  sign-off's own reference.
- Three mutants survive, listed in doc/verification.rst with the reason that
  no run fails on each. No bound is stated on how long a CQE write may wait
  behind drive reads, and the intake rate and list order are checked only in
  directed cases.
- DRC judges a draw of windows, not the whole die (116 of 578 windows a run).
- Not judged by any check: the macros' inside (no layout in the kit). The
  boundary timing leaves out the resets, the test pins and shift mode, and
  the hand-off SDC check leaves out the typical corner.
- OpenSTA reading the kit's Liberty as it stands drops the registers behind
  the clock gates in shift mode, because of a `when` condition on the gate's
  clock arc. The project's own scripts read a copy without it, and the
  integration note says so.

Flat timing across a hierarchy does not apply, since the block is one flat
level.

Using the repository
--------------------

The test command, which CI runs on every landing, is:

    make ci

It runs the unit benches, the reference model's tests, the sign-off's
design, bench and mutant checks on `rtl/`, the bench's bound checks on
mutated RTL, release 1.0's flow through global placement with its checks and
the outline test, equivalence of the placed netlist to the RTL, the early
sign-off on the placed design, ECO 1's and ECO 2's bench cases on the RTL
before and after each, ECO 2's register and smoke unit benches, the
sign-off's design, bench, coverage and mutant checks on ECO 3's patched copy
(`make eco3-mutants`), ECO 3's bench cases on release 1.3's RTL and ECO 3's
with its listed miss (`make eco3-bench-test`), the hold-buffer placement
check seen failing and passing on its cases, and release 1.4's flow through
the scan stitch with its early sign-off (`make r14-early`). Release 1.4's
layout, gate-level runs and the rest of its sign-off run in `make signoff`.
Other targets:

| Target | Does |
|---|---|
| `make signoff` | Builds release 1.4 from ECO 3's synthesis to GDS and the views, runs its whole sign-off (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), then `checks`, `check-handoff-sdc`, `check-views`, `check-pins` and `r14-lef-check` (`signoff-r14`). At commit 834230c it built and signed off releases 1.0 to 1.3 instead, and their targets below (`signoff-layout`, `signoff-eco1`, `signoff-r12`, `signoff-eco2` and those they call) are kept as they ran there, outside the build and CI |
| `make r14-final`, `r14-gds`, `r14-views`, `r14-views-commit`, `r14-picture`, `r14-spares-list` | Release 1.4: release 1.2's stages on ECO 3's netlist, with the shift hold stage on the routes, then its GDS and views (committed as `views/flexen_nie_r14*`), its picture and its spare list |
| `make eco3-src`, `eco3-synth`, `eco3-bench-test`, `eco3-mutants` | ECO 3: the patched copy, its synthesis, the bench cases on release 1.3's and ECO 3's RTL with the listed miss, and the sign-off's function checks on the copy |
| `make eco2-final`, `eco2-gds`, `eco2-views`, `eco2-views-commit` | ECO 2: the patched copy, its synthesis, the changed registers, the arrivals and the cut (`eco2-cut`), and the wiring of the spares on release 1.2's database, then its GDS and views (committed as `views/flexen_nie_eco2*`) |
| `make eco2-layers`, `eco2-layers-test`, `eco2-equivalence`, `eco2-equivalence-test`, `eco2-bench-test`, `eco2-unit-test`, `eco2-gate-cases`, `eco2-gate-cases-test`, `eco2-mutants` | The masks the change touched against the `[frozen]` list and that check seen failing on two wrong lists, the release and ECO netlists compared point by point and that comparison seen failing on a wrong cut, the bench cases on both RTLs, the register and smoke unit benches with `+eco2`, the cases on a netlist and seen failing on release 1.2's, and the sign-off's function checks on the patched copy |
| `make eco2-drc-draws`, `eco2-drc-windows`, `eco2-spares-list`, `eco2-picture` | Further DRC draws with other seeds and the rerouted nets their windows reached, the spare list with each cell's use, the picture of the change |
| `make eco2-mutant-cases`, `eco2-mutant-cases-test` | 14 mutants of ECO 2's changed lines, each of which must fail the bench's `apb_reset` run, and that check seen failing on a change to a comment |
| `make eco2-drc-clips`, `eco2-drc-clips-test` | The kit's DRC deck on the two windows on ECO 2's nets that no draw reached, cut from release 1.2's and ECO 2's GDS, failing on a marker that release 1.2 lacks, and that check seen failing on an added M2 sliver |
| `make r12-final`, `r12-gds`, `r12-views`, `r12-views-commit` | Release 1.2 from ECO 1's synthesis to fill, then its GDS and views (committed as `views/flexen_nie_r12*`) |
| `make r12-spares-list`, `r12-chain-table`, `r12-picture`, `r12-power-groups`, `r12-correlation` | The spare cell list, the scan chain table, the layout picture, power by cell group and the router's slacks beside the sign-off's, for release 1.2's record |
| `make eco1-final`, `eco1-gds`, `eco1-views`, `eco1-views-commit` | ECO 1: the patched copy, its synthesis, the cone, the placement, routing and fill on release 1.0's database, then its GDS and views (committed as `views/flexen_nie_eco1*`) |
| `make eco1-equivalence`, `eco1-equivalence-test`, `eco1-bench-test`, `eco1-picture` | The release and ECO netlists compared point by point, that comparison seen failing, the ECO's bench cases on both RTLs, the picture of the changed cells |
| `make checks` | Scan shift through every chain, reset with no unknown control output, clock targets in both modes, the CQ port window, hold-buffer and SLVT shares (`checks-selftest` shows each failing), and for release 1.2 the hold-buffer places, the cell ceilings and the restated windows (`r12-windows-test` shows the last failing on release 1.1) |
| `make views` | Hand-off views from the routed database into the build folder: GDS, LEF, Liberty for each corner, netlist, SPEF, an SDC for each mode |
| `make views-commit` | Copies the committed views into `views/` |
| `make check-handoff-sdc` | Each hand-off SDC in sta against the sign-off's port slacks |
| `make boundary-doc`, `make check-views`, `make check-pins` | Boundary timing of every bus, the Liberty views against flat timing, the LEF's pins against the routed DEF and the pin order |
| `make path-classes`, `make cell-classes`, `make cq-window` | The tables of the closure record and the figures behind the CQ port window |
| `make model` | The Rumur models of the queue protocol and the pipelines (outside CI) |
| `make size-trial` | Cells by unit at one to four PRP lanes |
| `make picture` | The layout picture of release 1.0 |

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the ASAP7 kit, OpenROAD, KLayout,
Verilator, Python 3 with pytest, and rumur for `make model`. Everything that
names those four tools lives in `tools/`. `build/` is a working folder and is
never committed.

Documents
---------

| Document | Holds |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, window, ordering rules and resets |
| [doc/plan.rst](doc/plan.rst) | Units, memories, internal interfaces, clocks, windows, budgets, models, size |
| [doc/design_review.rst](doc/design_review.rst) | The review findings, their fixes and the runs that cover them |
| [doc/verification.rst](doc/verification.rst) | The test plan, results, faults found and checks seen failing |
| [doc/clock_arrival.rst](doc/clock_arrival.rst) | Clock arrival at every SRAM clock pin and pass-through stage |
| [doc/integration.rst](doc/integration.rst) | What the chip must provide, pins, boundary timing, hand-off views, power, firmware |
| [doc/boundary_timing.rst](doc/boundary_timing.rst) | Measured setup, hold and clock to output of every bus at SS and FF (generated) |
| [runs/runs.rst](runs/runs.rst) | The table of layout runs and the records of those that decided something |
| [runs/closure.rst](runs/closure.rst) | Worst paths and hold buffers by class, and cells by class, of the signed-off layout |
| [runs/release.rst](runs/release.rst) | The release run of 1.0 |
| [runs/eco1.rst](runs/eco1.rst) | ECO 1: patch, cone, cells and nets changed, timing before and after |
| [runs/release11.rst](runs/release11.rst) | The release run of 1.1 |
| [runs/r12.rst](runs/r12.rst) | Release 1.2: each change with its cause and counts, classes, power, flow against sign-off |
| [runs/release12.rst](runs/release12.rst) | The release run of 1.2, with releases 1.0 and 1.1 again |
| [runs/eco2.rst](runs/eco2.rst) | ECO 2: patch, starting point, cut, spares, trials, masks, DRC draws, timing before and after |
| [runs/release13.rst](runs/release13.rst) | The release run of 1.3, with releases 1.0 to 1.2 again |
| [runs/r14.rst](runs/r14.rst) | ECO 3 and release 1.4: faults, repairs, layout runs and targets |
| [runs/release14.rst](runs/release14.rst) | The first release run of 1.4, which failed two of the project's checks |
| [runs/release14c.rst](runs/release14c.rst) | The release run of 1.4 at 6794d27, with the bench before its last case change |
| [runs/release14d.rst](runs/release14d.rst) | The release run of 1.4 |
| [doc/scan_chains.rst](doc/scan_chains.rst) | The scan chains of release 1.2 (generated) |
| [doc/spares.tsv](doc/spares.tsv) | The spare cells of release 1.2 by name, master and place, and their use in release 1.3 (generated) |
