FLEXEN-NIE interface
====================

FLEXEN-NIE takes NVMe commands and scatter lists from the RAID core, builds
submission queue entries (SQEs) and PRP lists for 16 drives, rings their
doorbells, and returns their completions to the RAID core. The drives fetch
SQEs and PRP lists and post completion queue entries (CQEs) through a 256-bit
AXI4 slave. A 288-bit bus and its credit return pass through the block. This
note gives everything that is seen at the ports and registers. Numbers that a
testbench needs are given once, here.

Ports
-----

Every port is synchronous to ``clk`` unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.000 ns
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion, synchronized inside
   * - ``pclk``
     - in
     - 1
     - APB clock, 10.000 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, synchronized inside
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test; bypasses the reset synchronizers. 0 in function
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also enables every clock gate. 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - Scan chain ends. ``scan_out`` is 0 in the RTL; chains are stitched in layout
   * - ``pt_in_data``, ``pt_out_data``
     - in, out
     - 288, 288
     - Pass-through, west to east
   * - ``pt_cr_in``, ``pt_cr_out``
     - in, out
     - 8, 8
     - Credit return, east to west
   * - ``rc_cmd_valid``, ``rc_cmd_ready``, ``rc_cmd_data``
     - in, out, in
     - 1, 1, 128
     - Commands from the RAID core
   * - ``rc_sg_valid``, ``rc_sg_ready``, ``rc_sg_data``
     - in, out, in
     - 1, 1, 128
     - Scatter list entries from the RAID core
   * - ``rc_cpl_valid``, ``rc_cpl_ready``, ``rc_cpl_data``
     - out, in, out
     - 1, 1, 64
     - Completions to the RAID core
   * - ``s_axi_*``
     - slave
     - see below
     - Drive-side AXI4 slave, 256-bit data, 8-bit IDs, 17-bit byte address
   * - ``m_axi_*``
     - master
     - see below
     - Doorbell AXI4 master, write only, 64-bit data, 64-bit address
   * - ``apb_*``
     - slave
     - see below
     - Register access, on ``pclk``

The slave has ``awid``, ``awaddr[16:0]``, ``awlen[7:0]``, ``awsize``,
``awburst``, ``awvalid``, ``awready``, ``wdata[255:0]``, ``wstrb[31:0]``,
``wlast``, ``wvalid``, ``wready``, ``bid``, ``bresp``, ``bvalid``, ``bready``,
``arid``, ``araddr[16:0]``, ``arlen[7:0]``, ``arsize``, ``arburst``,
``arvalid``, ``arready``, ``rid``, ``rdata[255:0]``, ``rresp``, ``rlast``,
``rvalid`` and ``rready``. The master has ``awaddr[63:0]``, ``awvalid``,
``awready``, ``wdata[63:0]``, ``wstrb[7:0]``, ``wvalid``, ``wready``,
``bresp``, ``bvalid`` and ``bready``. Its missing signals take the AXI
defaults (one beat of 8 bytes, INCR, ID 0). The APB port is APB3:
``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr``.

All valid/ready channels follow the AXI rules: a source holds valid and data
stable until the transfer, and a transfer is a cycle with both high.

Pass-through
------------

``pt_out_data`` equals ``pt_in_data`` delayed by exactly two ``clk`` cycles,
and ``pt_cr_out`` equals ``pt_cr_in`` delayed by exactly two cycles. The path
has no reset and no enable, so the latency holds through either reset. After
power-up the first two cycles of output are undefined.

Command channel
---------------

.. list-table::
   :header-rows: 1

   * - ``rc_cmd_data`` bits
     - Field
   * - 15:0
     - Host tag, returned with the completion
   * - 19:16
     - Drive, 0 to 15
   * - 27:20
     - NVMe opcode. Bits 1:0 give the data direction: 00b none, 01b to the
       drive, 10b from the drive, 11b is rejected
   * - 31:28
     - Must be zero
   * - 63:32
     - NSID
   * - 111:64
     - Starting LBA
   * - 127:112
     - Number of logical blocks, zero-based (NLB)

A command whose direction is not 00b is followed on ``rc_sg`` by its scatter
list, which ends at the entry with ``last`` set. Commands and lists pair in
order. A command with direction 00b has no list.

