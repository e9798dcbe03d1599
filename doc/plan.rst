FLEXEN-NIE plan
===============

FLEXEN-NIE is the NVMe initiator engine of the RAID-on-chip controller. One
engine serves the chip's 16 NVMe drive ports. It is hardened flat in ASAP7 at
1.0 GHz, with 16 SRAM macros and 62,029 placed standard cells against the
estimate of 48,000 (taps and fill left out). The ports, formats, registers
and ordering rules are in the interface note (FLEXEN-NIE interface). This
note gives the units, the memories, the clocks, the floorplan and the budgets
behind them.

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
       posts SQ tails. From release 1.1, gives up a wait for SQ room or a
       command ID of a disabled drive
   * - ``u_prp_builder``
     - ``nie_prp_builder``
     - Takes scatter lists, checks them, fills PRP1 and PRP2 and writes PRP
       lists with ``PRP_LANES`` lanes. Gives up a list wait of a disabled
       drive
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
     - ``intake_busy[15:0]`` (registered, one bit a drive, set while a
       command of the drive is past its checks and not yet written or
       rejected)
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
       ``core_in_reset`` into the ``pclk`` synchronizer, and back
       ``reset_ack`` into a ``clk`` synchronizer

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
   * - ``build_drive[3:0]``
     - ``u_intake`` to ``u_prp_builder``
     - The command's drive, valid with ``build_valid`` and kept in the
       builder's command queue
   * - ``drive_enable[15:0]``
     - ``u_regs`` to ``u_prp_builder``
     - Registered once in the builder. A list of a drive whose bit is low
       that wants a pool list takes none, drops its rows unwritten and ends
       with a verdict that is not ok, status 0x0008 and no list. Once seen
       low, the bit is held for that command until it leaves the builder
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

Floorplan
---------

Utilization is standard-cell area plus macro area over core area, counted on
the scan netlist before placement, without taps or fill. This is also the
sign-off's figure. The core was sized once, at the RTL freeze, from the
measured areas at 52%, with the height rounded to whole steps of eight rows
so that the macros stay flush with the north edge after they snap to the
tracks. Since then the outline is fixed in the floorplan's settings as 6,212
sites by 584 rows, and no longer follows the netlist.

The floorplan stage stops with an error when the scan netlist's cells and
macros would fill more than 55% of that core. The routed design of the
frozen RTL carries 24% more standard-cell area than its scan netlist (taps,
tree, hold and repair buffers) and sits at 55.2% when routed. A start of 55%
would put it near 59%, past any utilization at which this floorplan has been
routed, so a netlist that large needs a new outline rather than a tighter one.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Scan cells and macros
     - 7,091.3 and 20,412.8 um2
   * - Core
     - 335.45 x 157.68 um, aspect 2.13
   * - Die
     - 339.77 x 162.00 um
   * - Utilization at the floorplan
     - 52.0%, macros 38.6% of the core
   * - Macro row
     - 289.08 um, a strip of 23.2 um at each end
   * - Logic band below the row
     - 73.7 um

The requirements' remark that the macros fill about three fifths of the
outline cannot hold at 52% on this reading, and on the other reading the 14
tall macros would not fit in one row, so the plan keeps this one.

- The 14 large macros stand in one row along the north edge as seven facing
  pairs, west to east PRP 0, PRP 1, CQ, SQ 0 to SQ 3. The west macro of a
  pair is mirrored so that both pin edges face a 7 um channel, and pairs are
  1 um apart, blocked to cells. The two CID macros face each other over a
  7 um channel at the west of the band.
- Channel rows are removed over the read and write pins, because the pins
  need every track there. The rows at the top of each channel, beside the
  address and clock pins, stay under a soft blockage for the clock buffers
  and the hold buffers of those pins.
- The pass-through pins sit in the upper 42 um of the row on the west and
  east edges, clear of the read wires that leave the channels over the lower
  37 um of the macros on M6. Stage A of the forward path and stage B of the
  credit path are fenced into the west strip, the other two stages into the
  east strip.
- The RAID core channels are at the band's height on the west edge, the
  slave on the south edge at the centre and the master east of it, APB and
  ``pclk`` at the north-west strip, the test pins at the north-east strip,
  and ``clk``, ``rst_n`` and ``scan_en`` at the mouth of the centre channel.
