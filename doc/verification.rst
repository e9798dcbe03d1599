FLEXEN-NIE verification
=======================

The top-level testbench (``tb/flexen_nie_tb.sv``, module ``flexen_nie_tb``)
drives every port of ``flexen_nie`` and checks what comes out against the
interface note (FLEXEN-NIE interface). It was written from that note alone,
without reading the RTL, except for the give-up cases of the review and errors
runs, which were added with the builder's change and written knowing it, and
the three bounds that answer surviving mutants, which were derived from the
RTL and then stated in the note. It uses no parameter override, no
hierarchical reference into ``dut``, no DPI and no file writes. It runs in
Verilator (``--binary --timing``) and in the team's simulator. Each run is
chosen with ``+test=NAME`` and is deterministic for a given ``+seed``, with
the same stimulus in both simulators and on the RTL and the netlists. A
passing run ends with ``BENCH PASS``. A failed check prints ``$error``.
Verilator stops at the first one, and the simulator goes on and ends the run
with ``BENCH FAIL`` and the count of failed checks. A run that cannot go on (a
hang, a missing file, the watchdog) ends with ``BENCH FAIL`` and its reason.

Structure
---------

The bench is one top module, whose agents are tasks that one clocked
process runs in a fixed order, and three small files beside it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/nie_tb_pkg.sv``
     - Limits, status values, the register map, the command record and the
       reference model of the command checks, PRP1, PRP2 and the PRP list
   * - ``tb/nie_axi_txn.sv``
     - Drive-side read and write transactions and the response each burst
       should get
   * - ``tb/nie_passthru_check.sv``
     - Random pass-through and credit traffic and its two-cycle check
   * - ``tb/flexen_nie_tb.sv``
     - Clocks, resets, agents, scoreboard, runs

The agents are:

- The RAID core agent offers commands and their scatter lists on ``rc_cmd``
  and ``rc_sg``, with optional random gaps. It keeps at most 31 commands
  outstanding to a drive and drops everything untransferred when ``rst_n``
  falls. Ignored bits of each scatter entry are random.
- Sixteen drive models share the AXI4 slave port through one bench-side
  master with in-order read and write queues. A drive watches the doorbell
  master for its own tail and head addresses, fetches the SQ slots it has
  been rung for (two beats a slot, or one burst of up to eight slots), reads
  the PRP list when PRP2 is a list address, and after a random delay posts
  CQEs for fetched commands in random order. A post is one CQE, two in one
  beat, or a burst of up to four across beat boundaries, with a random
  status, dword 0 and dword 1 and random bits 15:5 in the SQ head field.
- The doorbell slave answers the master with random ``awready``,
  ``wready`` and response delays, and can answer SLVERR or DECERR.
- The APB master runs on ``pclk``, which starts 3.3 ns after ``clk`` so
  that their edges never meet.

Stimulus does not depend on the order in which a simulator wakes the
processes of one edge. Each process draws from its own random stream, seeded
from ``+seed`` and a constant of its own, and every draw is a statement of its
own, since the order of the operands of a concatenation or the arguments of a
call is free. The agents of the ``rc_*`` channels, the AXI master, the drive
models and the doorbell slave run in a fixed order from one clocked process.
The main thread acts on falling edges of ``clk``, and the forked traffic
feeders a quarter period after rising ones. The pass-through checker reads
``+seed`` itself. The traces of ``workload``, ``errors`` and ``review`` are
line for line the same in Verilator and in the simulator.

``clk`` takes its period from ``+period_ns`` (1 ns by default) and ``pclk``
is 10 ns. A watchdog ends every run at 400,000 cycles, and ``counters`` at
1,500,000.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule checked
   * - Completion scoreboard
     - Every ``rc_cpl`` transfer is for an outstanding tag, exactly once, with
       the right engine flag, status and dword 0. Engine completions of a
       drive keep command order, flush completions keep slot order, and a
       drive's completions keep its posting order.
   * - Flush
     - A command completed before the disable gets nothing more. A command
       not yet posted gets 0x0008 from the engine. A command whose CQE was
       posted but is still outstanding at the disable gets either the drive's
       completion or 0x0008, once. FLUSHING does not read 0 before every
       0x0008 of the flush has been transferred.
   * - Reference model
     - Check order and statuses, PRP1, PRP2, list address and list entries,
       from the note's Command checks and Submission queue entries sections
   * - SQE check
     - All 64 bytes of every fetched SQE. CID bits 15:13 zero, no busy slot
       reused, a slot used only after every lower one has been used, and a
       generation that steps with the drive's accepted commands
   * - PRP list check
     - PRP2 is one of the 32 list addresses, no list serves two commands, and
       every entry matches
   * - Read latency
     - On every drive read of every run, the first beat comes at most 4
       ``rready``-high cycles after the AR transfer
   * - ARREADY at rest
     - From 264 cycles after ``rst_n`` rises, ``arready`` is high in every
       cycle that starts with every accepted read beat transferred, on every
       cycle of every run. A run prints how many such cycles it checked and
       fails if there were none.
   * - AXI slave
     - IDs, order, ``rlast``, every beat's response from the window map and
       the burst rules, zero data on error beats, the worst response of each
       write, partial CQE halves
   * - Doorbells
     - One 32-bit lane with strobes 0x0F or 0xF0 and zeros in the other lane,
       address from DB_BASE and DSTRD, AWVALID and WVALID rising together, at
       most 4 outstanding, BREADY high, no value rung twice, a tail that never
       passes the accepted commands or overruns the SQ, a head that never
       passes the posted CQEs, no doorbell to a disabled drive
   * - Handshakes
     - Valid and payload held until the transfer on ``rc_cpl``, R, B and the
       doorbell AW and W channels
   * - Core reset
     - Every ready and valid listed in the note is low from the second edge
       of ``rst_n`` low until 256 edges after it rises. At power-up, where
       ``rst_n`` is low from the start and has no falling edge, the check
       starts at the third edge, because the synchronizer clears at the first
       edge and the units at the second.
   * - Pass-through
     - ``pt_out_data`` and ``pt_cr_out`` equal the inputs of two cycles
       before, on every cycle of every run, through both resets
   * - Registers
     - Counters, STATE, the flush result, read-only fields, unmapped
       addresses and every register after an APB reset
   * - Rates
     - At most 8 cycles per accepted command and per completion in the
       workload, and the PRP builder's entry timing in ``prp_rate``
   * - Intake rate
     - In ``errors``, eight commands without data, offered back to back to a
       drive whose command IDs 8 to 30 are busy, are taken at most 4 cycles
       apart
   * - List pairs
     - In ``errors``, the good lists on either side of each of three lists
       that fail their shape check take alternate PRP pairs

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Rules and review findings
   * - ``workload``
     - 1,600 commands of 1 to 16 pages and 1 to 4 entries to 16 drives that
       answer at once, completions out of order. Prints
       ``cycles_per_submission`` and ``cycles_per_completion``. Its activity
       is the one used for power.
     - Rates, SQEs, completions
   * - ``prp_rate``
     - 180 commands whose entries each span 2 to 16 pages in 4 KiB sectors,
       in batches that drives fetch only after the lists are built. Checks
       that each entry is taken ceil(n / 2) cycles after the one before, and
       prints ``prp_entries_per_cycle`` and ``prp_lanes``.
     - Rates
   * - ``errors``
     - Every command check against its status and order (direction 11b, bits
       31:28, disabled drive, unknown and inactive NSID, each list shape
       fault, total off by one block up and down, 66 pages), each followed by
       a good command. Single-sector and one-page commands in both sector
       sizes, 65 pages. 33 rejected multi-page commands then a good 3-page
       one, and 33 rejects on one drive. Four good 8-page commands with a
       command between each two whose list fails its shape check in the entry
       after the step that builds its third page. SQ full behind a stale SQ
       head. 31 busy command IDs with an empty SQ. Command IDs 8 to 30 of one
       drive held busy and the others freed, then eight commands without data
       offered back to back while fetches are held. Four two-page commands of
       two entries held outstanding, which must leave all 32 lists to the
       three-page commands that follow, and the list pool held by those 32
       commands. A drive disabled while its three-page command waits for a
       list, with two rejections held at ``rc_cpl`` ahead of it, which must
       keep FLUSHING set while the command's 0x0008 waits behind them and end
       the flush while the lists stay held, and a command to another drive
       behind it that goes ahead once they are freed. Window errors, bad
       bursts and partial strobes. Doorbell SLVERR and DECERR. Unexpected CQEs
       of all three kinds.
     - R4, m1, m3, Command checks, Drive window, Bursts, CQE writes,
       Doorbells, Completion scanning, Intake rate, List pairs
   * - ``wrap``
     - 1,100 commands on 4 drives with grouped CQEs: more than 30 rounds of
       each SQ and CQ, and the generation past 255. STATE is checked at the
       end.
     - Completion scanning, phases, generation
   * - ``backpressure`` (seed 2)
     - 500 commands, one in ten failing a random check, with random stalls
       on ``rc_cpl_ready``, ``rready``, ``bready``, the doorbell readies and
       responses, and gaps on every bench-driven valid. Then completions
       held until four CQs fill, doorbell responses slowed until four
       writes are outstanding, and doorbells held while 200 commands arrive,
       so that unrung values pile up.
     - Handshakes, read latency under stalls, Doorbells
   * - ``core_reset``
     - ``rst_n`` alone in a 16-beat read, in a multi-beat CQE write,
       between two entries of a list and at four random points of traffic,
       with the drive side reset too. An APB
       write in flight when it falls, a write and a read during it
       (PSLVERR), STATUS and ID read just after it, a transfer waiting on
       every port for its first ready cycle, every drive disabled afterwards,
       and drives re-enabled and working.
     - R5, R6, Resets, S4
   * - ``apb_reset``
     - Register access rules, then ``presetn`` alone 0 to 8 ``pclk`` edges
       into a register write while commands keep flowing. The first access
       after each reset reads the target, which must hold the old value or,
       once the access phase had begun, the new one. Every register is then
       read back.
     - R7, Registers
   * - ``review``
     - Page-aligned queue bases and traffic through every drive's 8 KiB with
       the CQ read back at 0x1000. Two CQEs in one beat and two across a
       beat boundary. Two CQ writes at gaps of 0 to 11 cycles. 16-beat list
       reads back to back with ``rready`` stalls while SQEs and lists are
       written. Eight CQEs posted while 16-beat CQ reads of another drive
       run back to back, which must all complete within 2,000 cycles. A
       drive with DSTRD 9. CTRL fields changed on an enabled
       drive. Lists 0 and 1 served from a disabled drive's page. A flush
       with 16 three-page commands outstanding, held by ``rc_cpl_ready`` so
       that a CTRL write meets FLUSHING, which frees lists for another
       drive's 3-page command, and commands sent to the drive during the
       flush. The drive re-enabled from CQ entry 0 with phase 1. Two stopped
       drives holding all 32 lists while a 40-page command of a third waits
       for one, whose flush must end with its 0x0008 while a fourth drive's
       command still waits, and the whole pool held again once the stopped
       drives are flushed. Then 32
       flushes of one drive at a time while the other drives keep working,
       where a posted CQE may be consumed or cleared by the flush,
       and 300 reads at random addresses, sizes and lengths with 100 writes
       outside the CQs, while commands flow.
     - R1, R2, R3, m2, S1, S2, S3, S5, S6, Drive window, Bursts
   * - ``prp_vectors``
     - The 197 cases of ``tests/cases/prp_vectors.txt``, written by
       ``model/gen_prp_vectors.py`` from the Python model. Each is checked
       against this bench's model and then sent through the engine.
     - Agreement of the two models with the RTL

   * - ``counters``
     - 66,000 rejected commands, 70,000 unexpected CQEs and 70,000 doorbell
       errors at once, which take REJECTS, UNEXPECTED and DB_ERRORS past
       0xFFFF
     - Registers (counters stop at 0xFFFF)

