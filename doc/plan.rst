FLEXEN-NIE plan
===============

FLEXEN-NIE is the NVMe initiator engine of the RAID-on-chip controller. One
engine serves the chip's 16 NVMe drive ports. It is hardened flat in ASAP7 at
1.0 GHz, with 16 SRAM macros and about 48,000 standard cells. The ports,
formats, registers and ordering rules are in the interface note
(FLEXEN-NIE interface). This note gives the units, the memories, the clocks,
the floorplan and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Does
   * - ``u_intake``
     - ``nie_intake``
     - Takes commands, checks them, allocates command IDs, assembles SQEs and
       posts SQ tails
   * - ``u_prp_builder``
     - ``nie_prp_builder``
     - Takes scatter lists, checks them, fills PRP1 and PRP2 and writes PRP
       lists with ``PRP_LANES`` lanes
   * - ``u_cid_table``
     - ``nie_cid_table``
     - Two 256x34 macros (``u_bank0``, ``u_bank1``), bank drive[3], row
       {drive[2:0], slot}
   * - ``u_mem_banks``
     - ``nie_mem_banks``
     - Seven macro pairs with a bank controller each, the read return mux,
       and the clear after reset
   * - ``u_axi_slave``
     - ``nie_axi_slave``
     - Drive-side AXI4 slave: decode, read scheduling, CQE writes
   * - ``u_cpl_scanner``
     - ``nie_cpl_scanner``
     - CQ heads and phases, CQE checks, frees, drive flush
   * - ``u_cpl_merge``
     - ``nie_cpl_merge``
     - Merges drive and engine completions onto ``rc_cpl``
   * - ``u_doorbell``
     - ``nie_doorbell``
     - Unrung tails and heads, doorbell writes on the master
   * - ``u_regs``
     - ``nie_regs``
     - Registers, in the ``clk`` domain
   * - ``u_apb_bridge``
     - ``nie_apb_bridge``
     - APB slave on ``pclk`` and its four-phase handshake into ``clk``
   * - ``u_passthru``
     - ``nie_passthru``
     - Two register stages each way, no reset
   * - wrappers
     - ``nie_sram_256x128``, ``nie_sram_256x34``, ``nie_clock_gate``,
       ``nie_sync2``, ``nie_reset_sync``
     - The macro, ICG and synchronizer cells behind their own modules

Memories
--------

.. list-table::
   :header-rows: 1

   * - Pair instance
     - Use
     - Row of a 256-bit word
   * - ``u_pair_prp0``, ``u_pair_prp1``
     - PRP lists, list l in pair l[4]
     - {l[3:0], entry[5:2]}, four 8-byte entries a row
   * - ``u_pair_cq``
     - CQs, entries 2k and 2k+1 of drive d in one row
     - {d, k}, even entry in the west macro (bits 127:0)
   * - ``u_pair_sq0`` to ``u_pair_sq3``
     - SQs, drive d in pair d[3:2]
     - {d[1:0], slot, half}, bytes 31:0 of the SQE in half 0

Each pair instance holds ``u_sram_west`` (bits 127:0) and ``u_sram_east``
(bits 255:128), each a ``nie_sram_256x128``. Both macros of a pair share the
address and have their own write enable. The macros have one port and a read
latency of one cycle.

Internal interfaces
-------------------

