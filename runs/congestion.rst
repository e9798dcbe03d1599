Global route congestion under the macro row
===========================================

Starting point
--------------

The flow as it stood routed globally with 4,615 tracks of overflow, almost
all on horizontal layers (M6 3,508, M2 520, M4 420). The router named the
tightest area at (132.2, 93.5) um, on the west edge of the CQ east macro,
8 um above the bottom of the row. Setup after the repair on the routes was
-19.9 ps.

::

  [INFO GRT-9010] 4314 gcell edges exceed the adjusted capacity by 4615 tracks
  [INFO GRT-9011] Tightest area (132.2, 93.5) (134.5, 95.8) um: 111% of what detailed routing can fill

Diagnosis
---------

The congestion report was binned in 10 um squares and the nets in the worst
squares were traced to their pins. Three causes showed.

- Over the macros only M5 to M7 are free, so M6 is the only horizontal
  layer there. The 296 pass-through wires crossed the whole row on M6, spread
  over its full height, and met the read wires of every pair. The read pins
  sit on the lower 37 um of each macro edge, and their 128 wires a macro leave
  the channel sideways over the neighbouring macro on M6. Of the nets in the
  gcells over the CQ west macro, 548 were read wires of the CQ and both PRP
  pairs.
- A 7 um channel carries 256 read and 256 write wires of its pair, with about
  340 vertical tracks after the 25% adjustment. Cells placed in the channel
  took pin access from the same tracks.
- The placer packed the logic band from x = 70 to 240 um at full density and
  left the east third of the band nearly empty, so the read return mux under
  the centre had no room to spread.

The 7:1 mux of 256 bits over the 14 macros stays the largest single cause. At
the end, the remaining overflow lies where the PRP and CQ read wires run east
over the CQ west macro to the mux, and at the band's top edge under the CQ
channel.

Trials
------

Each trial changed one thing over the one before, and was judged at global
route. The overflow is the router's figure after its first route.

=====  =============================================================  ========  ===========
Trial  Change                                                         Overflow  Setup (ps)
=====  =============================================================  ========  ===========
base   as committed                                                   4,615     -19.9
e1     pass-through pins in the upper 42 um of the row                2,189     -46.2
e3     e1, placement density 0.40                                     2,147     -93.0
e4     e1, channels 9 um wide                                         3,485     +25.8
e5     e1 and e3, channel rows removed                                1,671     +47.1
e6     e5, placement density 0.50                                     3,001     +20.8
e7     e5, routability target 0.85, cell inflation up to 4            1,527     +58.4
e8     e5, placement density 0.30                                     1,636     +47.3
=====  =============================================================  ========  ===========

Wider channels made things worse, because the placer filled the extra room
with cells. Removing the channel rows helped most. A lower adjustment of M5
to M7 (0.10) cut the figure to 64 tracks, but the router then read 4.9% of
the die as beyond what detailed routing can fill, so it was dropped as a
change of bookkeeping only.

Fix
---

The flow now places the pass-through pins in the upper 42 um of the row,
removes the channel rows over the read and write pins (the rows above the
write pins stay for the macros' clock buffers, under a soft blockage), places
at a density of 0.40 with the routability target at 0.85 and cells swelling up
to four times, and narrows the supply stacks (see the power grid record).
On the flow as first committed (run route1), and after the power grid's
shorter macro stacks and the port buffers (run route3):

::

  route1  [INFO GRT-9010] 1401 gcell edges exceed the adjusted capacity by 1517 tracks
          [INFO GRT-9011] Tightest area (131.1, 73.0) (133.4, 75.2) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
  route3  [INFO GRT-9010] 337 gcell edges exceed the adjusted capacity by 345 tracks
          [INFO GRT-9011] Tightest area (132.2, 73.0) (134.5, 75.2) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.
          [INFO DRT-0199]   Number of violations = 0.

The figure moves by several hundred tracks between runs of nearly the same
flow, so a single trial's figure above is only a rough guide.

Detailed routing ends with no violation, but the global route still has
overflow. Removing the rest needs the read return mux built along the row,
which is an RTL change and is not made here.
