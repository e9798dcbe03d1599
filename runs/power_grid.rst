Power grid: an M8 and M9 mesh over the whole core
=================================================

Starting point
--------------

The core grid had rails on M1 and M2 and M9 straps, joined by stacks the full
1.2 um width of the strap. M8 straps existed only over the macros, because an
M8 strap in the core grid stops the grid generator:

::

  [WARNING PDN-0178] Remaining channel (2.1600, 71.8110) - (337.2300, 76.4190) on M2 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

The generator takes the bands between horizontal M8 straps over the
horizontal rails for channels that the rails cannot reach. The full-width
stacks also took 33 tracks of M3, 25 of M5 and 19 of M7 at every rail under
every M9 strap, about 30% of the vertical tracks of the band.

Trials
------

- M8 in a second grid, built after the first from the existing wires: the M8
  straps came out cut into pieces around the other net's stacks, and were then
  trimmed where the pieces joined nothing. With trimming off they still
  stopped short of the band.
- M8 and M9 first, the rails second: the rails' stacks were not made to the
  existing M9 straps, and 1,182 rail pieces were cut off.
- Rails, M9 and the macro grid as before, then M8 straps drawn by the flow:
  this builds and passes the connectivity check, and is the one kept.

Fix
---

- The rails reach M9 through stacks of four cuts at a pitch of 0.078 um,
  which take about five tracks of each layer instead of the strap's width,
  and keep the V6 cuts apart as the cut spacing rule asks.
- The M8 straps over the band are 0.288 um wide, each centred on a rail of its
  own net every 40 rows. A strap then lands on that rail's stacks under every
  M9 strap of its net and clears the other net's stacks by 0.1 um. Straps stop
  1.5 um short of the macros. A piece shorter than two M9 pitches is left out,
  because it may cross no strap of its own net.
- The M9 pitch is a fifth of a pair's pitch (8.288 um), with the first pair of
  straps 1 um inside the first channel. Every channel then holds one strap of
  each net. With the old 8 um pitch, the rows kept at the top of the CQ and
  SQ 2 channels had a strap of one net only, and the grid generator removed
  them (PDN-0253).
- The M9 straps are the block's supply pins, so sign-off feeds each net over
  them.

Drop
----

The static drop report of the flow, with M8 and M9 given the extraction
rules' resistance, on the final database at the timer's default activity
(91.4 mW, without the macros' own power):

=====  ===========  ============
Net    Worst drop   Share of 0.63 V
=====  ===========  ============
VDD    13.3 mV      2.11%
VSS    11.3 mV      1.80%
=====  ===========  ============

This is not the sign-off figure. Sign-off takes the workload's power and adds
3 mW for each large macro and 1 mW for each small one; its result is in the
sign-off record.