.. list-table::
   :header-rows: 1

   * - ``rc_sg_data`` bits
     - Field
   * - 63:0
     - Byte address
   * - 95:64
     - Byte length, nonzero
   * - 96
     - Last entry of this command's list
   * - 127:97
     - Ignored

The RAID core shares ``rst_n`` with the engine's channel logic. When
``rst_n`` is asserted the RAID core drops every command and list entry that
has not been transferred, so that after the reset both channels start at a
new command. The RAID core keeps at most 31 commands outstanding to each
drive.

Command checks
^^^^^^^^^^^^^^

The engine checks each command in this order and completes the first failure
itself, with bit 31 of ``rc_cpl_data`` set. Its scatter list is still taken
from ``rc_sg`` up to and including ``last``.

.. list-table::
   :header-rows: 1

   * - Check
     - Status field
   * - Direction 11b, or bits 31:28 nonzero
     - 0x4002 (Invalid Field in Command, DNR)
   * - Drive disabled, or being flushed
     - 0x0008 (Command Aborted due to SQ Deletion)
   * - NSID matches no active entry of the drive's table
     - 0x400B (Invalid Namespace or Format, DNR)
   * - List shape (below)
     - 0x4013 (PRP Offset Invalid, DNR)
   * - List total differs from (NLB + 1) x sector size, or more than 65 pages
     - 0x4002 (Invalid Field in Command, DNR)

The status field is bits 15:1 of the NVMe status word: bits 7:0 are the
status code, 10:8 the status code type, 13:11 CRD and M, and 14 DNR.

A list has the right shape when every address and every length is a multiple
of 4, only the first entry starts off a 4 KiB page boundary, and only the last
entry ends off one. The list total is the sum of the lengths. The sector size
is 512 bytes or 4 KiB, from the matched NSID entry. The page count is the
number of 4 KiB pages that the list touches. When both shape and total fail,
the shape status is given.

A command that passes all checks waits in order until its drive has SQ space
(the SQ holds 31 entries) and a free command ID (32 for each drive), and the
PRP builder has a free list if it needs one. Commands to other drives wait
behind it.

A command waits for nothing else. While every command in the intake is one
without data for an enabled drive that has SQ space and a free command ID for
it, and no drive reads an SQ, no CQE is being consumed and no flush is
running, ``rc_cmd_ready`` is low for at most 3 cycles after each transfer,
whichever command IDs are free. Commands offered back to back are then taken
at most 4 cycles apart.

Submission queue entries
^^^^^^^^^^^^^^^^^^^^^^^^

The SQE is written to the next SQ slot of the drive, and the new tail is then
rung. Fields not listed are zero.

.. list-table::
   :header-rows: 1

   * - SQE bytes
     - Field
   * - 0
     - Opcode
   * - 3:2
     - Command ID: {000b, generation[7:0], slot[4:0]}
   * - 7:4
     - NSID
   * - 31:24
     - PRP1
   * - 39:32
     - PRP2
   * - 47:40
     - Starting LBA (bits 63:48 zero)
   * - 49:48
     - NLB
   * - 63:50
     - Zero

For a command without data PRP1 and PRP2 are zero. Otherwise PRP1 is the
first entry's address. For one page PRP2 is zero, for two pages it is the
second page's address (4 KiB aligned), and for more it is the address of a
PRP list that holds the addresses of pages 2 to n in order. The list's
address is the window base plus 0x2000 x (l / 2) + 0xC00 + 0x200 x (l mod 2)
for list l, 0 to 31. Any free list can serve any drive.

Lists are taken from the two PRP pairs in turn, so that drive reads of the
list just rung do not hold off the rows of the next. Lists 0 to 15 are on one
pair and lists 16 to 31 on the other. Each list taken is the lowest list that
was free a cycle earlier on the other pair from the list taken before it, or
on either pair when that pair had none. A command takes its list in the cycle
after its third page is built, or as soon after as a list is free, unless its
list has failed the shape or page check by then. A list taken by a command
that fails later is freed at its verdict. The builder builds up to
``PRP_LANES`` pages of one entry a cycle, and checks an entry that is already
waiting in the cycle in which it builds the last pages of the entry before. A
list whose third page is built with the last pages of an entry, and which
fails in the next entry, therefore takes no list.

