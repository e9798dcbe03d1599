ECO 3 and release 1.4
=====================

ECO 3 mends three faults of release 1.3's function, and release 1.4 is that
function laid out anew by release 1.2's flow. A metal-only change could not
carry it: the flush repair alone changes the intake's check, resource and
verdict stages and the scanner's flush sequence, and with the reset
handshake the synthesis grows by about 1,000 cells and three registers. The outline, pins and
LEF are release 1.3's.

Runs ``r14-1`` to ``r14-3`` were made in the working build folder, and run
``release14`` (runs/release14.rst) built ``r14-3`` again from a clean
checkout, byte for byte. The sign-off command passed it, but two of the
project's checks failed, so release 1.4 is not signed off.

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

Run ``release14`` (runs/release14.rst), against the targets above:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3
     - Release 1.4
   * - Setup at SS, ``func``
     - +39.7 ps
     - +53.5 ps
   * - Hold at FF, both modes
     - +8.3 ps
     - +7.0 ps
   * - Cell area, spares included
     - 8,423.6 um2
     - 8,355.5 um2
   * - Power (estimate)
     - 114.49 mW
     - 113.67 mW
   * - Hold buffers
     - 3,618
     - 3,182
   * - Standard cells without taps, fill and spares
     - 56,153
     - 56,102
   * - Static IR drop (estimate)
     - 2.31%
     - 1.76%
   * - Pass-through stages, early to late derated
     - 252.9 to 306.5 ps
     - 240.7 to 309.4 ps, **missed**
   * - Port registers from the mean (restated, 35 ps)
     - 30.7 ps
     - 36.0 ps, **missed**

The sign-off's own bars all pass. The two misses are the project's checks of
the requirements' pass-through window and of release 1.2's restated windows.
Release 1.2's flow holds stage A in a band of about 12 ps between them, and
this layout spread stage A over 21.7 ps on the sign-off's extraction, and
267.6 to 294.7 ps nominal on the router's routes at the end of the ECO stage,
which sizes stage A's leaves into 278 to 290 ps. The sizing
(``size_clock_drivers`` in ``flow/clock_groups.tcl``) takes back a delay
buffer that would put any pin of a leaf past the window's end, so a leaf
whose own pins spread wider than the 12 ps window keeps its earliest pins
early. That is the likely cause, read from the script; the spread of each
stage A leaf was not measured, and no run after ``r14-3`` tried a fix.

Not checked
-----------

- No layout of release 1.4 has passed ``make checks``, so its hand-off views,
  though committed and compared by the sign-off, belong to a layout that is
  not signed off.
- Two mutants of ECO 3's logic survive (the README, "Open and weak").