R8 (clock windows) and m4 (utilization) concern the layout and are not
bench matters.

Results
-------

The table gives the results of the runs of the bench with the three bounds
on the frozen RTL of commit c4ed982, in Verilator with ``+period_ns=1`` and
the default seed unless the run names one. The simulator gives the same
results and the same figures, with the project's SRAM and clock gate models
and a timescale of 1 ns/1 ps, since both draw the same stimulus. The eleven
runs send about 102,000 commands and take 8.5 seconds in the sign-off's
bench check, of which ``counters`` takes 3.6, on a loaded machine. That check
passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``workload``
     - Pass
     - ``cycles_per_submission`` 6.83, ``cycles_per_completion`` 6.82
   * - ``prp_rate``
     - Pass
     - ``prp_entries_per_cycle`` 2.00, ``prp_lanes`` 2
   * - ``errors``
     - Pass
     - Intake case taken 2, 2, 3, 4, 4, 4 and 4 cycles apart. Lists 0, 16, 1
       and 17 around the shape faults
   * - ``wrap``
     - Pass
     -
   * - ``backpressure`` (seed 2)
     - Pass
     -
   * - ``core_reset``
     - Pass
     - Ports ready 260 cycles after ``rst_n`` rises
   * - ``apb_reset``
     - Pass
     -
   * - ``review``
     - Pass
     -
   * - ``review`` (seed 2)
     - Pass
     -
   * - ``prp_vectors``
     - Pass
     - 197 cases
   * - ``counters``
     - Pass
     -

Faults found and since fixed
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- ``prp_rate``: the PRP builder took 32 of 370 entries (27 of 354 in the
  simulator) later than ceil(n / 2) cycles after an entry of n pages,
  although no drive was reading. An entry of 2 pages was followed 2 or 3
  cycles later instead of 1, and one of 4 pages up to 7 cycles later
  instead of 2. The first case was at cycle 9683 (3 cycles after an entry
  of 4 pages), and the figure was 1.93 pages a cycle. With drives reading
  lists while they were built it fell to about 1.69. Since commit d9b8cb2
  every entry is on time with seeds 1 to 6.
- ``review`` (seed 2): in the first STATE read that showed FLUSHING low,
  the SQ tail sometimes still held its value from before the flush, while
  the SQ head, CQ head and phase were already reset. In Verilator the first
  case was drive 4 at cycle 26958, which read 0x80000600. In the simulator
  it was drive 5 at cycle 23758, which read 0x80001D00 after 0x9C1C1D02 at
  the poll before, and a read 70 cycles later showed 0x80000000. It
  happened in about one flush in twenty while other drives had traffic.
  Since commit 0cffc6f FLUSHING stays set until the tail is cleared, and
  the run passes with seeds 1 to 22. The run stays in with seed 2, where it
  showed in both simulators.
- ``errors``: a flush did not wait for a command of its drive that had
  passed its checks and waited for a free list. With all 32 lists held, a
  three-page command to drive 9 was transferred at cycle 16315 and drive 9
  was disabled at cycle 19378. A STATE read that ended at cycle 20438 gave
  0x80000000, so FLUSHING had fallen, and the command was completed with
  status 0x0008 at cycle 20460, after lists were freed. The case is now in
  ``errors``, with completions held while the list frees, and failed on the
  RTL before commit fa84021 at cycle 20558 with FLUSHING low. Since commit
  fa84021 the flush waits for every command of its drive past its checks in
  the intake, and the run passes.