The slot is the lowest free command ID slot of the drive. The generation is a
counter of each drive that steps by one at every command whose SQE is
written, and is 0 after a core reset. Rejected commands do not step it.

Completions
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - ``rc_cpl_data`` bits
     - Field
   * - 15:0
     - Host tag
   * - 30:16
     - Status field, bits 15:1 of the CQE's status word, or the engine's own
   * - 31
     - 1 for a completion made by the engine, 0 for a drive's
   * - 63:32
     - CQE dword 0 (zero for the engine's own)

Completions return out of order. Engine completions of one drive keep their
commands' order, with one exception: the completions of a flush come in slot
order, and their order against the engine completions of commands that gave
up a wait at the disable, and of commands sent during the flush, is free
("Enabling and disabling a drive"). A drive's completions keep the order in
which the drive posted them.

Drive window
------------

The window is 128 KiB. Its base, a register, is 128 KiB aligned; the slave
sees only the offset. Drive d owns 8 KiB at 0x2000 x d, so every queue base
is 4 KiB aligned as the Create I/O queue commands require.

.. list-table::
   :header-rows: 1

   * - Offset in drive d's 8 KiB
     - Region
     - Reads
     - Writes
   * - 0x0000 to 0x07FF
     - SQ of drive d, slot s at s x 0x40
     - data when enabled, else SLVERR
     - SLVERR
   * - 0x0800 to 0x0BFF
     - none
     - DECERR
     - DECERR
   * - 0x0C00 to 0x0FFF
     - PRP lists 2d and 2d+1, 0x200 bytes each
     - data, whatever the drive's state
     - SLVERR
   * - 0x1000 to 0x11FF
     - CQ of drive d, entry e at 0x1000 + e x 0x10
     - data when enabled, else SLVERR
     - CQE writes when enabled, else SLVERR
   * - 0x1200 to 0x1FFF
     - none
     - DECERR
     - DECERR

Bursts
^^^^^^

The slave takes INCR bursts of 1 to 16 beats with ``AxSIZE`` = 5 (32 bytes).
Beat i of a burst is at the address aligned down to 32 bytes plus 32 x i, and
each beat is decoded on its own. A read beat that answers an error carries
zero data. A write's response is the worst of its beats (DECERR over SLVERR
over OKAY). A burst that is not INCR, has ``AxSIZE`` other than 5 or more than
16 beats, or crosses a 4 KiB boundary, reads zero data with SLVERR on every
beat, or writes nothing and gets SLVERR. Reads are returned in order with
their ID, whatever the IDs. Write responses are returned in order.

CQE writes
^^^^^^^^^^

A 256-bit beat in the CQ region holds two CQEs, the even entry in bits 127:0.
Each 16-byte half whose 16 strobes are all set is written. A half with some
but not all strobes set is dropped and makes the beat's response SLVERR. A
half with no strobes is ignored. Beats of a burst are committed in order, and
each committed beat sets its drive's CQ pending flag. A CQE is therefore never
seen half written. Bursts of several beats are allowed, so a drive may post
any number of CQEs in one write.

Read latency
^^^^^^^^^^^^

A drive read presents its first beat (``rvalid`` high) at most 4 cycles after
its AR transfer, counting only cycles in which ``rready`` is high: with
``rready`` held high, if AR transfers at edge 0, the first R transfer is at
edge 4 or earlier. Later beats may have gaps. The slave accepts an AR only
when it can keep this bound, so ``arready`` may fall while earlier reads
drain and while an internal write waits.

Drive reads win over the engine's own accesses at a macro pair. An engine
write that has waited 4 cycles takes the next cycle that no accepted read
needs, and ``arready`` is held low until it has.

``arready`` falls for no other reason. From 264 cycles after ``rst_n`` rises,
it is high in every cycle in which no accepted read has a beat left to
transfer, a beat counting as transferred from the cycle after its R transfer.

Reads that meet the engine's writes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A read of an SQ slot or a PRP list that the engine is writing returns either
the old or the new 256-bit row; each row is written whole. The engine never
rings a tail before the SQE and its list are written, so a drive that reads
only what has been rung sees whole entries.

Completion scanning
-------------------

