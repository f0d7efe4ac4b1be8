.. ============================================================================
.. design_review.rst : findings of the plan reviews and their fixes
.. ============================================================================

=============================
Pontedera-MCS design review
=============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it
step by step, first for ordinary operation (O), limits and mode changes (L)
and budgets (B), and then in a second pass (R). Later findings join the same
table. Those of the protocol models are marked M, those found by
measurement on the RTL are marked A, and those of the review of the
architecture changes made after the first synthesis are marked C. Each finding's fix is part of the
specification, and table 1 gives the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - O1
     - serious
     - A write beat and a granted write's read at G+1 meet on the single port
       of the 64x256. With alternating grants to one pair this happens on
       every other write, and the beat is lost or stale data reaches the port.
     - The read always has the port. The beat waits one edge in a holding
       register, and data-ready is set only once the beat is in the array.
     - writes, with an assertion that no beat is dropped
   * - O2
     - serious
     - With bank timers alone, a write row hit issued two cycles after a read
       in another bank breaks read-to-write turnaround, and two ACT two
       cycles apart break the activate spacing and the four-activate window.
     - Sub-channel timers join eligibility, and the nominee's effect on them
       is forwarded into the pick.
     - DFI protocol checker in all runs, mixed
   * - O3
     - serious
     - Write W1 in entry 5 issues as read R2 to the same sector enqueues
       with pointer 5, and write W3 then reuses entry 5 behind R2. R2 and W3
       wait for each other forever.
     - A predecessor counts as issued once its entry is empty or younger than
       the waiting entry.
     - mixed, and the pair-loop model of ``make model``
   * - O4
     - minor
     - A flagged read loses its slot between the metadata read and the data
       read, or an older entry precharges the bank while a flagged write
       waits, and the data misses the row-open window.
     - The entry stays nominated with its flag cleared, and its bank takes no
       precharge until the data command.
     - misses, with an assertion that no PRE reaches the bank in between
   * - O5
     - minor
     - A fill finds no free cycle on the single-port metadata macros under
       one lookup a cycle.
     - Each fill takes one lookup slot, with ``fab_req_ready`` low for one
       cycle, and lookups compare against fills not yet written.
     - misses, workload
   * - L1
     - serious
     - BIST started in the drained part of a switch still runs when the
       switch releases traffic, and the metadata cache keeps March patterns
       as valid lines.
     - A test freeze held while any controller is busy, BIST only with an
       empty miss table, no switch during BIST, and the metadata valid bits
       cleared after each run.
     - bist
   * - L2
     - serious
     - A core reset in mid-traffic leaves a WR on the DFI port without its
       data, drops read reports, and leaves DRAM rows open while the bank
       machines restart idle.
     - Equal reset depth at all levels, the write-data and completion
       pipelines reset four cycles later, and the block stays frozen until
       the DFI handshake and PREA.
     - core_reset
   * - L3
     - serious
     - A 16-cycle core reset begins and ends before the ring side sees it. The
       stale request completes, and its late acknowledge ends the next access
       with wrong data.
     - After reset the core side answers a request found raised with an
       error acknowledge and does not execute it.
     - core_reset
   * - L4
     - serious
     - With a registered ``fab_req_ready``, requests are still in flight when
       the last miss-table entry goes, and their metadata reads are lost.
     - 12 entries. Six requests can be in flight, so ready falls at six free
       entries, six free dispatch-queue slots or six credits, and
       ``fab_wdat_ready`` at four free beat slots. The first margin of four
       lost a metadata fetch in a unit run.
     - misses, with an assertion that the table never overflows
   * - L5
     - serious
     - Under back-to-back writes some accepted write always lacks its second
       beat, and a freeze that closes both ports waits forever.
     - ``fab_req_ready`` falls at once, and ``fab_wdat_ready`` once the
       accepted writes have both beats.
     - fsp
   * - L6
     - serious
     - Case analysis on BIST registers inside the partitions has no object at
       the top, which times the partitions by their Liberty, so the top's
       bist mode equals func.
     - ``bist_mode`` is a top register driving a port of each partition and
       is held by case analysis at each level.
     - early sign-off and flat timing in bist mode at each level
   * - B1
     - serious
     - A full 64 by 64 age matrix and the write-path registers give about
       7,200 flops, which do not fit 112 by 90 um at 52%, and a 560 um die
       does not close.
     - The age matrix is a triangle, 1,128 flops at the 48 entries chosen
       (run r01), and the partition widths are derived from the first
       synthesis at a 102.6 um row (about 136 um, die about 660 by
       129.6 um).
     - first-synthesis counts per level, floorplan check at placement
   * - B2
     - minor
     - 13 chains of 400 hold 5,200 flops, fewer than the queue scheduler has,
       and the added scan wires crowd the north strip.
     - The chain count follows the flop count (20 for mcs_qsched, 16 for the
       front end and 8 for the top, run r02), and the queue schedulers' scan
       pins and chains move to the south edge and strip.
     - floorplan check of chains, global-route congestion map of the top
   * - B3
     - minor
     - With one source point at a bump, the top's drop is estimated at 2.3%,
       above its 2% share.
     - The bump sources are the M9 straps under each 16 um pad. The 2% and
       1% split stands until the first IR run, and the 3% total is not raised.
     - IR analysis of the top and of each partition
   * - R1
     - serious
     - A write that misses the metadata cache has its metadata read granted
       at G and, kept as the nominee, is granted again at G+2, long before
       the read-to-write time. Read and write data can meet on the DQ pins.
     - The nomination's valid stays low until the bank and sub-channel timers
       accept the data command.
     - misses, the DFI protocol checker, and the pair-loop model
   * - R2
     - serious
     - No unit issues REF. The DRAM loses data under long traffic or in a
       long freeze, while short simulations with a memory model that does not
       decay pass.
     - A refresh timer per sub-channel closes the banks first and nominates
       REF through the allocator, and it keeps running in freezes.
     - refresh
   * - R3
     - serious
     - After a core reset the sequencer starts by itself. With a fast PHY it
       releases traffic before a timing set can be written, and the active set
       can no longer be written.
     - The CTRL.START bit, and a quiet time of 1,024 cycles after the reset
       before the release.
     - start
   * - R4
     - serious
     - BIST_MODE left at 1 after a run, or set in live traffic, keeps the
       64x256 on its collar. A write beat is not stored, and correct check
       bits go out on stale data.
     - BIST_MODE is writable only in a drained test freeze with no run busy,
       and the freeze holds until BIST_MODE is 0.
     - bist
   * - R5
     - serious
     - A fill for a metadata read issued before a core reset arrives after
       the reset, when a new miss has taken the same miss-table index, and
       stores the wrong metadata as valid.
     - The read-return block fills within 512 cycles, and each fill in the
       1,024 cycles after a core reset is discarded.
     - core_reset
   * - R6
     - serious
     - A continuous stream of row-hit reads keeps restarting the read-to-write
       timer, and the oldest entry, a write with its data in, waits for as
       long as the stream lasts.
     - An age limit (AGE register). Its first form served the oldest aged
       entry alone (A1). The oldest aged entry is now guarded, and commands
       that would delay it are held back.
     - refresh
   * - M1
     - serious
     - A core reset cuts a switch's handshake to set 1. The handshake for set
       0 after the reset starts while the PHY still answers the old one, ends
       on the PHY's late answer, and traffic is released at the wrong
       frequency set.
     - ``dfi_init_start`` rises only while ``dfi_init_complete`` is high.
     - core_reset, which cuts a switch's handshake with a core reset, and the
       message model with the rule turned off (run r04).
   * - M2
     - serious
     - REF closes the row between a metadata read and its data command, and
       the data command falls outside the row window of its metadata.
     - REF is loaded only into an empty nominee register, which the metadata
       read keeps until its data command, and no REF is issued from the
       precharge-all of a switch to its release.
     - refresh and misses, with the scoreboard's check that no bank closes in
       a metadata window, and the message model with the rule turned off
       (run r04). The DFI checker fails a REF during a handshake in every
       run.
   * - A1
     - serious
     - The first age limit served the oldest aged entry alone. Under overload
       at AGE 512 throughput fell to about a third of the figure at AGE 4095.
     - The oldest aged entry is guarded, and only commands that would delay
       its next command are held back. Overload throughput at AGE 512 is 0.98
       to 1.01 of the figure at AGE 4095.
     - refresh for the old write under a row-hit stream. The overload
       comparison ran on the queue-scheduler core alone, and the pair-loop
       model still holds the first rule.
   * - C1
     - serious
     - After a core reset at frequency set 1 the start ran the handshake to
       set 0 while rows that the reset left open were still open, and issued
       PREA only afterwards.
     - The start issues PREA first and then runs the handshake, as a switch
       does, and waits for ``dfi_init_complete`` before either.
     - every run's start, with the DFI checker's order check.
   * - C2
     - minor
     - Refreshes owed past eight during a long handshake are dropped, and a
       core reset loses the owed count, so a slow PHY or a late START can
       exceed the DRAM's refresh interval.
     - A lost refresh sets QSTATUS.REFRESH_DROPPED in its sub-channel, sticky
       until software writes 1 to clear it (specification, section 4.2). The
       integration notes still bound the handshake and the time to START,
       since a core reset clears the owed count.
     - refresh run, its refresh drop.
   * - C3
     - minor
     - The guarded-entry rule had no checked wait bound, and the pair-loop
       model still described the first rule.
     - The bench checks the specification's bound, and the pair-loop model
       is brought to the guarded rule.
     - refresh run and the pair-loop model.
   * - C4
     - minor
     - With AGE at 20 or less every entry ages, each guard costs a pick cycle,
       and row-hit reads lose about 14% of their rate.
     - AGE is specified at 64 or more.
     - none; the figure comes from the queue-scheduler core alone.
   * - C5
     - minor
     - The 102.6 um row was derived from area before clock-tree synthesis and
       repair, and the placed top is about 700 x 129.6 um, 5.4 to 1.
     - Accepted as about 5 to 1. The outline is measured again at every
       placement of the top. The north strip grew to 24 um for routing, which
       brings the die to 700.24 x 135.6 um, 5.16 to 1, within about 5 to 1
       (specification, section 7.1).
     - runs r06, r11.
   * - C6
     - minor
     - CTRL.EFFICIENCY could be changed during the drain of a switch or test
       freeze while the queues still issued commands.
     - EFFICIENCY is writable only before the first release or in a drained
       test freeze.
     - fsp run (efficiency ignored while released, taken in a test freeze).
   * - C7
     - minor
     - The mirrored partitions reverse the order of the write-data pins in
       slices 0 and 2 against slices 1 and 3.
     - The integration notes state the order within each slice for the PHY's
       pin map.
     - none; a floorplan property.

The runs are those of the testbench in the specification, section 10.2. The
review also worked through the sector split and pair interleave, the
lane and port widths, one read a cycle on row hits, the two-cycle loop in both
modes, the completion report at G+1, the write data at G+4, the ring-only
reset, the BIST length, the front-end and top areas, the south-edge pin count
and the channel widths, and found them sound.