- Every switching port has a buffer, which later repairs keep.

Power grid
^^^^^^^^^^

M1 and M2 carry the rails. M9 straps run north to south at a pitch of
8.288 um, a fifth of a pair, so every channel holds one strap of each net,
and they are the block's supply pins. Over the logic band, M8 straps 0.288 um
wide lie on a rail of their own net every 40 rows. The rails reach M9 through
stacks of four cuts, which leave most vertical tracks to signals. Over the
macros, M5 straps join the macros' M4 pins, and six rows of stacks join them
to M8 and M9. Signals stay on M1 to M7.

Clock tree
^^^^^^^^^^

The root is at the north centre. The SRAM clock pins are taken off the
tree before it is built and hung back on the register tree afterwards: each
pair gets a tap buffer on a tree net nearby and a buffer beside its pins, so
the macros are not balanced as a separate tree. The registers that feed the
macros get buffers of their own, sized into the early part of their late
window, and those that are port registers too, the slave's, into 308 to
314 ps. Leaves that come before 260 ps are slowed into 260 to 276 ps, so that
the skew over all sinks stays under 80 ps. A delay buffer that would put a
register past its window is taken back. The ECO stage on the routed database
resizes clock buffers by the measured gap between estimated and extracted
arrival (8 to 17 ps). It does so in three passes, each measuring the gap
afresh, and the last one adds no buffer, because a buffer put in or taken out
changes the load on its parent net and with it the gap of every leaf there.
Stage A leaves whose parent net drives nothing else are first moved together
by that parent, or by a leaf's own delay buffer. A buffer of the slave's write
data registers that stays late behind a leaf delayed for its own registers
takes its clock from that leaf's input. Hold is repaired at SS and FF.

Clocks and resets
-----------------

``clk`` runs at 1.000 ns and ``pclk`` at 10.000 ns, asynchronous to each
other. The crossings are:

- the APB bridge's req into ``clk`` and ack into ``pclk``, each through a
  two-flop synchronizer, with the address, direction and write data held in
  ``pclk`` registers that load only while req and ack are low, so they cross
  as qualified data,
- the core's reset state into ``pclk``, through a two-flop synchronizer, and
  the bridge's acknowledge of it back into ``clk``, through another, so that
  the reset state is itself a four-phase handshake,
- the two reset synchronizers, one a domain.

Every flop with a reset takes a synchronous one from its domain's
synchronizer, because no ASAP7 scan flop has an asynchronous reset. The two
flops of each reset synchronizer are the exception. They use the kit's flop
with an asynchronous clear, so the synchronized reset asserts as soon as the
raw reset falls and releases two edges after it rises. The top level gates
the ten ready and valid outputs of the RAID core and AXI ports with the core's
synchronized reset, so no port stays ready at any edge of a reset. These flops
are off the scan chains. In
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
   * - Port registers that feed the CQ pair
     - 250 to 320 ps
     - Hold into the CQ pins at FF, and the sign-off's port spread
   * - All other flops
     - 260 to 333 ps
     - Insertion limit, and skew against the registers that feed the SRAMs

The slave's 256 write data registers (``u_axi_slave.drv_wr_data``) are port
registers that also feed the CQ pair, so neither the window of the bank
registers nor the plain port window fits them. Their window follows from
three checks, taken on the routed database of run ``final2`` with the
sign-off's extraction, one corner a session.

- Hold into the CQ pins. Each bit passes the pair's write mux (an inverter
  and an AND gate) before the macro pin, so the path has logic of its own
  and needs no hold buffer. The worst of these paths has 33.9 ps of hold
  slack at FF (``drv_wr_data[120]`` at 305.3 ps nominal) and 146.8 ps at SS.
  On this branch an arrival at SS is 1.65 to 1.68 times the one at FF, so a
  register could come up to 33.9 x 1.68 / 0.95 = 60 ps earlier, nominal,
  before hold at FF fails. That puts the lower bound at 245 ps, rounded up
  to 250 ps.
- Setup into the CQ pins. The worst path has 528 ps of slack at SS, so it
  sets no bound inside the insertion limit.
- Port spread. The sign-off holds port registers within 50 ps of the mean
  over all registers, 276.6 ps at SS, which allows 226.6 to 326.6 ps. We
  keep 6 ps of that for the mean's move between runs, so the upper bound is
  320 ps.

