FLEXEN-NIE
==========

FLEXEN-NIE is the NVMe initiator engine of a tri-mode RAID-on-chip
controller. It takes commands and scatter lists from the RAID core, builds
submission queue entries and PRP lists for 16 NVMe drives, rings their
doorbells over a 64-bit AXI4 master, and returns their completions out of
order. The drives fetch entries and lists and post completions through a
256-bit AXI4 slave, and a 288-bit bus with its credit return passes through
the block in exactly two cycles each way. The block is hardened flat in
ASAP7 at 1.0 GHz, with 16 SRAM macros and about 59,000 placed cells.

![Routed layout, M4 to M7](doc/images/layout.png)

The routed block with M4 (blue), M5 (red), M6 (green) and M7 (yellow). The
fourteen 256x128 macros stand in a row along the north edge, the pass-through
crosses over them on M6, and the read return runs down the pair channels on
M7. Drawn by `make picture` from the final GDS of run `final` (below).

Targets and results
-------------------

Figures come from the whole sign-off run `final` on commit 7198ef7 (RTL
fa84021), recorded in [runs/signoff_final.rst](runs/signoff_final.rst), and
from `make checks` on the same database. Figures that rest on the SRAM
macros' typical-only views are estimates.

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup, func, SS with 5% OCV and 30 ps uncertainty | 0 ps | +15.6 ps | yes |
| Setup, shift, SS | 0 ps | +7.30 ns | yes |
| Hold, SS / TT / FF, 10 ps uncertainty | 0 ps | +24.1 / +15.8 / +4.5 ps | yes |
| Port budgets (pass-through, RAID core, AXI, APB) | 500, 400, 450 ps, 4 ns | held by the sign-off's sdc check | yes |
| Port registers' spread about their mean (sign-off) | 50 ps | 54.8 ps | **no** |
| Insertion delay to every flop and SRAM clock pin, late-derated | 350 ps | 348.6 ps | yes |
| Skew over the same pins, late-derated | 80 ps | 91.5 ps | **no** |
| Pass-through stage arrival | 250 to 330 ps | 256.7 to 315.2 ps | yes |
| Hold buffers, share of cell area | under 10% | 6.91% | yes |
| SLVT, share of cells | at most 32% | 6.60% | yes |
| Static IR drop per rail (estimate) | 3% | 2.66% | yes |
| Scan chains | 24, at most 500 flops | 24, 87 to 469 flops, shift simulated | yes |
| Utilization at the floorplan | 52% | 52.0% (55.4% placed) | yes |
| Cycles per submission | at most 8 | 6.83 | yes |
| Cycles per completion | at most 8 | 6.82 | yes |
| PRP entries per lane and cycle (2 lanes) | at least 0.95 | 1.00 | yes |
| DRC, LVS, routing | clean | 0 markers, pass, 0 violations | yes |
| Cells (planned about 48,000) | ceiling 96,000 | 42,808 synthesized, 61,191 placed | yes |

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
setup uncertainty at SS, the worst setup slack is +49.0 ps in `func` and
+7.32 ns in `shift`, with no failing endpoint in either (`make report-place`
on the layout of run `final`).

Status
------

The design is **not signed off**. Its last whole run ends SIGNOFF FAIL on
one item, and the project's own checks fail on one target, both from one
cause in the clock tree. Both are listed in `signoff/pending`.

Closed:

- Specification, interface, design review and integration notes, the Python
  reference model and two Rumur models (`make model`).
- RTL of every unit at full size, with `PRP_LANES` = 2 chosen by a trial
  synthesis of one to four lanes (cells by unit in the plan).
- The self-checking bench: eleven runs, every review finding covered, line
  and branch coverage over 99%, 26 of 30 and 18 of 20 mutants caught, and
  gate-level runs on the synthesized and final netlists.
- Layout to GDS with scan, clock tree, routing, an ECO stage and fill, and
  hand-off views (`make views`). Every timing, electrical, layout, DRC, LVS,
  power and logic check of the sign-off passes.

Open:

- Port register spread of 54.8 ps against 50, and clock skew of 91.5 ps
  against 80. The slave's CQ write data registers are port registers that
  also feed the CQ pair, and the tree clocks them in the late window of the
  registers that feed the macros. The next run clocks them with the port
  registers and gives every sink a floor.
- A drive flush can wait for ever when every PRP list is held by other
  drives that have stopped (interface note, "Enabling and disabling a
  drive"). The builder should give up a list wait once the command's drive
  is disabled.
- The RTL is not frozen, because of the item above and a proposed split of
  the read return register that would relieve the remaining congestion at
  the centre of the macro row (587 tracks of global-route overflow, routed
  clean).
- The plan's 30 ps window for port registers is not met (the sign-off's
  limit is 50 ps). Hold at FF has 4.5 ps of margin.
- Not judged by any check: DRC on the 462 windows the deck did not draw,
  the macros' inside (no layout in the kit), and the Liberty views.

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