- ``review``: a flush waited for ever for its drive's command that waited for
  a list held by stopped drives, found by the models. The PRP builder now
  gives up that wait when the drive is disabled. In the simulator, on a copy
  of the builder without the give-up, kept outside the repository, ``review``
  ends with
  ``BENCH FAIL drive 13 never finished its flush`` at cycle 37438 and
  ``errors`` with ``BENCH FAIL drive 9 never finished its flush`` at cycle
  34568. ``review`` gives up a list still being expanded and ``errors`` one
  whose rows are all queued, and each run fails when only its own give-up is
  taken out. Both runs pass with the give-up from commit c4ed982. The
  completion merge takes up to two completions while ``rc_cpl_ready`` is
  low, so FLUSHING can fall while the 0x0008 of a given-up command still
  waits there. ``errors`` therefore holds two other rejections ahead of it.

The ``prp_rate`` run builds its lists while drives do not fetch, because
drive reads win over the builder's writes at the PRP pairs and would slow
it below the stated rate.

Checks seen failing
-------------------

Each main check was made to fail once. A wrapper around the top, kept only
in the build folder, corrupted one port at a time on a selected event, and
the named run ended with ``BENCH FAIL`` and the message shown. The PRP
entry timing, the STATE check after a flush and the flush check of a command
held for a list failed on the design itself, as described under Results.

.. list-table::
   :header-rows: 1

   * - Fault injected
     - Run
     - Check that failed
   * - Bit 40 of ``rc_cpl_data`` flipped on one completion
     - ``workload``
     - Completion scoreboard (dword 0)
   * - A status bit flipped on an engine completion
     - ``errors``
     - Completion scoreboard (status)
   * - An NSID bit flipped in a fetched SQE
     - ``workload``
     - SQE check
   * - A bit flipped in a PRP list entry
     - ``workload``
     - PRP list check
   * - R channel held off for 3 cycles after one AR
     - ``workload``
     - Read latency
   * - DECERR answered as SLVERR
     - ``errors``
     - AXI slave (read response)
   * - Zero data replaced on error beats
     - ``errors``
     - AXI slave (error data)
   * - A write response flipped
     - ``errors``
     - AXI slave (write response)
   * - RID and RLAST corrupted
     - ``workload``
     - AXI slave (ID, last)
   * - Doorbell strobes 0xFF
     - ``workload``
     - Doorbell format
   * - A doorbell's unused lane made nonzero
     - ``workload``
     - Doorbell format (data)
   * - A tail doorbell value one too high
     - ``workload``
     - Doorbell order (tail passes the accepted commands)
   * - WVALID late on one doorbell
     - ``workload``
     - Doorbell AWVALID and WVALID rule
   * - One pass-through bit flipped
     - ``workload``
     - Pass-through
   * - ``rc_cmd_ready`` high 100 cycles after ``rst_n`` rises
     - ``core_reset``
     - Core reset guard
   * - An ID register bit flipped on reads
     - ``workload``
     - Register check
   * - A generation bit flipped in an SQE
     - ``workload``
     - SQE check (generation)
   * - A slot bit flipped in an SQE's command ID
     - ``workload``
     - Drive completion order, then the command never completes
   * - ``rc_cpl_data`` changed while stalled
     - ``backpressure``
     - Handshake hold
   * - One completion dropped
     - ``workload``
     - Scoreboard end of run (command never completed)

The three bounds were made to fail on copies of the RTL, each with one of
the mutants that survived before. The mutants are kept as sed scripts in
``tests/cases`` (``intake_free_count_bit3``, ``mem_pair_starved_by_read`` and
``prp_take_shape_inverted``), and ``make bench-bound-test`` applies each to a
copy in the build folder, runs ``errors`` in the simulator and expects the
message below. Verilator fails at the same cycles.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Check that failed
   * - Intake, bit 3 of the free ID count stuck at 0 at the step that adds
       ID 28
     - ``errors``
     - Intake rate at cycle 16635: ``drive 6: command 5 of 8 taken 7 cycles
       after the one before``, where the gaps were 2, 2, 3, 7, 4, 4 and 4
   * - Memory pair, starvation count cleared by a read
     - ``errors``
     - ARREADY at rest at cycle 9922: ``arready low with no read beat
       outstanding``. ``workload``, ``backpressure``, ``core_reset`` and both
       ``review`` runs fail the same way.
   * - PRP builder, ``!err_shape`` inverted in the list take
     - ``errors``
     - List pairs at cycle 11860: ``tag 00cf took list 1, on the same PRP
       pair as list 0 of tag 00cd before it``, with lists 0, 1, 2 and 3 in
       place of 0, 16, 1 and 17

Mutants and coverage
--------------------

The sign-off's mutant check was run with the default draw on the bench of
commits 6d1cfbb, 620623f and fa36893, the last on the RTL of commit
fa84021. Its coverage check passed on all three, on fa36893 with 99.6% of
lines and 99.1% of branches. On commit fa36893 every run also passes in the
simulator. The bench, coverage and mutant checks were run again on commit
ce2513f, which adds the list give-up to the PRP builder and its cases to
``errors`` and ``review``. All three passed there, with 1,416 of 1,422 lines
and 696 of 702 branches covered, every line and branch of the give-up among
them. The lock, design, bench, coverage and mutant checks were run once more
on the bench with the three bounds below and the same RTL, with
``--only lock,design,bench,coverage,mutants`` and ``-j 4``, and all passed.
The draw is the same 52 mutants, since only the bench changed, and the
coverage is the same.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - Commit 6d1cfbb
     - 25 caught, 1 proved equivalent
     - 18 caught, 1 proved equivalent
   * - Commit 620623f
     - 26 caught, 1 proved equivalent
     - 18 caught, 1 proved equivalent
   * - Commit fa36893
     - 26 caught, 1 proved equivalent
     - 18 caught, 1 proved equivalent
   * - Commit ce2513f
     - 26 caught, 1 proved equivalent
     - 18 caught, 1 proved equivalent
   * - With the three bounds
     - 27 caught, 1 proved equivalent
     - 20 caught, 1 proved equivalent

The separate random streams and the fixed order of the agents changed all
stimulus, and the same six mutants survive, also on commit ce2513f. The stimulus of commit 620623f
caught the mutant that moves the list take from the third
page to the first (``exp_page > 7'd2`` read as ``> 0`` in the PRP builder).
A two-page command of two entries then holds a list until its completion,
so the 32 three-page commands of ``errors`` find only 28 lists, and the run
ended when drive 7 had 18 of its 20 commands fetched.

Three survivors were faults of performance, not equivalent mutants. Each is
now caught by a bound that the interface note states and the bench checks.

- Intake, bit 3 of the free ID count stuck at 0 inside the sum. The count
  comes out 8 short when at least 8 free IDs sit below the mutated step, and
  a command is then held while the commands ahead of it in the verify queue
  take their IDs. The note now says that commands without data are taken at
  most 4 cycles apart, whichever IDs are free. The bound is exact. When no
  SQ read, CQE or flush competes, the resource stage and the verify and
  write stages each pass one command every 4 cycles, whatever its data, so
  the design keeps the bound with no margin to lose and one cycle more is a
  fault. The ``errors`` case frees IDs 0 to 7 and 31, which puts 8 free IDs
  below every step from ID 8 up, the only steps where bit 3 can be set.
- Memory pair, starvation count cleared by a read instead of by its
  absence. Besides losing the starvation rule, the mutant counts the cycles
  in which the CQ pair serves the engine with no drive read, so ``arready``
  falls with no read outstanding. The note now says that ``arready`` is high
  in every such cycle, and the bench checks it on every cycle of every run.
  A bound on the wait of a CQE write would not separate the two. The return
  buffer alone ends every unbroken run of drive reads at a pair within 20
  cycles, because an AR is taken in such a run only in its first 5 cycles
  and a burst has at most 16 beats. The mutant's worst wait is therefore
  bounded much as the design's is, and the ``review`` case (eight CQEs in
  182 cycles, and on the bench of commit 620623f 164 cycles against 269
  with the mutant) shows only a mean.