The tree puts these registers at the start of the late window, 308 to
314 ps on the routes. In run ``final2`` they lie at 297.1 to 310.1 ps nominal
on the flow's extraction (``make checks``, which holds them to this window in
both modes) and at 303.9 to 316.8 ps on the sign-off's, inside 250 to
320 ps. The window of the bank registers, 310 to 333 ps, does not apply to
them.

On the routes of run ``final2`` the flow's 1,999 port registers lie within
29.0 ps of their own mean, nominal. The sign-off counts 2,629 port registers
from the mean over all registers and reads 40.5 ps against its limit of
50 ps, so the plan's 30 ps holds only on the first reading.

Hold into the SRAMs has about 25 ps of skew at SS and about 14 ps at FF on
its side. That leaves a thin margin (FF clock-to-Q of about 50 ps against
50 ps of hold and 10 ps of uncertainty), so some SRAM inputs need hold
buffers in the pair channels.

Clock windows of release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The windows above were set one by one, and on the sign-off's reading they do
not agree. The sign-off counts port registers from the mean over every
register, about 277 ps at SS, so 30 ps about it ends at about 307 ps, while
the table lets the pass-through stages reach 314 ps and the registers that
feed the CQ pair 320 ps. Release 1.2 restates them together on the sign-off's
own reading: at SS on its extraction, each register's arrival midway between
early and late, and the port windows counted from the mean over every
register. Port registers are those that an input port reaches or that reach
an output port, the scan ports included, so the first and last flop of every
scan chain is one.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Release 1.2 window
     - Reason
   * - Every port register, the pass-through stages and the slave's write
       data registers included
     - within 35 ps of the mean
     - The port budgets count from the register nearest the mean. The
       plan's 30 ps held only about the port registers' own mean, and
       release 1.1 reads 40.5 ps on this reading, so 35 ps is restated,
       15 ps inside the sign-off's 50 ps
   * - Pass-through stage A (``fwd_stage_a``, ``credit_stage_a``)
     - 30 ps before to 20 ps after the mean
     - As low as the window of 250 to 330 ps allows, so that the inputs,
       whose hold counts from the mean, need fewer hold buffers. An
       early-derated arrival reads about 9% below the nominal one on these
       leaves, so 250 ps early is about 276 ps nominal, a few ps after the
       mean
   * - Pass-through stage B (``fwd_stage_b``, ``credit_stage_b``)
     - within 35 ps of the mean
     - The outputs' setup, inside the port spread
   * - Slave write data registers (``u_axi_slave.drv_wr_data``)
     - within 35 ps of the mean
     - Hold into the CQ pins allows 60 ps below release 1.1's place (see
       above), so the port spread is the bound
   * - SRAM clock pins
     - 255 to 300 ps
     - The CQ pair about 15 ps ahead of the others, so that its write data
       registers can come earlier with it

With a mean of about 270 ps these are up to 290 ps for stage A and up to
305 ps for stage B and the write data registers, inside the insertion limit.
The pass-through window of 250 to 330 ps, early and late derated, still
holds and is checked as before. The other
windows above stay as they are, but for the bank registers that feed the
SRAMs. Those follow their SRAM pins down with the CQ pair, and their hold
into the SRAM pins is what the sign-off times. The flow sizes the tree's
leaves into these windows on its own estimate and extraction, and
``make checks`` holds release 1.2's layout to the table on the sign-off's
SPEF (``check-r12-windows``). The flow chooses the first and last flop of
each chain among the 24 at either end, the one clocked nearest the mean.
Releases 1.0 and 1.1 keep the windows above, and release 1.1 misses the
restated ones: its write data registers reach 317.2 ps, 40.5 ps after the
mean, and stage A lies at 283.1 to 301.8 ps, up to 25 ps after it.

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

Models
------

The engine's behaviour was written as a Python reference model before the RTL,
and the queue protocol and the two pipelines that share its state were
checked in Rumur. ``make model`` runs the Rumur models outside CI. ``make model-test`` runs
the reference model's tests, and ``make model-vectors`` checks that the PRP
vector file matches its generator.

Reference model
^^^^^^^^^^^^^^^