Every unit runs on ``clk`` with ``rst_n`` from the core reset synchronizer,
used as a synchronous reset. Requests are valid/ready unless noted. An
internal write port of ``u_mem_banks`` commits the row to the macro in the
cycle of its transfer, so a later action that depends on the write is always
ordered after it.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``u_intake``
     - ``u_prp_builder``
     - ``build_valid``, ``build_ready``, ``build_discard`` (consume the list
       only), ``build_nlb[15:0]``, ``build_sector_4k``
   * - ``u_prp_builder``
     - ``u_intake``
     - ``verdict_valid``, ``verdict_ready``, ``verdict_ok``,
       ``verdict_status[14:0]``, ``verdict_prp1[63:0]``,
       ``verdict_prp2[63:0]``, ``verdict_list_used``, ``verdict_list[4:0]``
   * - ``u_prp_builder``
     - ``u_mem_banks``
     - ``prp_wr_valid``, ``prp_wr_ready``, ``prp_wr_pair`` (l[4]),
       ``prp_wr_row[7:0]``, ``prp_wr_data[255:0]``
   * - ``u_intake``
     - ``u_mem_banks``
     - ``sq_wr_valid``, ``sq_wr_ready``, ``sq_wr_pair[1:0]``,
       ``sq_wr_row[7:0]``, ``sq_wr_data[255:0]``
   * - ``u_intake``
     - ``u_cid_table``
     - ``alloc_valid``, ``alloc_ready``, ``alloc_drive[3:0]``,
       ``alloc_slot[4:0]``, ``alloc_entry[33:0]``
   * - ``u_intake``
     - ``u_doorbell``
     - ``sq_tail_valid``, ``sq_tail_drive[3:0]``, ``sq_tail_value[4:0]``
       (always taken)
   * - ``u_intake``
     - ``u_cpl_merge``
     - ``eng_cpl_valid``, ``eng_cpl_ready``, ``eng_cpl_tag[15:0]``,
       ``eng_cpl_status[14:0]``
   * - ``u_intake``
     - ``u_cpl_scanner``
     - ``intake_busy``, ``intake_busy_drive[3:0]`` (a command past its checks)
   * - ``u_axi_slave``
     - ``u_mem_banks``
     - ``drv_rd_valid``, ``drv_rd_pair[2:0]``, ``drv_rd_row[7:0]`` (always
       granted, one a cycle; data in ``drv_rd_data[255:0]`` from the read
       register two cycles later); ``drv_wr_valid``, ``drv_wr_ready``,
       ``drv_wr_row[7:0]``, ``drv_wr_half[1:0]``, ``drv_wr_data[255:0]``
       (CQ pair); ``drv_wr_drive[3:0]``
   * - ``u_mem_banks``
     - ``u_axi_slave``
     - ``starved[6:0]`` (an internal write has waited 4 cycles at the pair),
       ``init_done``
   * - ``u_mem_banks``
     - ``u_cpl_scanner``
     - ``cq_commit_valid``, ``cq_commit_drive[3:0]`` (a drive's CQ write
       committed)
   * - ``u_cpl_scanner``
     - ``u_mem_banks``
     - ``cq_rd_valid``, ``cq_rd_ready``, ``cq_rd_row[7:0]``, data in
       ``cq_rd_data[255:0]`` two cycles after the transfer;
       ``cq_clr_valid``, ``cq_clr_ready``, ``cq_clr_row[7:0]`` (flush)
   * - ``u_cpl_scanner``
     - ``u_cid_table``
     - ``lookup_valid``, ``lookup_ready``, ``lookup_drive[3:0]``,
       ``lookup_slot[4:0]``, data in ``lookup_entry[33:0]`` two cycles after
       the transfer; ``release_valid``, ``release_ready``,
       ``release_drive[3:0]``, ``release_slot[4:0]`` (writes the entry free)
   * - ``u_cpl_scanner``
     - ``u_intake``
     - ``cid_free_valid``, ``cid_free_drive[3:0]``, ``cid_free_slot[4:0]``;
       ``sq_head[15:0][4:0]``; ``flush_done[15:0]``
   * - ``u_cpl_scanner``
     - ``u_prp_builder``
     - ``list_free_valid``, ``list_free_index[4:0]``
   * - ``u_cpl_scanner``
     - ``u_cpl_merge``
     - ``drv_cpl_valid``, ``drv_cpl_ready``, ``drv_cpl_engine``,
       ``drv_cpl_tag[15:0]``, ``drv_cpl_status[14:0]``,
       ``drv_cpl_dw0[31:0]``
   * - ``u_cpl_scanner``
     - ``u_doorbell``
     - ``cq_head_valid``, ``cq_head_drive[3:0]``, ``cq_head_value[4:0]``
       (always taken)
   * - ``u_regs``
     - units
     - ``drive_enable[15:0]``, ``drive_dstrd[15:0][3:0]``,
       ``ns_active[15:0][3:0]``, ``ns_4k[15:0][3:0]``,
       ``ns_id[15:0][3:0][31:0]``, ``db_base[15:0][63:2]``,
       ``window_base[63:17]``, ``flush_start[15:0]``
   * - units
     - ``u_regs``
     - ``flushing[15:0]`` and ``flush_done[15:0]`` (scanner),
       ``sq_tail`` (intake), ``sq_head``, ``cq_head``, ``cq_phase``
       (scanner), ``unexpected_inc`` (scanner), ``db_error_inc`` (doorbell),
       ``reject_inc`` (merge, on each engine completion sent),
       ``init_done`` (banks)
   * - ``u_apb_bridge``
     - ``u_regs``
     - ``reg_req`` (level, four-phase), ``reg_ack``, qualified data
       ``reg_write``, ``reg_addr[11:2]``, ``reg_wdata[31:0]``; back
       ``reg_rdata[31:0]``, ``reg_err``, held while ``reg_ack`` is high;
       ``core_in_reset`` into the ``pclk`` synchronizer