- PRP builder, ``!err_shape`` inverted in the list take. A good list is then
  taken when its first row is queued instead of after its third page, and a
  list that fails its shape check as its third page is built takes a list
  and frees it at its verdict. Neither breaks a port rule, but the extra
  take moves the next list to the other PRP pair. The note now gives the
  order in which lists are taken, from alternate pairs, and when a command
  takes one. In ``errors`` a list of each of three shapes that fail in the
  entry after the step that builds their third page sits between two good
  lists, which must take alternate pairs.

Three survivors stay, for these reasons.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - PRP builder, reset of ``pace_pending`` lost
     - The register loads the scatter transfer every cycle, and
       ``rc_sg_ready`` is low through the reset, so it is 0 before the reset
       ends.
   * - APB bridge, reset value of ``hold_count`` 2 instead of 0
     - The counter is used only in CAPTURED and ABORT. CAPTURED is entered
       from IDLE, which clears it, and ABORT loads it, so the reset value is
       never read.
   * - Doorbell unit, dirty bits of a disabled drive kept
     - The pick already skips disabled drives, and the end of the flush
       clears the bits before the drive can be enabled again.

The coverage check lists six points that no run reaches. The defaults of
the full case statements in the APB bridge and in the register block have
no input that leads to them. The DRAIN state of the APB bridge is never
seen waiting for its acknowledge, the register block never leaves SETTLE
with a request waiting, the default arm of the drive register write never
sees a word index below 4, which the named arms take, and a drive completion
in the scanner is never transferred while no flush completion is pending.
The flush that waits for a command of its drive in the intake, the seventh
point before, is now reached by the flush case of ``errors``.

Gate-level runs
---------------

The sign-off's gate-level check runs every run on the synthesized and on the
final netlist, from three random starts and from all ones. Its first run on
the bench of commit fa36893 took netlists made before commit fa84021. All
runs but ``errors`` passed on both from every start, among them ``review``
with its flush rounds and ``core_reset`` with the guard that starts at the
third edge. ``errors`` failed on both at cycle 20558 with FLUSHING low,
which is the cycle at which it fails on the RTL before commit fa84021, so
the stimulus of the RTL and of the netlists is the same.

A second run of the check alone, on the same bench and on netlists rebuilt
with the change of commit fa84021, passes all 22 items. Every run passes on
the synthesized and on the final netlist from the three random starts and
from all ones, ``errors`` among them.

The whole sign-off of run ``final2``, on the frozen RTL of commit c4ed982 and
the bench of commit ce2513f, passed the gate-level check with all 22 items,
and its bench, coverage and mutant checks with the figures above. The whole
sign-off of run ``release``, on the same RTL and the bench with the three
bounds (commit b1efc83), passed the gate-level check with all 22 items, and
its bench, coverage and mutant checks with 27 of 30 and 20 of 20 mutants
caught.

ECO 1
-----

Release 1.1 is release 1.0 with ECO 1. In release 1.0 a command that had
passed its checks and waited for SQ space or a command ID went on waiting
after its drive was disabled, and the flush waited for it. A RAID core over
its limit of 31 commands a drive could therefore stop the engine while a
drive was stopped. With ECO 1 the command gives up its wait at the disable and gets
0x0008 (FLEXEN-NIE interface, Enabling and disabling a drive). The bench
change is ``eco/eco1_bench.patch``. ``make eco1-src`` applies it and the RTL
change to a copy of ``rtl/`` and ``tb/`` in ``build/flexen_nie_eco1/src``,
which the ECO's sign-off configuration reads, so ``rtl/`` and ``tb/`` stay
as released. The eleven runs of release 1.0 print the same lines with the
patched bench, in the simulator on the release 1.0 RTL.

New runs
^^^^^^^^

The RAID core agent keeps to 31 commands a drive everywhere else. These runs
raise its limit for drive 1 to 32 or 33 on purpose and restore it after the
disable.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``room_flush``
     - Drive 1 stops with 31 commands without data fetched and no CQE posted.
       A 32nd command, of three pages, waits for SQ space, and a three-page
       command of drive 2 waits behind it. ENABLE of drive 1 is then cleared.
   * - ``cid_flush``
     - Drive 1 stops with 31 commands and posts one CQE that reports the SQ
       head past all 31, which frees one command ID. Two more commands then
       hold all 32 IDs with two SQ entries used, and a 33rd three-page command
       waits for an ID alone, with drive 2's command behind it. ENABLE is then
       cleared.
   * - ``room_edge``
     - 17 rounds. Drive 1's 32nd command, without data, waits for SQ space.
       Drive 1's last CQE, which reports every entry fetched, is held in the
       scanner behind six CQEs of drive 0, whose completions wait behind two
       rejections held at ``rc_cpl``. ``rc_cpl_ready`` rises 16 to 32 cycles
       after the ``pclk`` edge at which the CTRL write that disables drive 1
       starts, one offset a round, so that the room comes free before, in and
       after the cycle of the disable.
   * - ``cid_edge``
     - 13 rounds, at offsets 0 to 12. An unexpected CQE first moves drive 1's
       SQ head on by one without freeing an ID, and a 32nd command takes the
       last ID and the last SQ entry. The 33rd waits for an ID and for space.
       The held CQE frees an ID but reports the same head, so the SQ stays
       full.
   * - ``give_up``
     - The four runs above in turn, with a core reset between them. This is
       the run in the ECO's sign-off list, which takes at most twelve runs.

The runs check the following at the ports:

- Every completion on ``rc_cpl`` goes through the scoreboard. The waiting
  command must get an engine completion with 0x0008, the drive's other
  commands 0x0008 in slot order, and the command of drive 2 its drive's
  completion with the posted status and dword 0.
- The 0x0008 of a command that gave up must come ahead of every completion
  of the flush.
- FLUSHING must read 0 within 200 STATE polls of the disable, about 14,000
  cycles, and STATE must then read 0x80000000. Otherwise the run ends with
  ``BENCH FAIL drive 1 never finished its flush``.
- Before the disable, drive 2's command must not have been fetched, and STATE
  must show the SQ tail and head that make the command wait.
- The SQ slot at the tail is read before the disable and again once the
  drive is enabled after its flush, and must not have changed. No tail
  doorbell of drive 1 may be seen from the start of the wait.
- The generation in the SQE of the drive's next command must equal the
  number of SQEs written for the drive, so that the command that gave up
  took no command ID.
- In ``room_flush`` and ``cid_flush`` drive 2's list must be on the other PRP
  pair from the last list taken before the waiting command (list 16 after
  list 0). A list taken by the waiting command would put it on the same pair.
- In ``room_edge`` a command that finds room before its second ENABLE check
  is written and then completed by the flush. Either outcome passes, but a
  written command must hold its own SQE in the slot, with the next
  generation and at most one tail doorbell. The run prints the offsets of
  each outcome and fails unless both occur.

Results
^^^^^^^

