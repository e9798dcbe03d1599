ECO 3 and release 1.4
=====================

ECO 3 mends three faults of release 1.3's function, and release 1.4 is that
function laid out anew by release 1.2's flow. A metal-only change could not
carry it: the flush repair alone changes the intake's check, resource and
verdict stages and the scanner's flush sequence, and with the reset
handshake the synthesis grows by about 1,000 cells and three registers. The outline, pins and
LEF are release 1.3's.

Runs ``r14-1`` to ``r14-4`` were made in the working build folder. Run
``release14`` (runs/release14.rst) built ``r14-3`` again from a clean
checkout, byte for byte, and the sign-off command passed it, but two of the
project's checks failed on its clock windows. Run ``r14-4`` mends them in
the ECO stage, and runs ``release14c`` (runs/release14c.rst) and
``release14d`` (runs/release14d.rst), on the final bench, are its release
runs.

Faults and repairs
------------------

``eco/eco3_rtl.patch`` applies after ECO 1's and ECO 2's patches.

Flush held up by a command of another drive. Two drives held all 32 PRP
lists, a read to a third drive waited in the intake for a list, and a command
without data to the first drive waited behind it. Disabling the first drive
started a flush that waited for that command, which waited for the read,
which waited for a list that only a flush could free. The scanner ran one
flush sequence and waited on the first drive picked, so the second drive's
flush never started either. Now a command of a disabled or flushing drive
that waits in the check stage, the resource stage or the verdict queue
becomes a rejection with 0x0008 at once, and holds its drive's flush no
longer. The scanner passes over a picked drive whose intake is still busy
and takes the next flushing drive in turn. The price is an order that the
interface note now leaves free: such a rejection can reach ``rc_cpl`` after
the flush's completions (FLEXEN-NIE interface, "Enabling and disabling a
drive").

Ports open at the first edge of a core reset. The ten ready and valid outputs
of the RAID core and AXI ports come from registers with a synchronous reset,
which still showed their value at the first ``clk`` edge after ``rst_n``
fell, so a transfer took place there and was dropped. The top level now ANDs
each with the core's synchronized reset, which falls with ``rst_n``.

APB accesses across a short core reset. The register block showed its reset
state to ``pclk`` only as long as the reset lasted plus a few cycles, so the
bridge could miss a short reset, or see it after the block had served the
access and then answer PSLVERR for a write that took effect. The bridge also
served an access captured while the reset state showed if that state cleared
within four cycles. The reset state is now a four-phase handshake: the block
holds it until the bridge's acknowledge (``reset_ack``, back through a
synchronizer) and serves requests again only once the acknowledge has
fallen, and the bridge refuses at once any access it captures while it sees
the reset state. A reset that meets an old acknowledge first withdraws the
state until that acknowledge has fallen, so the next acknowledge is always
fresh.

The bench cases, the changed expectations and their results are in
doc/verification.rst ("ECO 3").

Layout
------

``flow/r14/r14.mk`` runs the stages of ``flow/r12/r12.mk`` on ECO 3's
synthesis, with two changes for release 1.4 alone.

- Stage ``15_shift_hold_eco`` puts delay buffers in front of the first gate
  of a shift-mode path that misses hold on the extracted routes. In run
  ``r14-1`` the sign-off read -22.6 ps at FF in ``shift`` from
  ``u_apb_bridge.reg_wdata[11]`` into ``u_regs.access_wdata[11]``, after the
  ECO stage had sized the tree's leaves on the routes; the router read
  -26.5 ps. The stock hold repair spread 81 buffers and 27 resizes over the
  design for that one endpoint, so the stage inserts its own. Three buffers
  mended it in run ``r14-2``, and run ``r14-3`` needed none.
- ``flow/r12/scan_restitch.tcl`` keeps the registers that feed the macros
  from the chain ends (``SCAN_ENDS_OFF_FEEDING``). A chain end is a port
  register of ``scan_in`` or ``scan_out``, which the restated plan holds
  within 35 ps of the mean arrival, and the ECO stage moves the feeding
  registers into their late window after the chains are made. Run ``r14-2``
  ended chain 3 on ``u_prp_builder.rows_data[0][47]``, 40.6 ps after the mean
  on the sign-off's extraction.

Runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - ``r14-1``
     - ECO 3 as first committed, release 1.2's flow
     - partial sign-off: one shift hold miss, -22.6 ps at FF
   * - ``r14-2``
     - the shift hold stage
     - whole sign-off: layout, timing and goals pass (setup +28.3 ps,
       8,510.1 um2, 114.73 mW). Failed: the bench's runs (17, at most
       12), ``apb_reset_long`` in Verilator, the new crossing unlisted.
       ``make checks``: reset X (the handshake's reset branch read an
       unknown state encoding), cell classes (the new buffers' names), and
       the chain end above
   * - ``r14-3``
     - the reset branch's choice from known signals, chain ends off the
       feeding registers
     - partial sign-off passes: setup +53.5 ps at SS, hold +8.5 ps in
       ``func`` and +7.0 ps in ``shift`` at FF
   * - ``r14-4``
     - the ECO stage's clock window passes ("Clock windows" below)
     - whole sign-off: 30 checks pass, ``record`` fails until a run with
       ``--record`` has written its row. ``make checks``, the hand-off SDC,
       views, pins and LEF checks pass

Clock windows
-------------

Run ``release14`` missed two of release 1.2's checks. On the router's
extraction 226 stage A registers came as early as 240.7 ps early-derated,
under the requirements' 250 ps, and on the sign-off's extraction 20 of the
slave's write data registers reached 311.4 ps, past the restated window of
35 ps after the mean (310.3 ps). Both came from the ECO stage, which sizes
the tree's buffers on the estimate plus each pin's measured offset to
extraction. Replaying its passes on ``r14-3``'s routed database, leaf by
leaf, showed the causes.

- Nine stage A leaves share one parent net at the south end of the west
  strip. The first pass left each behind a delay buffer at 290 to 292 ps.
  The second took out eight of those delays, which read up to 2 ps past its
  limit of 292 ps, so the parent net carried eight leaf inputs in place of
  eight small buffers. The offsets, measured with the delays in place, then
  read those leaves about 7 ps late, and the leaves were sized to 274 to
  281 ps on the estimate and came out at 267 to 275 ps. No pass measured
  them again.
- A buffer of the slave's write data registers hangs from a tree leaf that
  also clocks port registers. Where that leaf had a delay buffer in front for
  its own registers, at 283 ps, the write data buffer read 311 to 312 ps at
  its fastest size.

The stage now runs three passes, each measuring the offsets afresh, and the
third adds no buffer. Stage A leaves whose parent net drives nothing else
are sized first as one group, through that parent or a leaf's own delay
buffer. Stage A's window is 281 to 291 ps, 3 ps inside the early-derated
250 ps, and a delay is taken out only past 294 ps. A slave write data
buffer that stays past 300 ps takes its clock from the input of the leaf in
front of it, and a delay in front of one past 302 ps is taken out. In the
replay on ``r14-3``'s routes, stage A ended at 280.6 to 293.0 ps and the
write data registers' buffers at most 298.6 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - ``r14-3``
     - ``r14-4``
   * - Pass-through stages, early to late derated (router)
     - 240.7 to 309.4 ps
     - 252.8 to 310.3 ps
   * - Stage A on the sign-off's SS extraction
     - 269.0 to 290.7 ps
     - 282.3 to 294.7 ps (window to 295.4)
   * - Slave write data registers, same
     - 290.7 to 311.4 ps
     - 288.3 to 299.9 ps (window to 310.4)
   * - Port registers from the mean, same
     - 36.0 ps
     - 24.5 ps
   * - Hold buffers
     - 3,182
     - 3,339
   * - Setup and hold at sign-off
     - +53.5 ps, +7.0 ps
     - +53.4 ps, +7.1 ps

Stage A's latest register now lies 0.7 ps inside its restated window on the
sign-off's extraction, which is the thinnest margin of release 1.4's
windows.

Targets
-------

Release 1.4 keeps release 1.2's goals, which release 1.3 kept, and release
1.2's own checks. ECO 3's synthesis has 43,900 cells and 10,911 registers
against 42,890 and 10,908 for release 1.3's function, about 1,000 cells and
50 um2 more. Release 1.2 left 126 um2 of the 8,550 um2 area goal, 0.51 mW of
the 115.0 mW power goal (estimate) and 14.7 ps over the 25 ps setup goal, so
the goals stand as they were:

- cell area, spares included, at most 8,550 um2,
- power at most 115.0 mW (estimate),
- setup at SS at least 25 ps,
- hold buffers at most 4,000 and standard cells at most 58,000, spares not
  counted (``check-cell-ceilings``),
- release 1.2's restated clock windows (``check-r12-windows``), and the LEF of
  release 1.3, byte for byte (``make r14-lef-check``).

Results
-------

Run ``release14d`` (runs/release14d.rst), against the targets above:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3
     - Release 1.4
   * - Setup at SS, ``func``
     - +39.7 ps
     - +53.4 ps
   * - Hold at FF, both modes
     - +8.3 ps
     - +7.1 ps
   * - Cell area, spares included
     - 8,423.6 um2
     - 8,369.8 um2
   * - Power (estimate)
     - 114.49 mW
     - 113.73 mW
   * - Hold buffers
     - 3,618
     - 3,339
   * - Standard cells without taps, fill and spares
     - 56,153
     - 56,271
   * - Static IR drop (estimate)
     - 2.31%
     - 1.77%
   * - Pass-through stages, early to late derated
     - 252.9 to 306.5 ps
     - 252.8 to 310.3 ps
   * - Port registers from the mean (restated, 35 ps)
     - 30.7 ps
     - 24.5 ps

The sign-off's own bars and every check of the project pass.

Not checked
-----------

- Two mutants of ECO 3's logic survive (the README, "Open and weak").
- The clock window passes were replayed leaf by leaf only on ``r14-3``'s
  routed database. Release 1.2's layout, which the same ECO stage built at
  commit 834230c, was not built again with them.