The engine keeps, for each drive, the CQ head (0 to 31) and the expected phase
(1 after the drive is enabled). Drive d's CQ pending flag is set when a CQ
write to d is committed. The scanner takes pending drives in round-robin
order, clears the flag when its read of the head entry is granted, and reads
the head entry again and again until it finds the old phase. A CQE committed
after that grant sets the flag again. So two CQEs in one beat, two writes
before the scanner comes, and a write that meets the scanner's read of the
same entry are all consumed. The order of a write and the scanner's read of
one entry is free: either the read sees the new entry, or the write sets the
flag and the entry is read again.

For each CQE with the expected phase, the scanner takes the command ID from
bytes 13:12, the SQ head from bytes 9:8 and the status from bytes 15:14, and
looks the ID up in the command ID table:

- When bits 15:13 are zero, the slot is busy and the generation matches, the
  host tag, status and dword 0 go to ``rc_cpl``, and the ID and its list are
  freed. They are free no later than the ``clk`` edge at which ``rc_cpl``
  transfers the completion, and can be free before it.
- Otherwise the CQE is counted as unexpected (register UNEXPECTED) and is not
  returned. UNEXPECTED counts the entry when its lookup ends, which can be
  after its CQ head is rung, while an earlier completion waits at
  ``rc_cpl``.

Either way the SQ head becomes the CQE's SQ head field (bits 4:0), the CQ head
steps by one (the phase flips when it wraps from 31 to 0), and the new CQ
head is rung.

Doorbells
---------

Each drive's doorbell registers are at DB_BASE (SQ tail) and DB_BASE + (4 <<
DSTRD) (CQ head). Every doorbell is one 8-byte beat at the register's address,
with the 32-bit value in the half that the address selects (bit 2) and zeros
in the other half; ``wstrb`` is 0x0F or 0xF0, so every doorbell is an aligned
32-bit write as NVMe asks. ``awvalid`` and ``wvalid`` rise together.

The engine keeps each drive's unrung SQ tail and unrung CQ head, and a newer
value replaces an unrung older one, so values are never rung out of order.
Drives are served in round-robin order. At most 4 writes are outstanding
without a response. A response other than OKAY counts in register DB_ERRORS,
and the write is not repeated. A refused doorbell is lost. Only a later
doorbell of the same queue, or the drive's flush, recovers the commands it
would have started. ``m_axi_bready`` is always high. A disabled
drive gets no doorbells, and its unrung values are dropped.

Registers
---------

Registers are 32 bits at word addresses; ``apb_paddr[1:0]`` is ignored. An
address not in the tables reads zero and gets PSLVERR, and a write to it has
no effect. RO fields ignore writes. A write to a register without an RW bit
(ID, STATUS, UNEXPECTED, DB_ERRORS, REJECTS and the STATE of every drive)
also gets PSLVERR and has no effect. Every other access to a register gets
OKAY, except a CTRL write during a flush and an access during a core reset
(both below). Every access that reaches the core takes at least six ``pclk``
cycles, because it crosses into ``clk`` and back. An access refused during a
core reset does not cross, and takes at least three.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ID
     - 31:0 RO
     - 0x4E490002
     - Block identifier
   * - 0x004
     - STATUS
     - 0 RO
     - 0
     - READY: the CQ clear after a core reset is done
   * - 0x008
     - WINDOW_LO
     - 31:17 RW
     - 0
     - Window base, bits 31:17. Bits 16:0 read zero. Written only while
       every drive is disabled
   * - 0x00C
     - WINDOW_HI
     - 31:0 RW
     - 0
     - Window base, bits 63:32. Written only while every drive is disabled
   * - 0x010
     - UNEXPECTED
     - 15:0 RO
     - 0
     - Unexpected CQEs, stops at 0xFFFF
   * - 0x014
     - DB_ERRORS
     - 15:0 RO
     - 0
     - Doorbell writes answered with an error, stops at 0xFFFF
   * - 0x018
     - REJECTS
     - 15:0 RO
     - 0
     - Completions made by the engine, stops at 0xFFFF