``model/nie_model.py`` follows the interface note: command checks in their
order, the PRP verdict, PRP1, PRP2 and list contents, SQE assembly, command ID
allocation, CQE scanning, doorbell writes, the drive window and drive flush.
It is untimed, so a flush completes at the disable. A command of the drive
that waits in the intake for SQ space, a command ID or a list is rejected with
0x0008 first. ``model/test_nie_model.py`` holds 79 test cases typed from the
interface note.

``tests/cases/prp_vectors.txt`` comes from ``model/gen_prp_vectors.py`` and
holds 197 scatter lists with their verdicts. It covers every page count from
1 to 65, 1 to 4 entries, both sector sizes and every kind of rejection. The
file assumes a window base of 0x0000004000020000 and list 0 for every case
that needs a list. List 0 is the first list the builder takes after a core
reset. For any later list, a bench takes the list index from the PRP2 that the
engine wrote, checks that it names a list that was free, and reads the
expected entries at that list's address.

The following was decided where the interface note leaves a choice:

- A command takes the drive's generation counter as it stands and the
  counter then steps, so the first command after a core reset has
  generation 0. Rejected commands do not step it.
- The model takes the lowest free list. The note allows any free list, and
  the builder alternates between the two PRP pairs, so the model and the RTL
  agree on the list only for the first one after a core reset.
- When an NSID matches more than one active entry, the lowest entry gives the
  sector size.
- The page count adds the pages that each entry touches, so a page named by
  two entries counts twice, as it would in the PRP list.
- A scatter entry of zero length is outside the channel's rules, and the
  model refuses it rather than giving a status.
- A CQ beat sets the pending flag only when it writes at least one half. This
  cannot be seen at the ports.
- The model serves pending drives and rings doorbells in drive order, with a
  drive's SQ tail before its CQ head. The order between drives is free, so a
  bench compares doorbells drive by drive.

Protocol models
^^^^^^^^^^^^^^^

``model/queue_protocol.m`` holds the messages between the engine and one
drive: list row writes, SQE writes in two 256-bit rows, tail posts, SQ tail
and CQ head doorbells through an ordered channel of two writes, SQE fetches in
two reads, list reads, CQE posts with their phase (one or two in a beat), the
scanner's head read and its compare. A message that the receiving state does
not expect fails an assertion.

``model/pipeline.m`` steps the intake, the PRP list pool, the command ID table
port, the CQ pair, the scanner and the drive once a cycle. It holds the command
ID table, the free bitmap, the SQ tail and head, the CQ head and phase, the
pending flag and the flush sequence. Every unit samples the state at the edge
and writes the next state, so a value written in one cycle is seen in the next.
The stalls are the ones the plan states: the CQ pair and the command ID table
each grant one access a cycle, drive reads beat the intake's SQ writes, and
any valid/ready handshake may wait.

The pipeline model also holds the PRP builder's give-up. A command that wants
a list when its drive is disabled takes none, its verdict is a rejection, and
the intake completes it with 0x0008 before it is given a command ID. It holds
the intake's give-up of ECO 1 as well. A command that waits for SQ space or a
command ID when its drive is disabled or being flushed is completed with
0x0008 and frees the list it holds. The constants ``LIST_GIVE_UP`` and
``ROOM_GIVE_UP`` switch the two give-ups off. The queue protocol model has no
disable, so neither give-up arises there.

Both models check:

- ownership: an SQE is never written over an entry the drive has not fetched,
  a command ID is never held twice at the drive, the free bitmap always agrees
  with the command ID table, a list is held only by a command in flight, and
  in the pipeline model a command that gave up its list wait holds no list and
  no command ID,
- data: a fetched SQE and each list row it names are the ones written for
  that command, and the tail is posted only after both SQE rows and the whole
  list are written,
- order: completions reach the RAID core in the order the drive posted them,
  and no completion is returned twice or for a command that is not
  outstanding,
- progress: no new-phase CQE is left at the head while the scanner is idle
  with the pending flag clear, and from every state every command can still
  complete.

The models abstract the host tag into a small set of names, the SQE and CQE
contents into the tag of the command they belong to, and the PRP builder's
timing into a verdict that may come in any cycle. Idle fields are undefined,
which keeps the state count down.

Sizes
^^^^^

At full size the SQ holds 31 entries, the RAID core keeps at most 31 commands
outstanding to a drive, and there are 32 command IDs and 32 lists. So a
command past its checks always finds SQ space and a free command ID, as long
as the drive reports its true SQ head in every CQE, and it
can wait only for a list that another drive holds. These relations are kept in
``pipeline`` and ``pipeline_shared_pool``, at the smallest sizes at which
they hold and at which a beat can carry two CQEs.