``make eco1-bench-test`` (``tests/eco1.mk``) runs the patched bench in the
simulator on the release 1.0 RTL and on the RTL with ECO 1. A run that fails
on release 1.0 must end with the message in the table, and every run must
pass with ECO 1. In Verilator, ``give_up`` passes with ECO 1 in the
sign-off's bench check below, with the same offsets in ``room_edge``. The
release 1.0 RTL was not run in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0 RTL
     - ECO 1 RTL
   * - ``room_flush``
     - ``BENCH FAIL drive 1 never finished its flush`` at cycle 19318
     - Pass in 5,835 cycles
   * - ``cid_flush``
     - The same at cycle 19418
     - Pass in 5,935 cycles
   * - ``room_edge``
     - Pass. Written at offsets 16 to 19, given up from 20 to 32
     - Pass, with the same offsets, in 24,095 cycles
   * - ``cid_edge``
     - The same failure at cycle 17888, in the first round
     - Pass in 20,815 cycles
   * - ``give_up``
     - The same failure at cycle 19318, in its ``room_flush`` part
     - Pass in 56,635 cycles

``room_edge`` passes on release 1.0, so it does not tell the two designs
apart. The CQE that frees the room was committed before the disable, and the
scanner goes on consuming such CQEs while the flush waits for the intake. So
in release 1.0 the room always comes, the command goes on to the verify
stage, and its second ENABLE check rejects it with 0x0008 and no SQE. The run
shows what happens at the edge in both designs. ``cid_edge`` does tell them
apart, because there the SQ stays full.

The offsets were placed with a copy of the bench that also prints events inside
the intake and the scanner, kept outside the repository. On both RTLs and
with seeds 1 to 5 it showed:

- In ``room_edge`` the SQ head of drive 1 changes 9 cycles before ENABLE
  falls at offset 16, in the same cycle at offset 25 and 7 cycles after it at
  offset 32. The command is written where the room comes 6 or more cycles
  before the disable (offsets 16 to 19). At offset 25 release 1.0 rejects it
  at the verify stage 6 cycles after the disable, and ECO 1 5 cycles after.
- In ``cid_edge`` the command ID comes free 6 cycles before ENABLE falls at
  offset 0, in the same cycle at offset 6 and 6 cycles after at offset 12,
  while the SQ head stays where it was. ECO 1 rejects the command 5 cycles
  after the disable at every offset, and release 1.0 never does.

Checks seen failing
^^^^^^^^^^^^^^^^^^^

Each new check was made to fail on a copy of the ECO 1 RTL with one fault,
kept outside the repository, in the simulator. The flush check fails on the
release 1.0 RTL itself, as above.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
     - Check that failed
   * - PRP builder takes a list for a command of a disabled drive (the
       disable dropped from both list takes)
     - ``room_flush``, ``cid_flush``
     - ``tag 0022 took list 0, on the same PRP pair as list 0 of tag 0001,
       so the given-up command took a list``
   * - Intake without its second ENABLE check
     - ``cid_edge``, ``room_edge``
     - ``drive 1: tag 0029 took a command ID, although it could go on only
       after the disable``, and in ``room_edge`` ``the offsets did not reach
       both sides of the disable``
   * - Intake writes the SQE rows of every command past its checks
     - All four
     - ``drive 1: SQ slot 31 was written, although tag 0021 took no command
       ID``
   * - Intake posts the tail of a command it rejects at verify, and the
       doorbell unit rings disabled drives
     - All four
     - ``drive 1: 1 tail doorbells after tag 0021 began to wait``
   * - Flush does not wait for the intake
     - ``room_flush``, ``cid_flush``
     - ``drive 1: tag 0021 gave up its wait, but a completion of the flush
       came ahead of it``
   * - Room check lets the SQ hold 32 entries
     - ``room_flush``, ``room_edge``
     - ``tag 0022 of drive 2 went ahead of a command waiting in the intake``
       and the STATE check before the disable

The fault in the second ENABLE check passes ``room_flush`` and ``cid_flush``,
because their three-page command is also rejected by the PRP builder's
give-up. Only the runs whose command has no data show it.

Sign-off
^^^^^^^^

The ECO configuration's bench check and its mutant run were run on the bench
with ``give_up`` and the RTL with ECO 1, with ``-j 4``. The bench check
(``--only lock,design,bench``, out folder ``build/signoff/eco1_bench_B``) took
177 s of wall time, most of it the Verilator build, and ``give_up`` took
0.7 s of it. The mutant run (``--only lock,design,bench,coverage,mutants``,
out folder ``build/signoff/eco1_mutants_B``) took 662 s. Both passed, with
the figures of release 1.0.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0, run ``release``
     - ECO configuration's mutant run
   * - Bench
     - 11 runs pass
     - 12 runs pass, the most the sign-off takes
   * - Lines covered
     - 1,416 of 1,422
     - 1,416 of 1,422
   * - Branches covered
     - 696 of 702
     - 696 of 702
   * - Mutants, all modules (bar 26 of 30)
     - 27 caught, 1 proved equivalent
     - 27 caught, 1 proved equivalent
   * - Mutants, control logic (bar 14 of 20)
     - 20 caught, 1 proved equivalent
     - 20 caught, 1 proved equivalent

The three survivors are the ones listed under Mutants and coverage (the reset
of ``pace_pending``, the reset value of ``hold_count`` and the dirty bits of a
disabled drive), and the six points that no run reaches are the same six.

Open points
^^^^^^^^^^^

- The edge offsets come from the RTL's latencies, found with the probe. The
  bench sees only whether the command was written, not the cycle in which
  room or an ID came free. A change of latency in the scanner, the completion
  merge or the APB bridge could move the cycle of the disable out of a sweep
  with no failure in ``cid_edge``, and in ``room_edge`` only once one outcome
  disappears.
- Both edge runs hold ``rc_cpl`` to place the event. A disable with
  ``rc_cpl`` free is covered only by ``room_flush`` and ``cid_flush``.
- The wait for an ID alone is reached only with the RAID core two commands
  over its limit.

ECO 2
-----

Release 1.3 is release 1.2 with ECO 2. A write to a register without a
writable bit (ID, STATUS, UNEXPECTED, DB_ERRORS, REJECTS and every drive's
STATE) ends with PSLVERR and changes nothing, and ID reads 0x4E490002
(FLEXEN-NIE interface, Registers). The bench change is
``eco/eco2_bench.patch``, applied after ECO 1's patches by ``make eco2-src``
to a copy of ``rtl/`` and ``tb/`` in ``build/flexen_nie_eco2/src``, which
the ECO's sign-off configuration reads.

New cases
^^^^^^^^^

The sign-off takes at most twelve runs, and release 1.2 has twelve, so the
new cases run inside ``apb_reset``, the run that already checks the register
rules. Each can also be started alone by its name, which is how
``make eco2-bench-test`` runs them.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Release 1.2
     - ECO 2
   * - ``refused_writes``
     - writes the complement of each of the 21 registers without a writable
       bit and expects PSLVERR, then reads all 135 registers as before
     - fails, 21 writes without PSLVERR
     - passes
   * - ``ignored_writes``
     - the same writes without judging the answer, then the same reads
     - passes
     - passes
   * - ``accepted_writes``
     - writes back the value of each of the 114 writable registers and
       expects OKAY
     - passes
     - passes
   * - ``block_id``
     - reads ID and expects 0x4E490002
     - fails, reads 0x4E490001
     - passes

The three write cases skip the ID check at the start of a run, so that they
can run on release 1.2's RTL; ``block_id`` and every listed run still check
the ID.

Changed expectations
^^^^^^^^^^^^^^^^^^^^

- ``tb/nie_tb_pkg.sv`` line 30: ``ID_VALUE`` is 0x4E490002. Every listed run
  checks it at its start (``flexen_nie_tb.sv`` line 1625 of the release bench,
  1631 after ECO 1's patch), ``apb_reset`` in its full register checks (line
  1724) and in ``check_register_rules`` (lines 2701 and 2702), and
  ``core_reset`` after a core reset (line 2526).
