FLEXEN-NIE
==========

FLEXEN-NIE is the NVMe initiator engine of a tri-mode RAID-on-chip
controller. It takes commands and scatter lists from the RAID core, builds
submission queue entries and PRP lists for 16 NVMe drives, rings their
doorbells over a 64-bit AXI4 master, and returns their completions out of
order. The drives fetch entries and lists and post completions through a
256-bit AXI4 slave, and a 288-bit bus with its credit return passes through
the block in exactly two cycles each way. The block is hardened flat in
ASAP7 at 1.0 GHz, with 16 SRAM macros and about 62,000 placed cells.

![Routed layout, M4 to M7](doc/images/layout.png)

The routed block with M4 (blue), M5 (red), M6 (green) and M7 (yellow). The
fourteen 256x128 macros stand in a row along the north edge, the pass-through
crosses over them on M6, and the read return runs down the pair channels on
M7. Drawn by `make picture` from the final GDS of run `final2` (below).

Targets and results
-------------------

Figures come from the whole sign-off of run `final2`, the layout of RTL
c4ed982 built by the flow at commit 622b07e, recorded in
[runs/signoff_freeze.rst](runs/signoff_freeze.rst), and from `make checks` on
the same database. Nominal arrivals come from the ECO stage's own report in
that run. Figures that rest on the SRAM macros' typical-only views are
estimates.

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup, func, SS with 5% OCV and 30 ps uncertainty | 0 ps | +50.3 ps | yes |
| Setup, shift, SS | 0 ps | +7.38 ns | yes |
| Hold, SS / TT / FF, 10 ps uncertainty | 0 ps | +30.4 / +20.9 / +7.0 ps | yes |
| Port budgets (pass-through, RAID core, AXI, APB) | 500, 400, 450 ps, 4 ns | held by the sign-off's sdc check | yes |
| Port registers' spread about the mean arrival (sign-off) | 50 ps | 40.5 ps | yes |
| Port registers within 30 ps of their mean (plan) | 30 ps | 29.0 ps for the flow's 1,999 port registers about their own mean (nominal, routes); 40.5 ps for sign-off's 2,629 about the mean over all registers (SS) | on the flow's reading only |
| SRAM clock pins, nominal (plan) | 275 to 290 ps | 276.8 to 286.1 ps (estimate) | yes |
| Registers feeding the SRAMs, nominal (plan) | 310 to 333 ps | 304.7 to 321.8 ps, 37 of the slave's write data registers under 310 | **no** |
| Insertion delay to every flop and SRAM clock pin, late-derated | 350 ps | 337.9 ps | yes |
| Skew over the same pins, late-derated | 80 ps | 65.3 ps | yes |
| Pass-through stage arrival | 250 to 330 ps | 255.4 to 316.2 ps | yes |
| Hold buffers, share of cell area | under 10% | 7.69% | yes |
| SLVT, share of cells | at most 32% | 5.20% | yes |
| Static IR drop per rail (estimate) | 3% | 1.20% VDD, 1.00% VSS | yes |
| Scan chains | 24, at most 500 flops | 24, 87 to 471 flops, shift simulated | yes |
| Utilization at the floorplan | 52% | 52.0% (55.5% placed) | yes |
| Cycles per submission | at most 8 | 6.83 | yes |
| Cycles per completion | at most 8 | 6.82 | yes |
| PRP entries per lane and cycle (2 lanes) | at least 0.95 | 1.00 | yes |
| DRC, LVS, routing | clean | 0 markers, pass, 0 violations | yes |
| Line and branch coverage | 90% | 99.6% and 99.1% | yes |
| Cells (planned about 48,000) | ceiling 96,000 | 42,859 synthesized, 62,029 placed | yes |

Size and placed timing
----------------------

`PRP_LANES` is 2. A trial synthesis that keeps the units as modules
(`make size-trial`, RTL d9b8cb2) counts cells without scan, taps, the tree
or repair. The plan gives the other lane counts.

| Unit | Cells |
|---|---|
| Registers | 12,054 |
| Intake | 8,819 |
| PRP builder | 5,579 |
| AXI slave | 3,727 |
| Scanner | 2,803 |
| Bank controllers and read mux | 2,243 |
| Doorbell unit | 1,998 |
| Pass-through | 888 |
| Merge, CID table, APB bridge, wrappers and glue | 4,423 |
| Total | 42,534 |