A RAID core over its limit breaks them. With 31 commands written and none
reported fetched, a 32nd waits for SQ space. A wait for a command ID alone
takes a RAID core two commands over its limit. The drive fetches all 31 and
posts a CQE for one of them that reports the SQ head past all 31, which frees
one ID and leaves the SQ empty as the engine sees it. Two more commands take
the last two free IDs, and a 33rd then finds SQ space but no ID while the
drive holds 32 commands.

.. list-table::
   :header-rows: 1

   * - Run
     - SQ entries
     - CQ entries
     - IDs
     - Lists
     - Commands
     - States
     - Time
   * - ``queue_protocol``
     - 2
     - 2
     - 2
     - 1
     - 3
     - 3,532
     - under 1 s
   * - ``queue_protocol_wide``
     - 4
     - 4
     - 2
     - 1
     - 3
     - 472,970
     - 6 s
   * - ``pipeline``
     - 3
     - 4
     - 2
     - 2
     - 2
     - 3,687,362
     - 98 s
   * - ``pipeline_shared_pool``
     - 3
     - 2
     - 2
     - 2
     - 2
     - 815,591
     - 26 s
   * - ``pipeline_one_list``
     - 3
     - 4
     - 2
     - 1
     - 2
     - 2,122,757
     - 54 s
   * - ``pipeline_one_list_no_give_up``
     - 3
     - 4
     - 2
     - 1
     - 2
     - 2,082,437
     - 56 s
   * - ``pipeline_short_sq``
     - 2
     - 4
     - 2
     - 2
     - 2
     - 81,694
     - 1 s
   * - ``pipeline_short_sq_no_give_up``
     - 2
     - 4
     - 2
     - 2
     - 2
     - 81,694
     - 2 s
   * - ``pipeline_one_id``
     - 3
     - 4
     - 1
     - 2
     - 2
     - 230,085
     - 5 s
   * - ``pipeline_one_id_no_give_up``
     - 3
     - 4
     - 1
     - 2
     - 2
     - 230,085
     - 7 s

The queue protocol model runs at an SQ and CQ of two entries, which hold one
each, with three commands and one list, so the intake waits for SQ space,
command IDs and the list. At that size a beat never carries two CQEs, so the
wide run repeats it with four entries. In ``pipeline_shared_pool`` another
drive takes and returns the last list while the intake is empty, which makes
the intake wait for a list, also during a flush.

``pipeline_one_list``, ``pipeline_short_sq`` and ``pipeline_one_id`` each
break one relation on purpose, at a size at which the flush waits for ever
without its give-up. The second command waits for the list that the first
holds, for SQ space, or for the one command ID while the SQ has room. Each run
has a ``no_give_up`` copy with its give-up switched off. A copy passes only when
the checker reports the liveness property "all commands complete" violated,
so ``make model`` fails if the hang is no longer found. Its states are those
explored before the report.

The figures are from one ``make model`` run of the models with both give-ups,
on two threads of a shared machine that was running other jobs. Earlier runs
of ``pipeline`` took 80 to 135 s. ``pipeline``, ``pipeline_shared_pool`` and
``pipeline_one_list`` explore the same number of states as before ECO 1, as
their sizes never reach a wait for SQ space or an ID. A copy of the model that
fails an assertion on entering that give-up passed at these three sizes and
failed at the two smaller ones. Every run must end within five minutes, or
``make model`` fails.

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

- The CID generation. A correct drive never posts a stale command ID, so the
  generation check and the UNEXPECTED count are left to the reference model
  and the bench.
- More than one drive, except for the list pool in ``pipeline_shared_pool``.
- Doorbell write responses, the limit of four outstanding writes and the
  doorbell stride.
- AXI error responses, partial strobes, bursts, the read latency bound and
  the starved-write rule, which the pipeline model covers only as a stall that
  may last any number of cycles.
- Back-pressure on ``rc_cpl``. Completions are taken at once in the pipeline
  model.
- Resets and the APB bridge.
- In the pipeline model an SQE fetch is one atomic read, and list contents are
  not held. The queue protocol model checks both.