- ``flexen_nie_tb.sv`` lines 2695 to 2700 (2701 to 2706 after ECO 1's patch):
  the writes of ``check_register_rules`` to ID, STATUS, UNEXPECTED,
  DB_ERRORS, REJECTS and drive 3's STATE expect PSLVERR. Only ``apb_reset``
  calls it, and no other write of the bench goes to a register without a
  writable bit.

With release 1.3's bench, release 1.2's RTL fails ``apb_reset`` with 39
errors (27 PSLVERR, 12 ID) and every other run on its ID check. The
reference model (``model/nie_model.py``) models neither APB responses nor the
ID, so it is the same for every release.

Results
^^^^^^^

``make eco2-bench-test`` passes in the simulator: ``refused_writes`` and
``block_id`` fail on release 1.2's RTL with the messages above, and all four
cases pass with ECO 2. ``make eco2-gate-cases-test`` does the same on the
synthesized netlists with the kit's cell models, from X and without
timing, and ``make eco2-gate-cases`` runs the four cases on release 1.3's
final netlist in its sign-off. The ECO configuration's mutant run
(``make eco2-mutants``, ``-j 4``) passed: all twelve runs in 11.6 s of
simulation, lines 99.58% and branches 99.15%, 27 of 30 mutants caught and
20 of 20 in control. Its three survivors are ECO 1's (``nie_prp_builder.sv``
line 186, ``nie_apb_bridge.sv`` line 74, ``nie_doorbell.sv`` line 88). The
default draw put no mutant into the changed lines of ``nie_regs.sv``, so 13
mutants of them were made by hand on a scratch copy (the refusal stuck at 0
and at 1, each register-number compare, one bit of each constant, the
refusal left out of the error, and two wrong ID values), and ``apb_reset``
failed on all 13. These were not kept. ``make eco2-mutant-cases`` now
holds 14 such mutants of the changed lines as cases
(``tests/cases/eco2_mutant_*.sed``: the refusal stuck at 0 and at 1 and
taken on reads, each of its three compares inverted and its three register
numbers off by one bit, the global decode in the drive term's place, the
OR of the two terms made an AND, the refusal left out of the error, and
the ID at 0x4E490001 and 0x4E490003). With the target and cases as
committed in 4c2cd1f, run in the working build before that commit,
``apb_reset`` failed on all 14, each with a PSLVERR or ID error, and
``make eco2-mutant-cases-test`` showed the check failing on a change to a
comment, which no run can catch. Other seeds of the sign-off's draw were
started and stopped before their mutants ran, so no other draw was read.

Unit benches
^^^^^^^^^^^^

The register block's unit bench (``tests/unit/nie_regs_tb.sv``) and the
smoke bench (``tests/unit/flexen_nie_smoke_tb.sv``) take ``+eco2`` to expect
release 1.3's rules; without it they expect those of releases 1.0 to 1.2,
and ``make unit`` runs them so on ``rtl/``. With ``+eco2`` the register
bench expects ID 0x4E490002 and an error on every write to ID, STATUS,
UNEXPECTED, DB_ERRORS, REJECTS and a drive's STATE (the random drive writes
included), and it writes STATUS and the three counters and reads them back
unchanged. The smoke bench checks only the ID, as it writes no register
without a writable bit. ``make eco2-unit-test`` (in CI) runs both with
``+eco2`` on ECO 2's copy, where they pass, and the register bench on
release 1.2's RTL, where it fails with
``read 000: 4e490001 err 0, expected 4e490002 err 0`` and
``write 004: err 0, expected 1``.

Open points
^^^^^^^^^^^

- The gate-level cases start from X and have no delays.
- The unit benches other than the register block's and the smoke bench run
  on ``rtl/`` alone; ECO 2 changes no other unit.

ECO 3
-----

Release 1.4 is release 1.3's function with ECO 3 (runs/r14.rst): a flush
that no command of another drive holds up, the ten handshake outputs closed
from the first edge of a core reset, and the core reset state as a handshake
with the APB bridge. The bench change is ``eco/eco3_bench.patch``, applied
after ECO 2's patches by ``make eco3-src`` in ``build/flexen_nie_eco3/src``,
which release 1.4's sign-off configuration reads.

New runs
^^^^^^^^

The sign-off takes at most twelve runs, so the new runs also run inside
``core_reset``, ``apb_reset`` and ``give_up``, each after a new reset and
after those runs' own cases. ``make eco3-bench-test`` starts each alone by
its name, on release 1.3's RTL, where it must fail with the message below,
and on ECO 3's, where it must pass.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Release 1.3
   * - ``flush_two_drives``
     - drives 2 and 7 hold all 32 lists, a 3-page read to drive 11 waits for
       a list and a command without data to drive 2 waits behind it. Both
       drives are disabled. FLUSHING must fall within 5,000 cycles, the read
       completes normally, the command behind it gets 0x0008 with no SQE,
       tail doorbell or command ID, the 32 flushed commands get 0x0008 in
       slot order, and 60 commands of traffic follow
     - ``FLUSHING of drive 2 still set 5040 cycles after its disable``
   * - ``flush_one_drive``
     - the same with drive 2 alone disabled. Drive 7 keeps its 16 commands
       outstanding and is then served
     - the same message
   * - ``flush_held_drive``
     - three commands of drive 0 with a list that fails its shape check wait
       at a stalled ``rc_cpl``, the third in the intake, where it holds drive
       0's flush. Drives 15 down to 1 are then disabled one at a time with
       nothing outstanding, each after the last one's flush has ended, so
       each is taken after drive 0. Each FLUSHING must fall within 3,000
       cycles while ``rc_cpl`` is still stalled, and drive 0's still reads 1
       after the last. The three then get 0x4013 and drive 0's flush ends
     - ``FLUSHING of drive 15 still set 3010 cycles after its disable``
   * - ``lone_give_up``
     - a two-page write to drive 1 is alone in the intake while the bench
       holds back its scatter entry. Drive 1 is disabled, its FLUSHING must
       fall within 5,000 cycles, and the drive is enabled again before the
       entry is offered. The command must still get 0x0008 with no SQE, tail
       doorbell or command ID
     - ``FLUSHING of drive 1 still set 5040 cycles after its disable``
   * - ``reset_edge``
     - three core resets, ``rst_n`` falling 100 ps after an edge, with
       transfers offered on the ten ports and held across the next edge. All
       ten must be low at that first edge and at every edge while ``rst_n``
       is low, and each must have been high just before one of the resets
     - ``rc_cmd_ready high at edge 1 of the core reset``
   * - ``apb_reset_short``
     - a write to WINDOW_HI meets a core reset of 2 to 20 cycles that falls
       2 to 30 cycles after its PSEL (551 cases), with probe writes at each
       ``pclk`` edge after the reset up to one past the window
     - a write ends with PSLVERR and WINDOW_HI reads it after the reset
   * - ``apb_reset_long``
     - writes start at each ``pclk`` edge from 20 before the end of a
       200-cycle reset to one past the window
     - a write starting in the reset ends OKAY
   * - ``apb_reset_twice``
     - two core resets of 2 to 5 cycles, 1 to 80 cycles apart, with a write
       placed before, in and between them (3,378 cases), and probes after
       the second up to one past its window
     - a write ends with PSLVERR and WINDOW_HI reads it after the second
       reset

