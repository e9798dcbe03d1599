First whole sign-off run
========================

The first whole run of the sign-off command read the layout of the committed
flow at the time (commit e48a33e), with the two-corner hold repair and the
port buffers in, before the macro grid's stacks were cut and the test trees
repaired.

Failing items
-------------

=============  ============================================================  ====================================
Check          Report line                                                   Cause and fix
=============  ============================================================  ====================================
drc            rule/M6.W.2: 113 of 'Max. vertical width of M6 : 640nm'       The macro grid's stacks from M5 to
               at (49.67, 50.00), (40.07, 157.84) and 110 more               the 1.6 um M8 straps had M6 pads
                                                                             1.6 um tall. The stacks are now cut
                                                                             to six rows (0.44 um).
electrical     slew/func/SS: 40 pins over; worst u_regs.gen_drive[3].        Scan enable stands under case
               u_drive_gate.u_icg/SE 0.3829 ns (at most 0.32)                analysis, and the timing repairs had
                                                                             left INVx1 cells driving ten scan
                                                                             flops each. The ECO stage lifts the
                                                                             case of scan enable and test mode
                                                                             for one electrical repair.
structure      57 constant outputs and 44 unread inputs not listed under     Interface facts of the design. They
               [[allow]]                                                     are listed with their reasons in the
                                                                             configuration.
gatesim        synth/test=review fails from every start: tag 03dd drive      The synthesized netlist, not the
               10: got engine status 0008, expected drive status 0000        layout, fails one bench run. The
                                                                             final netlist passes it. Left open.
mutants        all: 83.333% (at least 85), 25 of 30 caught                   A matter of the bench. Left open.
=============  ============================================================  ====================================

The first timing run before it (slack, electrical and clocks only) had also
failed hold at the fast corner on 116 pass-through inputs (worst -10.7 ps) and
found 463 ports without a buffer. Both were mended in the flow before this run:
hold is now repaired at the fast corner too, and every port that switches has
a buffer.

Passing items
-------------

Slack passed at all six mode and corner pairs, as did lock, size, design, bench,
crossings, coverage, equivalence, the RTL match, placement, LVS, grid, power,
routing and static drop. The deck ran on 116 of the die's 578 windows, so
DRC in the others is unchecked until a later run draws them.