- Two CQEs in one beat together with the shared list pool. The two runs cover
  each on its own.
- Waits for SQ space and command IDs in ``pipeline``,
  ``pipeline_shared_pool`` and ``pipeline_one_list``, whose sizes make them
  unreachable, as full size does for a RAID core within its limit.
  ``pipeline_short_sq`` and ``pipeline_one_id`` reach each wait, but with one
  drive and without the shared list pool.
- The order of the SQ space wait and the list. The RTL intake waits for SQ
  space and an ID before the builder takes the command, and the model waits
  after the command has its list. A command that gives up in the model may
  therefore hold a list, which it frees. In the RTL it holds none, and the
  builder's list give-up keeps it from taking one.
- The cycles of the SQ space and ID give-up. The RTL lets the command go on
  in the cycle after ENABLE falls and rejects it at the second ENABLE check,
  five cycles after the fall at the earliest, and a command with data passes
  through the builder first. The model completes it in the first cycle that
  sees the disable.
- The builder's two list stages. In the RTL the next list and the finishing
  list can both wait for the pool and give up on their own, while the model
  holds one command in the intake.
- The cycle that the builder takes to see a disable, in which a command can
  still take a list. The model gives up the wait from the first cycle after
  the disable. A list taken in that cycle leaves the same state as one taken
  in the cycle of the disable, which the model covers.
- Progress is checked as a possibility. From every state every command can
  still complete, but a builder that never gave its verdict would pass too.
- The time of the verdict after a disable. The RTL intake checks ENABLE
  again when a command leaves its verdict queue, while in the model a
  command that holds a list after a disable may get either verdict in any
  later cycle, and a command that finds SQ space and an ID after a disable
  takes them, where the RTL rejects it at that check. The model therefore
  allows more than the RTL does, and could hide a progress failure that only
  the RTL's timing has.

Decisions
^^^^^^^^^

- A CQ write commit and the scanner's head read use the one port of the CQ
  pair, so they never fall in one cycle. If they ever did, the flag would be
  set, so that the entry is read again.
- ``cid_free_valid`` pulses in the cycle of the release write and never
  earlier. A free sent at the lookup lets the intake allocate the ID and then
  lose its entry to the late release.
- A write to ENABLE takes effect at the clock edge. A command checked in that
  cycle sees the old value and is past its checks from the next cycle. The
  intake's busy mask shows it one cycle later still, and the flush first
  samples the mask in the third cycle after the write, so the command is
  always covered.
- The flush starts only from an idle scanner. While it waits for the intake,
  the scanner goes on consuming CQEs committed before the disable. CQEs left
  in the CQ are cleared, and their commands complete with status 0x0008.
- The flush leaves the pending flag as it is. After the drive is enabled
  again, the scanner reads a cleared entry, finds the old phase and stops.
- The scanner handles one CQE at a time: head read, lookup, release. There is
  no bypass between two CQEs.
- The drive stops when it is disabled, because firmware disables a drive only
  after it has stopped. A CQ write not yet committed then gets SLVERR.

Findings
^^^^^^^^

With both give-ups in, the models pass at every size above. Without them, the
smaller sizes showed two ways for a flush to wait forever. Both need a command
of the drive that has passed its checks and still waits when ENABLE is
cleared:

- With one list and two commands, the first command holds the list and the
  drive stops. The second passes its checks, waits for a list, and the flush
  waits for it. At full size the command waits for a list that another drive
  holds, and the flush could wait for ever once stopped drives hold every
  list. The PRP builder now gives up a list wait when the command's drive is
  disabled, which closes this finding. The pipeline model holds the give-up,
  and ``pipeline_one_list`` passes at this size, while
  ``pipeline_one_list_no_give_up`` finds the flush waiting for ever again.
  The ``review`` run of the bench lets two stopped drives hold all 32
  lists while a third drive's command waits, and its flush must end. A drive
  that hangs while enabled can still hold up another drive's flush, as it
  holds up every command behind it.
- With an SQ of two entries and two commands outstanding, the second command
  waits for SQ space that the stopped drive never frees. At full size this
  needs more than 31 commands outstanding to one drive, so the flush of
  release 1.0 relies on the RAID core's limit. A wait for a command ID,
  reached with one ID, is the same fault. ECO 1 closes this finding in
  release 1.1. The intake gives up a wait for SQ space or a command ID when
  the command's drive is disabled or being flushed, and the command is
  rejected with 0x0008 at the second ENABLE check. ``pipeline_short_sq`` and
  ``pipeline_one_id`` pass with the give-up, and their ``no_give_up`` copies
  find the flush waiting for ever again.

