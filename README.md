FLEXEN-NIE
==========

FLEXEN-NIE is the NVMe initiator engine of a tri-mode RAID-on-chip
controller. It takes commands and scatter lists from the RAID core, builds
submission queue entries and PRP lists for 16 NVMe drives, rings their
doorbells over a 64-bit AXI4 master, and returns their completions out of
order. The drives fetch entries and lists and post completions through a
256-bit AXI4 slave, and a 288-bit bus with its credit return passes through
the block in exactly two cycles each way. The block is hardened flat in
ASAP7 at 1.0 GHz, with 16 SRAM macros and 62,063 placed standard cells on a
die of 339.77 x 162.00 um.

**Release 1.1** is release 1.0 with ECO 1, built and signed off from commit
3bcf4c7. In release 1.0 a command that had passed its checks and waited for
SQ room or a command ID went on waiting after its drive was disabled, and
the drive's flush waited for it. A RAID core over its limit of 31 commands a
drive could then stop the whole engine while one drive was stopped. With
ECO 1 the command gives up the wait and completes with status 0x0008, as a
command waiting for a list already did (doc/interface.rst, "Enabling and
disabling a drive"). The change is a patch in `eco/` made as an ECO on the
routed database of release 1.0: 50 cells added and 16 removed, none moved,
159 nets routed again ([runs/eco1.rst](runs/eco1.rst)). `rtl/` and `tb/`
stay as released, and `make` still rebuilds release 1.0 byte for byte. The
hand-off views of both releases are listed in the hand-off table of
[doc/integration.rst](doc/integration.rst) ("Hand-off views"), those of 1.1
under the name `flexen_nie_eco1`.

| Release | Built and signed off from | Run record |
|---|---|---|
| 1.0 | b1efc83 | [runs/release.rst](runs/release.rst) |
| 1.1 (1.0 with ECO 1) | 3bcf4c7 | [runs/release11.rst](runs/release11.rst) |

![Floorplan as built, run release](doc/images/layout.png)

The floorplan as built. The seven 256x128 macro pairs stand along the north
edge with their west (W) and east (E) halves on either side of a channel, the
CID pair sits in the logic band, and the placed cells are shaded grey-blue by
their share of each 3.24 um square. Pins are marked along the die edge in one
colour per interface, and the top signal routing is drawn faintly, M6 in
green and M7 in orange. Drawn by `make picture` from the final DEF of run
`final2`, which both release runs rebuilt byte for byte. ECO 1 changes it only
in the cells below.

![Changed cells of ECO 1, run release11](doc/images/eco1.png)

The cells that ECO 1 added (blue) and removed (orange), the register whose
next state it changes (green) and the nets it routed again, with the three
clusters enlarged. Drawn by `make eco1-picture` from the final DEFs of
release 1.0 and ECO 1, which are those of run `release11` byte for byte.

Targets and results
-------------------

Figures are those of release 1.1, from run `release11`: a clean checkout of
commit 3bcf4c7 with an empty build folder, `make signoff` (release 1.0 and
then ECO 1, each from its first stage to GDS and views, with the whole
sign-off, `--record`, and the project's own checks), and then
`signoff run signoff/flexen_nie_eco1.toml --release`, recorded in
[runs/release11.rst](runs/release11.rst). The RTL is c4ed982 with
`eco/eco1_intake.patch`. Release 1.0's figures, from run `release`, are in
[runs/release.rst](runs/release.rst), and the two differ only where runs/eco1.rst
says. Nominal arrivals come from the release flow's ECO stage report, on the
router's extraction, and the clock tree is release 1.0's. Figures that rest on
the SRAM macros' typical-only views are estimates. Where a target holds in
`func` and `shift` alike, both modes were measured.

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup, func, SS with 5% OCV and 30 ps uncertainty | 0 ps | +50.1 ps | yes |
| Setup, shift, SS | 0 ps | +7.38 ns | yes |
| Hold, SS / TT / FF, 10 ps uncertainty, both modes | 0 ps | +30.1 / +20.2 / +7.4 ps | yes |
| Port budgets (pass-through, RAID core, AXI, APB) | 500, 400, 450 ps, 4 ns | held by the sign-off's sdc check | yes |
| Port registers' spread about the mean arrival (sign-off), both modes | 50 ps | 40.5 ps | yes |
| Port registers within 30 ps of their mean (plan) | 30 ps | 29.0 ps for the flow's 1,999 port registers about their own mean (nominal, routes); 40.5 ps for sign-off's 2,629 about the mean over all registers (SS) | on the flow's reading only |
| SRAM clock pins, nominal (plan) | 275 to 290 ps | 276.8 to 286.1 ps on the router's extraction; 288.2 to 297.5 ps on the sign-off's (estimates) | on the router's reading only |
| Bank registers feeding the SRAMs, nominal (plan) | 310 to 333 ps | 310.3 to 321.8 ps, 772 registers | yes |
| Port registers feeding the CQ pair, nominal (plan) | 250 to 320 ps | 304.7 to 317.0 ps, 279 registers; the 256 write data registers 297.1 to 310.1 ps in `make checks`, both modes | yes |
| Insertion delay to every flop and SRAM clock pin, late-derated, func and shift | 350 ps | 337.9 ps in both | yes |
| Skew over the same pins, late-derated, func and shift | 80 ps | 65.3 ps in both | yes |
| Pass-through stage arrival, func and shift | 250 to 330 ps | 255.4 to 316.2 ps in both | yes |
| Hold buffers, share of cell area | under 10% | 7.68% | yes |
| SLVT, share of cells | at most 32% | 5.23% | yes |
| Static IR drop per rail (estimate) | 3% | 1.20% VDD, 1.00% VSS | yes |
| Scan chains | 24, at most 500 flops | 24, 87 to 471 flops, shift simulated | yes |
| Utilization at the floorplan | 52% | 52.0% at the floorplan, 55.5% routed (sign-off) | yes |
| Die area, fixed at the RTL freeze (goal) | 55,000 to 55,100 um2 | 55,042 um2 | yes |
| Cycles per submission | at most 8 | 6.83 | yes |
| Cycles per completion | at most 8 | 6.82 | yes |
| PRP entries per lane and cycle (2 lanes) | at least 0.95 | 1.00 | yes |
| DRC, LVS, routing | clean | 0 markers, pass, 0 violations | yes |
| Line and branch coverage | 90% | 99.6% and 99.1% | yes |
| Mutants caught, all modules / control logic | 85% / 70% | 27 of 30 / 20 of 20 | yes |
| Standard cells (planned about 48,000) | ceiling 96,000 | 42,922 synthesized from the patched RTL, 62,063 placed without taps and fill | yes |
| Liberty views against flat timing, every bus, SS / TT / FF | 2 ps or 1% | within 0.99 ps, all 360 figures | yes |
| Hand-off SDC against the sign-off's port slacks, both modes, SS and FF, after the offset of the reference registers | 0.25 ps | within 0.053 ps | yes |
| ECO: release cells moved / cells added / removed / nets routed again (goals) | 0 / 51 / 16 / 163 | 0 / 50 / 16 / 159 | yes |
| ECO: release and ECO final netlists differ only at the patch's register | u_intake.res_room | that register alone (`make eco1-equivalence`) | yes |

Insertion delay, skew and the pass-through window are measured by
`make checks` in each mode in a session of its own, and all 10,924 clock pins
arrive at the same time in both. The window of the port registers that feed
the CQ pair is derived in doc/plan.rst ("Clock windows") from hold and setup
into the CQ pins and the sign-off's port spread.

Cells and paths by class
------------------------

`PRP_LANES` is 2. Release 1.0's placed design holds 62,029 standard cells
without taps and fill (8,788.7 um2), against 42,859 from synthesis (`make
cell-classes` on run `final2`'s database, recorded in
[runs/closure.rst](runs/closure.rst)). The planned 48,000 compare with the
62,029, which are 29% over the estimate. ECO 1 removes 16 of them and adds
50, so release 1.1 holds 62,063 (8,793.5 um2).

| Class | Cells | um2 |
|---|---|---|
| Logic from synthesis | 31,424 | 3,097.6 |
| Scan flops (the mux is in the cell) and reset synchronizer flops | 10,908 | 3,976.2 |
| Clock gates | 16 | 5.5 |
| Clock tree buffers | 1,487 | 199.3 |
| Hold buffers | 8,108 | 675.5 |
| Setup repair | 6,607 | 528.5 |
| Slew and capacitance repair | 1,373 | 137.8 |
| Port buffers | 1,742 | 152.4 |
| Tie cells | 364 | 15.9 |
| Total | 62,029 | 8,788.7 |
| Taps, not counted above | 4,568 | 133.2 |

The closure record gives the worst paths of each class in both modes, what
limits each and the hold buffers that each needed. The worst setup path
(+50.3 ps, +50.1 ps in release 1.1) is the RAID core's scatter input into the
PRP builder's pacing carry, and the worst hold (+7.0 ps at FF, +7.4 ps in
release 1.1) is on the pass-through inputs. After ECO 1 the register that it
changes, `u_intake.res_room`, is the second worst endpoint at +53.2 ps.

Status
------

Release 1.1 is **signed off**: run `release11` ends SIGNOFF PASS in the whole
sign-off of both configurations, release 1.0's and ECO 1's, goals included,
and in `signoff run signoff/flexen_nie_eco1.toml --release`. `make checks`,
`make check-handoff-sdc`, `make check-views` and `make check-pins` pass on
both databases, and `signoff/pending` is empty. The same run rebuilt release
1.0 byte for byte and signed it off again. CI (`make ci`) passed from a
clean clone with an empty HOME on commit 9069fec, in 16.5 minutes, and on
ea36c25, in 12.8 minutes. The commits after 3bcf4c7 change documents and two
of the project's own check scripts, the hand-off SDC comparison and the
bench's make macros, whose results on the layouts of run `release11` are
unchanged. The RTL is frozen at
c4ed982 (doc/plan.rst, "RTL freeze"), and later changes are ECOs on the
routed database, made by patches in `eco/`. The outline is fixed in the
floorplan's settings at the core of 335.45 x 157.68 um that 52% of the
frozen scan netlist gave.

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
- Hand-off of both releases: GDS, LEF in the stated pin order (checked
  against the routed DEF), Liberty at SS, TT and FF (checked against flat
  timing), stand-alone SDCs for `func` and `shift` (checked against the
  sign-off's port slacks), netlist and SPEF, and measured boundary timing for
  every interface ([doc/boundary_timing.rst](doc/boundary_timing.rst), from
  ECO 1's database).

Open and weak:

- The plan's 30 ps window for port registers is met only narrowly and only
  on the flow's reading (29.0 ps about the port group's own mean). Sign-off
  reads 40.5 ps from the mean over all registers, against its limit of
  50 ps.
- The SRAM clock pins lie in the plan's window of 275 to 290 ps only on the
  router's extraction. On the sign-off's extraction they read 288.2 to
  297.5 ps nominal (estimates). The window is the plan's own, and the
  sign-off's clock checks pass.
- Hold at FF has 7.4 ps of margin (7.0 ps in release 1.0), on the pass-through inputs, whose budget
  counts from the mean clock arrival while stage A is clocked above it. In
  the router's own view the routed repair ended these paths at -0.1 to
  +0.9 ps instead of its 10 ps margin, and why is not established
  (runs/closure.rst).
- The router times inputs of one gate that share a net as switching
  together, and the sign-off's timer does not. If the router is right, the
  sign-off is optimistic by up to 18 ps on early paths through such gates.
  The hand-off views follow the sign-off's timer.
- Hold buffers sit ahead of some port buffers and enable muxes, where every
  load pays them (62 ps on `rc_sg_data[0]`, 157 ps on `s_axi_wvalid` at SS).
  Setup still has +50 ps, so they were left.
- The split of the read return register that was proposed against the
  congestion at the centre of the macro row is not made, since routing
  closes clean without it (262 tracks of global-route overflow).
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
design, bench and mutant checks, the bench's bound checks on mutated RTL, the
flow through global placement with its checks and the outline test,
equivalence of the placed netlist to the RTL, the early sign-off on the
placed design, and for ECO 1 the sign-off's design, bench, coverage and
mutant checks on the patched copy, its bench cases on release 1.0's RTL and
its own, and the check that the patch changes no register outside its cone. Other targets:

| Target | Does |
|---|---|
| `make signoff` | Rebuilds release 1.0 from synthesis to GDS and the views, runs its whole sign-off (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), then `checks`, `check-handoff-sdc`, `check-views` and `check-pins`, and then does the same for ECO 1 on release 1.0's database (`signoff-eco1`) |
| `make eco1-final`, `eco1-gds`, `eco1-views`, `eco1-views-commit` | ECO 1: the patched copy, its synthesis, the cone, the placement, routing and fill on release 1.0's database, then its GDS and views (committed as `views/flexen_nie_eco1*`) |
| `make eco1-equivalence`, `eco1-equivalence-test`, `eco1-bench-test`, `eco1-picture` | The release and ECO netlists compared point by point, that comparison seen failing, the ECO's bench cases on both RTLs, the picture of the changed cells |
| `make checks` | Scan shift through every chain, reset with no unknown control output, clock targets in both modes, the CQ port window, hold-buffer and SLVT shares (`checks-selftest` shows each failing) |
| `make views` | Hand-off views from the routed database into the build folder: GDS, LEF, Liberty for each corner, netlist, SPEF, an SDC for each mode |
| `make views-commit` | Copies the committed views into `views/` |
| `make check-handoff-sdc` | Each hand-off SDC in sta against the sign-off's port slacks |
| `make boundary-doc`, `make check-views`, `make check-pins` | Boundary timing of every bus, the Liberty views against flat timing, the LEF's pins against the routed DEF and the pin order |
| `make path-classes`, `make cell-classes`, `make cq-window` | The tables of the closure record and the figures behind the CQ port window |
| `make model` | The Rumur models of the queue protocol and the pipelines (outside CI) |
| `make size-trial` | Cells by unit at one to four PRP lanes |
| `make picture` | The layout picture above |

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