The APB runs check that no write ends with PSLVERR while its value shows in
WINDOW_HI afterwards, that WINDOW_HI reads its reset value after the reset
unless a later write was served, that every access starting while ``rst_n``
is low ends with PSLVERR, that a write not yet served when the reset falls
(within 14 cycles of its PSEL in this bench's clock phases) ends with
PSLVERR, and that an access is refused after a reset only within the window
and served with its write taking effect after it. The window is a constant
of the bench: 4 ``pclk`` edges after ``rst_n`` rises (``RESET_REFUSAL_PCLK``)
and 7 after the second of two close resets (``TWICE_REFUSAL_PCLK``).
Measured on ECO 3, the latest refused start was edge 4 for resets of 2 to 10
cycles, 3 for 11 to 20 and 1 for 200, and edge 7 after two resets 19 cycles
apart. In a scratch copy that counted the register block's state, 1,359 of
the 3,378 double-reset cases reached the state for a reset that meets an
old acknowledge (RESYNC). The bench cannot see that state, so a change of
timing could move the sweep off it without a failure.

No committed run holds ``presetn`` low across the end of a core reset, or
times how late a write served before ``rst_n`` falls can end OKAY. The
interface note's rules for both follow from the handshake between the bridge
and the register block. A scratch copy of the bench, not committed, swept
both on ECO 3: refused starts came up to the fourth ``pclk`` edge after
``presetn`` rose (the fifth after two resets less than seven ``pclk`` cycles
apart), and OKAY ends up to the fourth ``pclk`` edge after ``rst_n`` fell.

``apb_reset_response`` expects PSLVERR for every write still waiting when
``rst_n`` falls. It fails on ECO 3 as on release 1.3: a write that the
register block served just before the reset ends OKAY when its acknowledge
reaches ``pclk`` first (209 of the 551 cases), and its value is then
cleared by the reset. It stays in ``make eco3-bench-test`` as a listed miss,
which must fail with that message, and the interface note states the case.

Changed expectations
^^^^^^^^^^^^^^^^^^^^

- ``wait_ready`` (every run, through ``start_run``) takes PSLVERR on a
  STATUS read as not ready when the read starts within the window after the
  release, and fails on it later.
- ``errors``, drive 9's command held for a list: the command becomes a
  rejection at the disable and no longer holds the flush, so STATE must read
  0x80000000 1,000 cycles after the disable, before its 0x0008 is taken.
  The run then waits for that completion.
- ``core_reset_release`` records the release time, which the window checks
  count from.

Results
^^^^^^^

``make eco3-bench-test`` passes: every new run fails on release 1.3's RTL
with its message and passes on ECO 3's, the listed miss fails as listed,
and the twelve listed runs and the four register cases pass on ECO 3's RTL.
It fails when a case passes on release 1.3 (seen with ``ECO3_R13_RTL`` set
to ECO 3's RTL). On scratch copies, ``apb_reset_twice`` failed on an RTL
whose reset in REOPEN goes straight to SETTLE (23 errors), where
``apb_reset_short``, ``apb_reset_long``, ``apb_reset`` and ``core_reset``
still passed, and its window checks failed with ``TWICE_REFUSAL_PCLK`` at 6.
These were not kept. In run ``release14`` the sign-off's checks on the
patched copy passed: coverage 99.5% of lines and 99.3% of branches, mutants
90% and 95% in control. Two of the four survivors were in ECO 3's new logic,
and ``flush_held_drive`` and ``lone_give_up`` now catch them:

- Scanner, the turn's compare for drive 15 inverted in the flush pick
  (``nie_cpl_scanner.sv`` line 470, one of the sixteen compares of the
  loop). Drive 15 is then never taken after a lower drive, so a lower drive
  whose intake still holds a command keeps drive 15's flush waiting.
  ``flush_held_drive`` fails with ``FLUSHING of drive 15 still set 3010
  cycles after its disable``.
- Intake, ``vq_count == 2'd1`` inverted in the live mark of the verdict
  queue (``nie_intake.sv`` line 378). A command alone in the queue is then
  not live, so it neither gives up at the disable nor holds the flush, and
  it is written when its drive is enabled again before it leaves.
  ``lone_give_up`` fails with ``drive 1: tail 1 rings 1 entries, only 0
  commands accepted``.

The other two cannot change an output, and no test was written for them.

- PRP builder, reset of ``pace_pending`` lost (line 186). In the reset the
  register loads the scatter transfer, whose ``in_ready`` term is cleared at
  the first edge, so it is 0 from the second edge on. The synchronizer holds
  the core reset for two edges after ``rst_n`` rises, so every reset covers
  at least two edges. In test mode a reset can cover one edge, but no entry
  is taken before the memory clear ends, and by then ``pace_wait`` has run
  down and the first entry of a list reloads ``pace_total``.
- APB bridge, bit 1 of the hold count's next value inverted while
  ``presetn`` is high (``nie_apb_bridge.sv`` line 88). The count is read
  only in ABORT, which is entered from WAIT_ACK with the count loaded. The
  mutant loads 3 in place of 1 and then steps to 0, so ABORT still lasts
  two cycles.

A scratch copy that inverted the bit in the ABORT arm alone ends an aborted
access two ``pclk`` cycles late. The interface note bounds no access from
above, so no check was kept for it.

In run ``mut_check`` (``--only design,bench,coverage,mutants``, ``-j 4``) on
the bench with the two cases, the same draw gave 28 of 30 caught and 20 of
20 in control. ``give_up`` caught the two mutants of ECO 3's logic, and the
two above survived. The twelve runs took 16.1 s of simulation, and coverage
was 99.5% of lines and 99.3% of branches. Runs ``release14c`` and ``release14d``, the
latter with ``flush_held_drive`` as it stands, gave the same figures in
their sign-off of release 1.4. Both cases also failed with their
messages on scratch copies with the two mutants applied by hand. The checks that each case
reached its held state were seen to fail on scratch copies of ECO 3's bench
that let the held state go 300 cycles before the disable: with ``rc_cpl`` no
longer stalled, ``flush_held_drive`` failed with ``drive 0: FLUSHING fell
with its list rejection still held at rc_cpl`` and ``tag 0001 completed
with rc_cpl stalled`` (and tags 0002 and 0003), and with the scatter entry
offered, ``lone_give_up`` failed with ``tag 0001 completed before its
scatter entry was offered``. ``flush_held_drive`` takes each drive in turn
behind the held one, so that it catches the turn compare inverted for any
drive, not only the drawn one. On sixteen scratch copies of ECO 3's RTL,
each with the compare of one drive inverted in the flush pick, it failed
on every one: with drive 0's compare inverted, drive 0 is always taken and
drive 15's flush never starts (``FLUSHING of drive 15 still set 3010 cycles
after its disable``), and with drive k's inverted, for k from 1 to 15,
``FLUSHING of drive k still set 3010 cycles after its disable``. These
copies were not kept.

Unit benches
^^^^^^^^^^^^

``make eco3-unit-test`` (in CI) runs the unit benches of the units that ECO 3
changes on ECO 3's copy, with ``+eco3`` and the seeds of ``make unit``: the
register block, bridge, intake, scanner, reset synchronizer and smoke
benches. The bridge bench also holds the register block and the reset
synchronizer. ``+eco3`` implies ``+eco2``. The register and bridge benches
reach ``reset_ack`` by implicit connections, so they also elaborate on
release 1.3's RTL. Under ``+eco3`` the benches check the following.

- The register bench drives ``reset_ack`` by hand. ``core_in_reset`` must
  hold until the acknowledge is seen with no request, no request may be
  served before the acknowledge has fallen, and a reset that meets an old
  acknowledge must wait for it to fall and then show the reset state again.
- The bridge bench checks that ``reset_ack`` follows the reset state within
  four ``pclk`` edges either way and is never high with a request. It then
  sweeps a core reset of 2 to 20 cycles across a write (534 cases). A write
  that ends with PSLVERR must leave no value, and one that ends OKAY must
  have taken effect. One still waiting and not yet served when ``rst_n``
  falls must end with PSLVERR. Writes also start at each of the first six
  ``pclk`` edges after resets of 2 to 200 cycles (810 cases), and from the
  fifth edge on they must be served. An access that reaches the core must
  take at least six ``pclk`` cycles, and one refused in the reset state
  (no ``reg_req`` during it) at least three.
- The intake bench disables a drive while its command waits in the check
  stage, the resource stage, alone in the verdict queue, or behind drive 5's
  command there. The flush must go on at once, and the command must still
  get 0x0008 and no SQE when the drive is enabled again before it leaves.
- The scanner bench starts flushes of drives 3 and 12 during drive 9's, which
  must take 12 first. After drive 9 flushes alone and the queue goes idle,
  3 and 12 started together must end 3 first, and 0 and 5 must end 5 first.
  For each of the 240 ordered pairs of drives, one drive's flush must then
  end while the other's intake is held busy.
- The smoke bench brings each of the ten handshake outputs high before one of
  seven core resets. All ten must be low at every ``clk`` edge while
  ``rst_n`` is low, the first included.

Every bench passes on ECO 3's copy. The bridge bench first held every access
to the interface note's six ``pclk`` cycles and failed on ECO 3 with 405,
407 and 473 accesses in its three seeds, each refused in the reset state
after three to five cycles. ECO 3 refuses such an access without a request
to the core, so the note now gives three cycles for it and six for every
access that reaches the core. The scanner bench's idle check likewise
follows the note's sentence on the turn after an idle queue, which a probe
found missing. With ``+eco3`` on release 1.3's RTL the register, bridge,
intake, scanner and smoke benches fail, and the target greps these
messages:

- ``core_in_reset fell at cycle 3 after the core reset with reset_ack low``
- ``write ended with PSLVERR and took effect across a core reset of 2.0 ns at 15.3 ns``
- ``write not served before a core reset of 2.0 ns at 0.0 ns ended OKAY``
- ``flush of drive 4 held 200 cycles by tag 060f waiting behind tag 060e``
- ``flush of drive 4 held 200 cycles by tag 0612 alone in the verdict queue``
- ``flushes ended in the order 9, 3, 12, expected 9, 12, 3``
- ``flush of drive 1 waited 2000 cycles behind drive 0, whose intake is busy``
- ``high at edge 1 of the core reset with the ports idle: rc_cmd_ready s_axi_awready s_axi_arready``

Release 1.3 has no ``reset_ack``, so the checks of the acknowledge itself,
the cycle minimum and the idle turn were seen failing on scratch copies of
ECO 3's RTL instead. These copies were not kept.

- Register block, REOPEN left without waiting for the acknowledge to fall:
  ``request served at cycle 5 after the reset state fell, with reset_ack still high``.
- Register block, a reset in REOPEN sent to SETTLE, or RESYNC left at once:
  ``core_in_reset still 0 5 cycles after the old reset_ack fell``.
- Register block, SETTLE left with a request raised:
  ``core_in_reset fell at cycle 3 of a request with reset_ack high``.
- Register block, a request served in SETTLE:
  ``request served in the reset state at cycle 5 of a request with reset_ack low``.
- Bridge, ``reset_ack`` taken from the first synchronizer flop:
  ``reset_ack rose without the reset state three pclk edges before``.
- Bridge, ``reset_ack`` one register late:
  ``reset_ack low 4 pclk edges into the reset state`` and
  ``write at pclk edge 5 after a core reset of 2.0 ns ended with PSLVERR``.
- Bridge, ``reset_ack`` held once raised:
  ``reset_ack high 4 pclk edges after the reset state was withdrawn``.
- Bridge, an aborted access answered OKAY:
  ``write ended OKAY without effect across a core reset of 2.0 ns at 10.2 ns``.
- Bridge, an access refused from IDLE while the reset state shows:
  ``access to 134 took 2 pclk cycles`` (405 times in seed 1).
- Intake, the live mark of the verdict queue (``vq_count == 2'd1``)
  inverted: ``tag 0612 held at a disable: posted status 0000, expected a
  reject with 0008``.
- Scanner, the turn's compare inverted for one drive, once for each of the
  16 drives: ``flush of drive N waited 2000 cycles behind drive 0, whose
  intake is busy``, and the order message for drives 3 and 12.
- Scanner, the last pick kept while no flush waits: ``after drive 9's flush
  and an idle queue, drives 3 and 12 ended with 12 first, expected 3`` and
  the same for drives 0 and 5.
- Top level, the gate of one handshake output removed, once for each of the
  ten: ``high at edge 1 of the core reset with ...`` and the output's name.

One scratch mutant was not caught. It removes ``!reg_req`` from the bridge's
``reset_ack``. We read it as equivalent, not proved: the bridge raises a
request only while it sees no reset state, and it drops the request at the
same edge at which the acknowledge can rise.

With the unit bench's clocks (``pclk`` of 10.274 ns at a random phase), the
latest refused start was edge 4 for resets of 2 to 10 cycles, edge 3 for 12
to 20 cycles and edge 2 for 200 cycles. The window is not checked at a
``clk`` of 8 ns (seed 3), where edge 5 was refused after a reset of 2 cycles.

Open points
^^^^^^^^^^^

- The general reset guard of the bench still starts at the second edge of a
  reset. Only ``reset_edge`` checks the first.
- ``APB_WRITE_SERVED_CLK`` (14 cycles from PSEL to the write being served)
  depends on this bench's clock phases.
- A write that the register block served before a reset and that ends with
  PSLVERR held its value for a few cycles before the reset cleared it. The
  runs judge only what WINDOW_HI reads after the reset.
- ``flush_held_drive`` relies on the intake holding a flush for a list
  rejection that waits at ``rc_cpl``, which the interface note does not
  require.
- The unit benches run no pair of close resets. That case rests on
  ``apb_reset_twice`` at the top level.
- In 18 and 19 of the bridge bench's 534 cases, a write ended with PSLVERR
  after its value had shown at the register block's outputs before the
  reset cleared it. The checks judge only the value left after the reset.
- The unit checks of an unknown PSLVERR were not seen failing.

Limits
------

- A drive cannot have 32 busy command IDs while the RAID core keeps to 31
  outstanding commands, because an ID is freed before its completion is
  transferred. The ``errors`` run reaches 31 busy IDs with an empty SQ.
  The wait for a free ID is reached only in the ECO's ``cid_flush`` and
  ``cid_edge``, whose RAID core goes over its limit on purpose.
- The scanner's read and a CQ write to the same entry are made to meet by
  sweeping the gap between two writes. The bench cannot see whether a given
  write fell inside the window, so this case rests on the sweep.
- The slot check is partial. A slot must be free and every lower slot must
  have been used before, but a lower slot freed just before the allocation
  is not caught, because the bench cannot see the moment of the free.
- The generation rule is read in the first SQEs of a run as the count of
  accepted or of transferred commands, from 0 or from 1, and then held.
  The design counts accepted commands from 0. A command flushed before its
  SQE was fetched may or may not have had its SQE written, and only a
  written one steps the generation, so the first SQE of the drive after
  such a flush settles how many of them did.
- The bench cannot tell whether a posted CQE was consumed before a flush,
  so for such a command either completion passes. ``review`` does not count
  how often each one comes.
- Round-robin order of the doorbell unit and the scanner is not checked.
- The intake rate and the list pairs are checked only in their cases in
  ``errors``, where the bench holds the conditions that the note gives.
  Elsewhere the bench does not know the drive reads, CQEs and free lists
  closely enough to the cycle.
- The wait of a CQE write behind drive reads has no bound in the note and
  none in the bench.
- A register write that meets a command's check is not tested, since the
  note leaves the order free.
- The six-cycle minimum of an APB access is not checked.
- The bench sends no drive access to a drive while the APB write that
  enables or disables it is in flight, since the response then depends on
  which side of the write the access falls.
- In ``apb_reset`` the registers written are the inactive NSID3 entries,
  so that a write that lands late cannot disturb traffic.
