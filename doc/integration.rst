FLEXEN-NIE integration notes
============================

FLEXEN-NIE is delivered as a hard block with one level, ``flexen_nie``. This
note gives what the chip around it must provide and what it can rely on. The
ports and registers are specified in the interface note (FLEXEN-NIE
interface), and the budgets behind them in the plan (FLEXEN-NIE plan).

Neighbours
----------

- The host PCIe controller drives ``pt_in_data`` at the west edge and the
  drive-side switch takes ``pt_out_data`` at the east edge. The credit return
  runs the other way. Each direction has exactly two ``clk`` cycles of
  latency through registers with no reset, so the neighbours' credit counts
  hold through either reset of the engine.
- The RAID core's command, scatter and completion channels enter at the west
  edge. Its channel logic must share ``rst_n`` with the engine and drop every
  command and scatter entry not yet transferred when ``rst_n`` is asserted,
  so that both channels restart at a new command.
- Both AXI4 ports leave at the south edge. Their interconnect must share
  ``rst_n`` with the engine, as AMBA asks of an interface, because a core
  reset ends every burst in flight.
- APB, clocks, resets and the test pins enter at the north edge.

Clocks and resets
-----------------

- ``clk`` is 1.0 GHz. ``pclk`` is 100 MHz and asynchronous to ``clk``. The
  APB bridge assumes that ``clk`` is at least three times faster than
  ``pclk``.
- ``rst_n`` and ``presetn`` may be asserted at any time and are synchronized
  inside. ``rst_n`` must last at least two ``clk`` cycles. After it ends the
  engine clears its completion queues and command ID table, and its ports
  become ready within 264 cycles.
- At power-up both resets must be asserted together, because the APB
  bridge's request flop is cleared only by the core's reset state.
- In scan test, ``test_mode`` and ``scan_en`` are 1, both clocks run at
  10 ns and both resets are held inactive. ``test_mode`` must be 0 in
  function, since it bypasses the reset synchronizers.

Timing at the boundary
----------------------

Input and output budgets count from the mean clock arrival at the port
registers. The pass-through stages are clocked between 250 and 330 ps after
the clock pin (late-derated at SS), which is the window the neighbours
budget against.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``pt_*``
     - 500 ps
     - 500 ps
   * - ``rc_*``
     - 400 ps
     - 400 ps
   * - ``s_axi_*``, ``m_axi_*``
     - 450 ps
     - 450 ps
   * - ``apb_*``
     - 4 ns (``pclk``)
     - 4 ns (``pclk``)

Inputs are taken as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded
with 4 fF. Minimum delays are zero.

Power
-----

M8 and M9 carry the block's supply mesh, and the chip's grid joins it on M9.
Signals stay on M1 to M7. The block's own static drop is held within 3% of
the supply on each rail, with the SRAMs taken at 3 mW for a 256x128 macro and
1 mW for a 256x34 macro. The chip's grid drop adds to it, so the chip's
budget for the rails that feed the block must leave room for the block's
share.

Firmware
--------

1. Wait for STATUS.READY after a core reset.
2. Write WINDOW_LO and WINDOW_HI with the window base, 128 KiB aligned.
3. For each drive, write DB_LO and DB_HI with the address of its SQ tail
   doorbell for the engine's queue pair, CTRL.DSTRD with its doorbell stride,
   and NSID0 to NSID3 with CTRL.ACTIVE and CTRL.SECTOR_4K.
4. Create the drive's I/O CQ at window base + 0x2000 x d + 0x1000 and its
   I/O SQ at window base + 0x2000 x d, 32 entries each, then set CTRL.ENABLE.
5. To take a drive out of service, stop the drive first (delete its queues or
   reset it), then clear CTRL.ENABLE and wait for STATE.FLUSHING to read 0.
   The engine completes the drive's outstanding commands with status 0x0008.

Hand-off views
--------------

``make views`` builds the GDS, a LEF whose pins follow the floorplan's order
by interface and edge, Liberty for each corner, the final netlist, SPEF and
the SDC, all from the routed database.