With the faults below seeded into a copy of the release 1.0 models, the
models fail as they should. The last three are the give-ups switched off in
the ``no_give_up`` runs, which every ``make model`` repeats on the current
model. The others have not been seeded again since ECO 1.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - Pending flag cleared at the compare rather than at the head read
     - A CQE written between the read and the compare is left unread
   * - Scanner does not read the head again after a CQE
     - The second CQE of a beat is left unread
   * - Flush does not wait for the intake
     - Flush ends while a command is past its checks
   * - Free bitmap set at the lookup rather than at the release
     - Bitmap and command ID table disagree
   * - Tail posted after the first SQE row only
     - Drive fetches an unwritten SQE row
   * - Verdict before the last list row is written
     - Tail posted before its list is complete, and the drive reads a wrong
       row
   * - SQ space not checked
     - A tail doorbell rings no new entry
   * - List not freed at completion
     - Commands can no longer complete
   * - Verdict accepted for a command that gave up its list wait
     - A command that gave up its list wait goes on to take a command ID
   * - List wait not given up for a disabled drive, at one list
     - A flush waits for ever behind the list wait
   * - SQ space wait not given up for a disabled drive, at an SQ of two
       entries
     - A flush waits for ever behind the SQ space wait
   * - Command ID wait not given up for a disabled drive, at one ID
     - A flush waits for ever behind the ID wait

Bench cases
^^^^^^^^^^^

Each case below comes from a model trace. The bench checks for every case that
every command gets exactly one completion and that a command sent after it
completes.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - Disable while a command is checked
     - Clear ENABLE of drive d while commands to d are offered, at every
       offset from 3 cycles before to 3 cycles after the command's transfer
     - Each command gets either an engine completion with status 0x0008 at
       its check, or an SQE and then a 0x0008 completion from the flush.
       FLUSHING falls, and after ENABLE is set again a command to d
       completes
   * - Flush behind a list wait
     - Let commands to stopped drives hold all 32 lists, send a list command
       to drive d, clear ENABLE of d, with and without completions held at
       ``rc_cpl``
     - The command to d gets 0x0008 with no SQE, FLUSHING stays set while
       that completion waits in the intake, and the lists stay held
   * - Flush behind an SQ or command ID wait (release 1.1)
     - Stop drive d with 31 commands outstanding, let the RAID core send a
       32nd command to d, or a 33rd once a CQE has freed one ID, with a
       command of another drive behind it, and clear ENABLE of d, also in
       the cycle that room or an ID comes free
     - The waiting command gets 0x0008 with no SQE, no command ID and no
       list, ahead of the flush's completions, FLUSHING falls, and the other
       drive's command completes normally
   * - CQE between head read and compare
     - After a drive's CQE write, write the next CQE of the same drive 0 to
       10 cycles later, as single CQEs and as two CQEs in one beat
     - Every CQE completes without a further write, in posting order
   * - Two CQEs in one beat at the wrap
     - Post entries 30 and 31 in one beat
     - Both complete, the phase flips once, and the CQ head doorbell reads 0
   * - Flush with unconsumed CQEs
     - Clear ENABLE of drive d in the cycle after a CQE write of d is
       answered, and again 1 to 10 cycles later
     - That command completes exactly once, either from the drive or with
       0x0008

Size
----

``make size-trial`` synthesizes the design once for each lane count, with
the units kept as modules for counting and the logic still optimised across
their borders. The counts are standard cells without scan, taps, the clock
tree or repair, at RTL commit d9b8cb2.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1 lane
     - 2 lanes
     - 3 lanes
     - 4 lanes
   * - Intake
     - 8,635
     - 8,819
     - 8,835
     - 8,896
   * - PRP builder
     - 5,402
     - 5,579
     - 6,040
     - 6,317
   * - Command ID table
     - 147
     - 150
     - 146
     - 157
   * - Bank controllers and read mux
     - 2,247
     - 2,243
     - 2,248
     - 2,250
   * - AXI slave
     - 3,661
     - 3,727
     - 3,309
     - 3,735
   * - Scanner
     - 2,833
     - 2,803
     - 2,828
     - 2,839
   * - Completion merge
     - 463
     - 467
     - 476
     - 473
   * - Doorbell unit
     - 2,006
     - 1,998
     - 1,959
     - 2,071
   * - Registers
     - 12,372
     - 12,054
     - 12,159
     - 12,377
   * - APB bridge
     - 249
     - 251
     - 243
     - 241
   * - Pass-through
     - 888
     - 888
     - 888
     - 888
   * - Wrappers, synchronizers and glue
     - 3,596
     - 3,555
     - 3,978
     - 3,698
   * - Total
     - 42,499
     - 42,534
     - 43,109
     - 43,942