Drive d has eight registers at 0x100 + 0x20 x d.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - CTRL
     - 0 RW
     - 0
     - ENABLE
   * -
     -
     - 7:4 RW
     - 0
     - DSTRD: doorbell stride is 4 << DSTRD bytes
   * -
     -
     - 11:8 RW
     - 0
     - ACTIVE: NSID entry i is active when bit 8+i is set
   * -
     -
     - 15:12 RW
     - 0
     - SECTOR_4K: entry i has 4 KiB sectors when bit 12+i is set, else 512 B
   * - 0x04
     - STATE
     - 0 RO
     - 0
     - ENABLED
   * -
     -
     - 1 RO
     - 0
     - FLUSHING
   * -
     -
     - 12:8 RO
     - 0
     - SQ tail
   * -
     -
     - 20:16 RO
     - 0
     - SQ head
   * -
     -
     - 28:24 RO
     - 0
     - CQ head
   * -
     -
     - 31 RO
     - 1
     - Expected CQ phase
   * - 0x08
     - DB_LO
     - 31:2 RW
     - 0
     - Doorbell base, bits 31:2
   * - 0x0C
     - DB_HI
     - 31:0 RW
     - 0
     - Doorbell base, bits 63:32
   * - 0x10 to 0x1C
     - NSID0 to NSID3
     - 31:0 RW
     - 0
     - NSID entries

The PSLVERR on a write to a register without an RW bit and the ID value
0x4E490002 hold from release 1.3 (ECO 2). Releases 1.0 to 1.2 answer such a
write with OKAY, also with no effect, and their ID reads 0x4E490001.

Enabling and disabling a drive
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Firmware creates the drive's I/O queues with the SQ at window base + 0x2000 x
d and the CQ at window base + 0x2000 x d + 0x1000, both 32 entries, and then
sets ENABLE. Writing ENABLE from 1 to 0 disables the drive at once and starts
a flush, during which FLUSHING reads 1. Firmware disables a drive only after
the drive has stopped (its queues deleted or the drive reset), or the flush
may meet late CQE writes, which then get SLVERR. The flush:

- waits until no command for the drive that has taken its command ID is still
  in the intake,
- completes every outstanding command of the drive with an engine completion,
  status 0x0008, in slot order, and frees their command IDs and lists,
- clears the drive's 32 CQ entries to zero,
- sets the SQ tail, SQ head and CQ head to 0 and the expected phase to 1, and
  drops unrung doorbells.

A command of the drive that has passed its checks and is still waiting in the
intake when the drive is disabled gives up at once, whatever it waits for: SQ
space, a command ID, a list, or a command of another drive ahead of it. It
takes no SQ entry, no command ID and no list, its scatter list is still taken
from ``rc_sg`` up to and including ``last``, and it gets an engine completion
with status 0x0008 and no SQE. The status is 0x0008 even when its list would
have failed a list check. A command that waits behind another keeps its place
and gets its completion when it reaches the end of the intake. The flush
therefore ends when the stopped drive holds every SQ entry or every command
ID, which a RAID core over its limit can bring about, and when stopped drives
hold every list. Commands to other drives that waited behind the command then
go on.

Flushes of several drives run one at a time, taken in turn from the drive
after the last one picked. When no flush waits, the turn goes back to drive
0, so the next flushes start from drive 1 up and drive 0 comes last. A picked
drive whose intake still holds a command is passed over until its turn comes
again, so one drive's flush never holds up another's.

ENABLE is checked a second time, a cycle late, just before a command takes
its command ID. A command of the drive that was checked before the disable
and reaches this point after it is rejected in the same way, whether or not
it had to wait. So when SQ space or a command ID comes free in the cycle in
which ENABLE is cleared, the command still gets 0x0008 and no SQE. A command
whose second check still sees the drive enabled takes its command ID, has its
SQE written, and is completed by the flush.

The flush starts its own completions only after the engine completions of
the commands that failed this second check have been taken, so those reach
``rc_cpl`` ahead of every completion of the flush. The completions of
commands that gave up a wait can reach ``rc_cpl`` before, among or after the
flush's completions.

A write to CTRL while FLUSHING is 1 gets PSLVERR and has no effect. The other
fields of CTRL can be changed while the drive is enabled. A change of DSTRD,
DB_LO or DB_HI applies to the doorbells picked after the write. The one
doorbell already picked and waiting for the bus keeps the old address.

