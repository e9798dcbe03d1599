Design review
=============

The plan went through two reviews before the RTL was written, each working
only from the requirements and the plan. Each row gives the failing case, its
severity, the fix now in the specification, and the run that covers it. Bench runs are named as in the
verification plan (FLEXEN-NIE verification, "Runs"). No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Two CQEs in one beat, two CQ writes before the scanner comes, or a
       write between the scanner's head read and its phase compare. One flag
       set and one clear, so the second CQE is never read and its command
       hangs.
     - Serious
     - The pending flag is set at each committed CQ write and cleared at the
       grant of the head read. The scanner rereads the head until it finds
       the old phase.
     - Bench run ``review`` (three timings), pipeline model in ``make model``
   * - R2
     - SQs at d x 0x800 and CQs at 0xC000 + d x 0x200 put 8 SQs and 14 CQs
       off a page boundary, which Create I/O queue commands refuse.
     - Serious
     - Each drive owns its own window pages (see also case S1 below, which
       moved the CQ to its own page).
     - Bench run ``review`` (address map through every drive's pages)
   * - R3
     - An AR accepted one cycle after a 16-beat AR, or two SQE fetches that
       meet a forced internal write, miss the 4-cycle first-beat bound.
     - Serious
     - The slave accepts an AR only when earlier reads will have presented
       their beats in time and its first macro slot is free. A starved
       internal write takes a slot that no accepted read needs, with
       ``arready`` low until it has.
     - Assertion on every drive read in every run; bench run ``review``
       (back-to-back bursts, ``rready`` stalls, write in mid-burst)
   * - R4
     - A rejected multi-page command keeps its list (and a CID taken early).
       After 32 such rejects every drive stops.
     - Serious
     - A rejected command frees its list when its verdict is given, and the
       CID is allocated only after a good verdict.
     - Bench run ``errors`` (33 rejects, then a 3-page command)
   * - R5
     - A core reset in mid-burst or mid-write, with the drive side not reset,
       breaks AXI, and the engine restarts at SQ tail 0 while the drive's
       head is elsewhere.
     - Serious
     - Both AXI interfaces share ``rst_n`` with their interconnect. Every
       drive comes out of a core reset disabled until firmware re-creates its
       queues and enables it.
     - Bench run ``core_reset``
   * - R6
     - An APB access in flight when ``rst_n`` falls never ends, because the
       ``pclk`` side cannot see the core reset.
     - Serious
     - The core's reset state is synchronized into ``pclk``. An access that
       waits or starts during it ends with PSLVERR and no effect.
     - Bench run ``core_reset``
   * - R7
     - ``presetn`` falls while a request crosses, and the clk side captures a
       moving address or data.
     - Serious
     - Address, direction and write data are held in ``pclk`` registers that
       load only while req and ack are low, and those cross.
     - Bench run ``apb_reset``
   * - R8
     - The clock windows were planned without the 5% OCV, so bank registers
       and pass-through stages fall outside their limits when derated.
     - Serious
     - All windows are stated as nominal values that meet the limits when
       derated.
     - The clock arrival table of the layout runs
   * - m1
     - The PRP total used the zero-based block count and rejected every data
       command.
     - Minor
     - The total is (NLB + 1) x sector size.
     - Bench run ``errors`` (single-sector and 4 KiB commands, both sizes)
   * - m2
     - With a doorbell stride over 4 bytes the CQ head doorbell went to a
       reserved address.
     - Minor
     - A stride register for each drive.
     - Bench run ``review`` (drive with a larger stride)
   * - m3
     - "Other writes change nothing" could not hold for a CQ write of
       several beats.
     - Minor
     - The 16-byte strobe rule, applied beat by beat (see S5).
     - Bench run ``errors``
   * - m4
     - The remark that the macros fill three fifths of the outline
       contradicts 52% utilization on the plan's reading.
     - Minor
     - The plan states its reading (cells and macros over the core) and the
       macro share that follows.
     - The floorplan stage reports utilization and the macro share

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The CQ at offset 0x800 of a drive's page is not page aligned, so
       Create I/O Completion Queue is refused. A 16-bit window cannot hold 32
       aligned queues.
     - Serious
     - Each drive owns 8 KiB, with the SQ and lists in the first page and the
       CQ at 0x1000. The slave address is 17 bits and the window base is
       128 KiB aligned.
     - Bench run ``review`` (CQ at 0x1000 in every drive's window)
   * - S2
     - A list in a disabled drive's page answers SLVERR to the drive that
       uses it.
     - Serious
     - The PRP-list region is served whatever the state of the drive that
       owns the page.
     - Bench run ``review``
   * - S3
     - A failed drive keeps its commands' lists for ever, the pool empties,
       and every drive stops. A drive cannot be restarted alone.
     - Serious
     - Disabling a drive flushes it: engine completions for its outstanding
       commands, their CIDs and lists freed, its CQ cleared, its pointers
       and phase reset.
     - Bench run ``review`` (flush with 16 outstanding commands, then
       re-enable, and a flush whose command waits for a list that stopped
       drives hold)
   * - S4
     - A core reset in mid-list pairs later commands with the previous
       command's leftover entries.
     - Serious
     - The RAID core's channel logic shares ``rst_n`` and drops untransferred
       commands and entries, so both channels restart at a new command.
     - Bench run ``core_reset`` (reset between two entries of a list)
   * - S5
     - Two CQEs posted together across a 32-byte boundary form a two-beat
       burst, which was refused, and the drive hangs.
     - Serious
     - CQ writes of several beats are accepted, beat by beat in order.
     - Bench run ``review``
   * - S6
     - Tail and head doorbells in one 8-byte write are not aligned 32-bit
       register accesses.
     - Serious
     - Every doorbell is its own 32-bit write.
     - Doorbell format check in every run