A lane costs about 450 cells, far less than the 1,500 estimated, and the
registers take 12,000 cells against 9,000. Scan, the clock tree and repair
were expected to add about 6,000 cells. The layout of run ``final2`` added
19,170 to the 42,859 of synthesis (``make cell-classes``, closure record):
8,108 hold buffers, 6,607 cells of setup repair, 1,742 port buffers, 1,487
clock tree buffers, 1,373 cells of slew and capacitance repair and 360 tie
cells, while scan adds none, since each flop is swapped for its scan twin in
place. The planned 48,000 standard cells compare with the 62,029 placed
without taps and fill, 29% over the estimate and under the ceiling of
96,000.

The choice of lanes holds on those figures. A lane adds under 1% of the
placed count, and the cells that layout adds follow the ports, the flops and
the timing repair, so every lane count would land 29 to 32% over 48,000. One
lane would save less than the spread between synthesis runs and halve the
PRP rate, and three or four would move further from the plan.
``PRP_LANES`` therefore stays at 2. Only two lanes were laid out, so the
layout's additions at other lane counts are an assumption.

RTL freeze
----------

The RTL is frozen at commit c4ed982. From there on, a change to ``rtl/``
needs a reason from a run, and coverage of 90% of lines and branches is held
in CI (``make ci``, the sign-off's coverage check).

The last changes before the freeze, each called for by a run:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - fa84021
     - A drive flush waits for every command of the drive past its checks in
       the intake
     - A command waiting for SQ room, a command ID or the builder's verdict
       could complete after FLUSHING fell. The intake bench flushes a drive
       at each of those stages and fails with the earlier signal
   * - b004f62, c4ed982
     - The PRP builder gives up a list wait once the command's drive is
       disabled, and keeps a list given up even if the drive is enabled
       again early
     - The models found a flush that waits for ever on a list wait, which at
       full size needs every PRP list held by other stopped drives. The
       review run and the pipeline model's run with one list now show the
       flush ending

The split of the read return register, proposed to relieve the congestion at
the centre of the macro row, is not made. The routed design has no routing
violation without it, and global routing of run ``freeze`` ended with 262
tracks of overflow.

The scan netlist of the frozen RTL has 7,091.3 um2 of standard cells and
20,412.8 um2 of macros (floorplan stage of run ``freeze``). At 52% they need
a core of 52,893 um2, which the floorplan builds as 335.45 x 157.68 um, the
die 339.77 x 162.00 um (55,042 um2) with its margins of 2.16 um. These
figures are now the floorplan's settings (``CORE_WIDTH_UM``,
``CORE_HEIGHT_UM`` and ``CORE_MARGIN_UM`` in the Makefile), so a change of
synthesis settings or an ECO no longer moves the outline.

ECO 1
^^^^^

Release 1.0 is signed off on the frozen RTL. Its first change, the give-up of
a wait for SQ room or a command ID when the drive is disabled, is made as an
ECO on release 1.0's routed database. ``rtl/`` and ``tb/`` stay as released,
so that ``make`` still rebuilds release 1.0 byte for byte, and the change is
the patch ``eco/eco1_intake.patch``, with the bench's new cases in
``eco/eco1_bench.patch``. make applies both to a copy in the ECO's build
folder. The patch changes the next state of one register,
``u_intake.res_room``. A waiting command of a disabled or flushing drive then
goes on as if there were room, and the verify stage's second ENABLE check
rejects it with 0x0008 before it takes a command ID or an SQ entry. The
builder's list give-up already keeps it from taking a list. How the ECO was
made, and what it changed in the layout, is recorded in runs/eco1.rst.