A register write and a command meet at the NSID table or ENABLE. A command
takes the NSID table and ENABLE as they are in the cycle of its check and
keeps that result while it waits, so a write that completes before the
command's check is seen by it, and one after is not. Which of the two comes
first when they are close is free. The one exception is the second ENABLE
check above. A write to the NSID table while a command waits, including the
ACTIVE and SECTOR_4K bits of the CTRL write that clears ENABLE, changes
nothing for the command. A command that gives up its wait gets 0x0008 even if
its NSID was removed, and a command that goes on keeps the sector size it was
checked with.

Resets
------

Core reset (``rst_n`` alone)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Registers, queues, command IDs, lists and both AXI interfaces return to their
reset values. Commands outstanding at the reset are lost, and no completion
is returned for them. While ``rst_n`` is asserted and until the engine has
cleared both CQ macros and the command ID table (256 rows, one a cycle,
so the ports are ready no later than 264 cycles after ``rst_n`` rises), ``rc_cmd_ready``, ``rc_sg_ready``,
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low and
``rc_cpl_valid``, ``s_axi_bvalid``, ``s_axi_rvalid``, ``m_axi_awvalid`` and
``m_axi_wvalid`` are low. These ten fall with ``rst_n`` itself, so no
transfer takes place at any ``clk`` edge at which ``rst_n`` is low.
STATUS.READY then rises. Every drive comes out
disabled. Both AXI interfaces share ``rst_n`` with their interconnect, so the
drive side is reset with the engine.

An APB access that is waiting, or that starts, while the core is in reset
ends with PSLVERR and has no effect. The core's reset state reaches ``pclk``
through a synchronizer, which gives two exceptions at the ends of a reset:

- An access that the engine served just before ``rst_n`` fell can end with
  OKAY, when its acknowledge reaches ``pclk`` ahead of the reset state. It
  ends no later than the fourth ``pclk`` edge after ``rst_n`` falls. Its
  write has then taken effect, and the reset clears it.
- An access that starts (PSEL first seen high) at one of the first four
  ``pclk`` edges after ``rst_n`` rises can still end with PSLVERR, and then
  has no effect. After a core reset that begins less than seven ``pclk``
  cycles after the previous one ended, this holds for the first seven edges.
  When ``presetn`` is low as ``rst_n`` rises, or falls within these edges,
  they count from ``presetn`` rising.

The first access that starts later is served normally. No access ends with
PSLVERR while its write takes effect.

APB reset (``presetn`` alone)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The core keeps its registers and traffic. A write whose access phase began
before ``presetn`` fell may or may not take effect, but never with another
address or data. After ``presetn`` rises the next access is served normally.


Rates
-----

With the RAID core always offering and drives that answer at once, the engine
accepts one command every 8 cycles or faster in steady state, for commands
whose list the builder takes in at most 8 cycles, and returns one completion
every 8 cycles or faster. The PRP builder takes a scatter entry that touches
n pages and, when the next entry of the same list is offered, takes it
ceil(n / PRP_LANES) cycles later, as long as no drive reads the PRP pairs and
no list is waited for. At ``PRP_LANES`` 4 one exception remains. At most two
rows of four list entries wait until the list is held, so a list whose ninth
page is built no later than the cycle after its third page stops for one
cycle, and an entry that was then waiting in the full input queue is taken a
cycle late. A list loses at most that one cycle. Drive reads win over list writes at a pair,
so a list read while lists are built slows the builder. ``PRP_LANES`` is 2.

The testbench prints these figures from its workload and PRP runs:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``FIGURE cycles_per_submission X``
     - Cycles between accepted commands in steady state
   * - ``FIGURE cycles_per_completion X``
     - Cycles between completions on ``rc_cpl`` in steady state
   * - ``FIGURE prp_entries_per_cycle X``
     - Pages of every entry of a list but the last, over the cycles from the
       first entry's transfer to the last's, in a run whose entries each touch
       a multiple of ``PRP_LANES`` pages
   * - ``FIGURE prp_lanes N``
     - ``PRP_LANES``

Test
----

In scan shift both clocks run at 10 ns, ``test_mode`` and ``scan_en`` are 1
and both resets are held inactive. There are 24 chains of at most 500 flops,
each in one clock domain. Chain membership and order come from layout and are
listed in the layout reports.