After detailed placement, with scan flops, clock gates, 5% OCV and 30 ps of
setup uncertainty at SS, the worst setup slack is +18.1 ps in `func` and
+7.36 ns in `shift`, with no failing endpoint in either (`make report-place`
on the layout of run `final2`).

Status
------

The design is **signed off**: the whole sign-off of run `final2` ends
SIGNOFF PASS, `make checks` passes on the same database, and
`signoff/pending` is empty. A fresh clone of commit 452130f rebuilt the
same final DEF and netlist, byte for byte, with `make gds`. The RTL is
frozen at c4ed982 (doc/plan.rst, "RTL freeze"), with 7,091.3 um2 of
standard cells in the scan netlist, from which the core of 52,893 um2
follows at 52%.

Closed:

- Specification, interface, design review and integration notes, the Python
  reference model and two Rumur models (`make model`).
- RTL of every unit at full size, with `PRP_LANES` = 2 chosen by a trial
  synthesis of one to four lanes (cells by unit in the plan). A drive flush
  no longer waits for ever on a PRP list held by other stopped drives: the
  builder gives up the list wait of a disabled drive.
- The self-checking bench: eleven runs, every review finding covered, line
  and branch coverage over 99%, 26 of 30 and 18 of 20 mutants caught, and
  gate-level runs on the synthesized and final netlists.
- Layout to GDS with scan, clock tree, routing, an ECO stage and fill, and
  hand-off views (`make views`). Every check of the sign-off passes,
  and so do the project's own checks.

Open and weak:

- The plan's 30 ps window for port registers is met only narrowly and only
  on the flow's reading (29.0 ps about the port group's own mean). The
  slave's CQ write data registers are port registers that feed the CQ pair,
  and sit at the start of the late window of registers feeding the macros.
  Sign-off reads them 40.5 ps from the mean over all registers, against its
  limit of 50 ps.
- 37 of the slave's write data registers, which feed the CQ pair, are
  clocked at 304.7 to 310 ps nominal, under the plan's window of 310 to
  333 ps for registers feeding the SRAMs, so that they stay near the port
  registers' mean. Hold into the CQ pins is repaired with buffers instead,
  and sign-off's hold passes.
- Hold at FF has 7.0 ps of margin, on the pass-through inputs, whose budget
  counts from the mean clock arrival.
- The split of the read return register that was proposed against the
  congestion at the centre of the macro row is not made, since routing
  closes clean without it (262 tracks of global-route overflow).
- The pipeline Rumur model runs at SQ depth 3 and CQ depth 4. It carries
  the builder's give-up, and its run with one list passes where the flush
  used to wait for ever. It checks progress only as a possibility, and the
  plan lists what else it leaves out. A flush still relies on the RAID
  core's limit of 31 commands a drive for waits on SQ room and command IDs.
- Six mutants survive, listed in doc/verification.rst with the reason that
  no run fails on each.
- DRC judges a draw of windows, not the whole die. It ran on 116 of 578
  windows in run `final2`, and on 116 windows in each of two further draws
  with other seeds, all clean.
- Not judged by any check: the macros' inside (no layout in the kit) and
  the Liberty views.

Flat timing across a hierarchy does not apply, since the block is one flat
level.

Using the repository
--------------------

The test command, which CI runs on every landing, is:

    make ci

It runs the unit benches, the reference model's tests, the sign-off's
design, bench and mutant checks, the flow through global placement with its
checks, equivalence of the placed netlist to the RTL, the early sign-off on
the placed design, and the floorplan check. Other targets:

| Target | Does |
|---|---|
| `make signoff` | Rebuilds every stage from synthesis to GDS, runs the whole sign-off and the project's own checks |
| `make checks` | The project's own checks: scan shift through every chain, reset with no unknown control output, clock targets, hold-buffer and SLVT shares |
| `make views` | Hand-off views from the routed database: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC |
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
| [doc/integration.rst](doc/integration.rst) | What the chip must provide, boundary timing, power, firmware |
| [runs/runs.rst](runs/runs.rst) | The table of layout runs and the records of those that decided something |