Signals added in the RTL
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``verdict_release``
     - ``u_intake`` to ``u_prp_builder``
     - Read in the cycle of a verdict transfer. When high and the verdict
       used a list, the builder frees that list (a command rejected after a
       good verdict)
   * - ``cid_init_done``
     - ``u_cid_table`` to ``u_mem_banks``
     - The CID table's clear is done. The banks' ``init_done`` is the
       registered AND of both clears and is the one the units use
   * - ``init_done``
     - ``u_mem_banks`` to the slave, intake, builder and doorbell unit
     - Every ready and valid of these units stays low until it rises
   * - ``flushing``, ``flush_done``
     - ``u_cpl_scanner`` to ``u_intake``, ``u_doorbell`` and ``u_regs``
     - A flush is running, and it has ended
   * - ``scan_en``
     - top to ``u_regs``
     - Test enable of the register file's clock gates

The CQ read data carries only the fields that the scanner uses (dword 0,
SQ head bits 4:0 and dword 3 of each CQE). The other bits read zero.

Clear after reset
^^^^^^^^^^^^^^^^^

After the synchronized core reset ends, ``u_mem_banks`` writes zero to the 256
rows of the CQ pair and ``u_cid_table`` writes zero to its 256 rows in both
banks, one row a cycle. ``init_done`` rises when both are done, and the slave,
the intake and the builder hold their ready signals low until then.

Clocks and resets
-----------------

``clk`` runs at 1.000 ns and ``pclk`` at 10.000 ns, asynchronous to each
other. The crossings are:

- the APB bridge's req into ``clk`` and ack into ``pclk``, each through a
  two-flop synchronizer, with the address, direction and write data held in
  ``pclk`` registers that load only while req and ack are low, so they cross
  as qualified data,
- the core's reset state into ``pclk``, through a two-flop synchronizer,
- the two reset synchronizers, one a domain.

Every flop with a reset takes a synchronous one from its domain's
synchronizer, because no ASAP7 scan flop has an asynchronous reset. The two
flops of each reset synchronizer are the exception. They use the kit's flop
with an asynchronous clear, so the synchronized reset asserts as soon as the
raw reset falls and releases two edges after it rises, and no port stays
ready in the first cycles of a reset. These flops are off the scan chains. In
``test_mode`` both synchronizers are bypassed, so scan controls the resets
directly. The pass-through registers have no reset.

Modes
^^^^^

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``test_mode``
     - ``scan_en``
     - Resets
   * - ``func``
     - 1.000 ns
     - 10.000 ns
     - 0
     - 0
     - live
   * - ``shift``
     - 10.000 ns
     - 10.000 ns
     - 1
     - 1
     - held inactive

Full scan uses 24 chains of at most 500 flops, each chain in one clock
domain. The reset synchronizers are the only flops left off. Clock gates are
ICGs behind ``nie_clock_gate``, with their test enable on ``scan_en``.

Clock windows
^^^^^^^^^^^^^

The limits are 350 ps of insertion delay to every flop and SRAM clock pin and
80 ps of skew, at SS with the 5% late derate on the clock path, and 250 to
330 ps of arrival at the pass-through stages. Nominal arrivals must therefore
stay at or below 350 / 1.05 = 333 ps, and the pass-through stages between
250 / 0.95 = 264 ps (early derate) and 330 / 1.05 = 314 ps.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Nominal arrival
     - Reason
   * - SRAM clock pins
     - 275 to 290 ps
     - Early, so the read data has time through the pair mux
   * - Bank registers that feed the SRAMs
     - 310 to 333 ps
     - Late, so hold into the SRAM pins has margin
   * - Pass-through stages
     - 280 to 314 ps
     - Inside the neighbours' window when derated either way
   * - Port registers
     - within 30 ps of their mean
     - Port budgets count from the mean
   * - All other flops
     - at most 333 ps
     - Insertion limit

Hold into the SRAMs has about 25 ps of skew at SS and about 14 ps at FF on
its side. That leaves a thin margin (FF clock-to-Q of about 50 ps against
50 ps of hold and 10 ps of uncertainty), so some SRAM inputs need hold
buffers in the pair channels.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS, 5% OCV, 30 ps setup uncertainty
   * - Drive read
     - AR transfer at edge 0 into the burst address register, macro samples
       the address at edge 1, pair mux and wire into the read register at
       edge 2, R port register at edge 3, first R transfer at edge 4
   * - Macro to read register
     - 218 ps access in the macro's typical-only Liberty, 240 ps with its 10%
       derate, which leaves about 650 ps for wire and the 7:1 pair mux
       (estimate, typical-only model)
   * - Pass-through
     - Pin to stage A at the west edge, A to B across the die over the macro
       row on M6, B to pin at the east edge

Port budgets are 500 ps for the pass-through, 400 ps for the RAID core
channels, 450 ps for both AXI ports and 4 ns for APB, each in and out,
counted from the mean clock arrival at the port registers. Minimum input and
output delays are zero. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output drives 4 fF.
