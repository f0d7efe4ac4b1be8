.. ============================================================================
.. spec.rst : specification of the LPDDR6 sub-channel scheduler
.. ============================================================================

==============================
Pontedera-MCS specification
==============================

1 Design
========

Pontedera-MCS is the LPDDR6 sub-channel scheduler of a phone SoC. It accepts
64-byte requests from the fabric, splits each request into two 32-byte sectors
for two of its four 12-bit sub-channels, schedules the sectors per bank with
row hits first, and drives a DFI-style command port and a 288-bit write-data
port for each sub-channel. It is built in ASAP7 for a 900 MHz core clock from
two hardened partitions and a top level. The SoC carries two instances of the
block, each serving two LPDDR6 channels.

What is seen at the ports and in the registers is given in the interface
specification. This document describes how the block is built to meet it and
how it is placed, clocked, tested and verified.

1.1 Levels and partitions
-------------------------

The design has three levels, and each has a sign-off configuration under
its level name. Table 1 lists them with the cell counts of the plan, of the
flow's synthesis and of the routed databases (run 11 for mcs_qsched, run 10 for
mcs_frontend and run 13 for mcs_top). Placed cells are the standard cells
other than taps, row-end cells, fillers and decaps. Macros are not counted.

.. list-table::
   :header-rows: 1
   :widths: 13 15 10 11 9 11 31

   * - Level
     - Instances
     - Cells, plan
     - Cells, synthesis
     - Flops
     - Cells, placed
     - Macros (wrapper instance, wrapper, macro)
   * - mcs_top
     - the block
     - 11,000 own
     - 5,600 own
     - 2,118 own
     - 13,330 own
     - none
   * - mcs_frontend
     - u_frontend
     - 18,000
     - 18,554
     - 5,310
     - 23,256
     - u_meta_data_ram (mcs_ram_256x64, fakeram_256x64), u_meta_tag_ram
       (mcs_ram_256x32, fakeram7_256x32)
   * - mcs_qsched
     - u_qsched0 to u_qsched3
     - 22,000 each
     - 34,434 each
     - 5,961 each
     - 37,048 each
     - u_payload_rf (mcs_rf_64x64, fakeregfile_64x64), u_wdata_ram
       (mcs_ram_64x256, fakeram7_64x256)
   * - Block
     - \
     - about 117,000
     - 161,890
     - 31,272
     - 184,778
     - ten SRAMs

Queue scheduler u_qsched\ *n* serves sub-channel *n*.

The size of mcs_qsched is set by QUEUE_DEPTH, the number of queue entries,
which lies in the shared package mcs_pkg because the front end's credit
counters use it too. The requirements allow 48 to 64 entries. At the planned
64 the queue scheduler synthesized to 41,149 cells and 7,265 flops, and at 48
to 33,714 cells and 5,874 flops (run r01). The entries and the age matrix
make most of the difference. QUEUE_DEPTH is 48, the least that the
requirements allow, and it is not overridden at instantiation. The SRAMs stay
64 words deep. The RTL of the routed run 11 synthesized to 34,434 cells and
5,961 flops.

The plan's size is corrected to the design as built. The block places
184,778 cells against the 117,000 of the plan, and 73,634 of them are unique
(one queue scheduler, the front end and the top) against 51,000. The four
queue schedulers hold 60,192 cells more than their plan, the front end 5,256
and the top 2,330. About two thirds of the excess, 44,890 cells, is already in
the synthesis, and the rest comes from placement and routing. The design is
not cut down to the old figure, because the queue depth is at its minimum and
no unit can be left out.

Each level's cells by unit, mapped from the RTL hierarchy, are given in the
first of the two tables below, and the cells that placement and routing add
in the second. ``make cells`` writes both tables from a synthesis that keeps the
hierarchy and from the routed databases. This synthesis reads the RTL with
read_slang and maps it with the flow's libraries, dont-use list and ABC
settings, as the flow does, but ABC maps each module on its own and no logic
is shared or removed across a module boundary. Its totals therefore lie above
those of the flow's flat synthesis, by 17.6% for mcs_qsched, 1.7% for
mcs_frontend and 15.2% for the block. The top is synthesized with its
hierarchy kept in the flow too, and the two agree within 3 cells. The same
settings without the hierarchy give 34,316 cells for mcs_qsched on the same
RTL, so the difference comes from the kept boundaries and not from the
settings. The units' flop counts agree with the flat synthesis within 20 flops
at every level. The 48 queue entries take the largest share of the queue
scheduler, 17,808 cells in this synthesis, followed by the age matrix and the
sixteen bank machines.

.. include:: cells.rst

Placement and routing add 22,888 cells to the block, 14% of its
synthesized cells. Hold cells make up the largest group (13,678): 1,877 in
each queue scheduler, 3,731 in the front end and 2,439 in the top. Repair
buffers and port buffers follow, and the clock tree with the top's trunk adds
3,307 buffers. The buffers and tie cells that synthesis inserted are removed
before placement (13,347), and repair places one tie cell for each tied pin
instead. No clock gate is added, and the 452 clock gates of the block are
those of the RTL's mcs_clock_gate wrappers.

1.2 Data flow
-------------

Requests enter at the fabric port registers in the top's north strip and pass
to the front end, which looks up the metadata cache and splits each request
into sectors. The sectors cross the north strip on a broadcast bus to the four
queue schedulers. Each queue scheduler keeps its sectors in bank queues,
nominates one command at a time to the allocator of its pair in the south
strip, and on a grant reads the write data, encodes it and hands it to the
top's DFI write-data register. Read reports go north to the top's
read-completion registers, and metadata fills return from the SoC's
read-return block to the front end. Table 2 follows a request through the
levels.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Stage
     - Level
     - Work
   * - Fabric port
     - mcs_top
     - command and write beats registered at the north edge
   * - Lookup and split
     - mcs_frontend
     - metadata lookup, miss-table allocation, sector split, credit check
   * - Sector bus
     - mcs_top
     - north-strip wires to the queue schedulers, no register
   * - Enqueue
     - mcs_qsched
     - entry fields into flops, payload into the 64x64, write beat into the 64x256
   * - Pick and nominate
     - mcs_qsched
     - eligible entries, oldest row hit, nominee register
   * - Grant
     - mcs_top
     - pair allocator, DFI command register
   * - Write data
     - mcs_qsched, mcs_top
     - 64x256 read, check bits, DFI write-data register
   * - Read report
     - mcs_qsched, mcs_top
     - completion lane, rdc_* register

2 Pipeline
==========

2.1 Front end
-------------

The front end takes one request a cycle from the fabric port registers. Each
64-byte request gives two sectors. Byte address bit 6 selects the pair and bit
5 the sub-channel within it, so a sector goes to sub-channel
2 × bit 6 + bit 5. The two sectors of a line therefore go to the
two sub-channels of one pair, and consecutive lines alternate between the
pairs. The address map is in the interface specification, section 2.2. A write
request takes its two beats from ``fab_wdat_*`` in acceptance order, one beat
for each sector.

Sectors leave on a broadcast bus with a valid bit for each sub-channel. The bus
has two 48-bit sector-command lanes, one for the even and one for the odd
sub-channels, and one 256-bit write-data lane. Flow control is by credits. The
front end holds one credit for each queue entry of each sub-channel and gets it
back when that entry issues its data command. The bus therefore needs no ready
signal, and its wires cross the north strip without a register.

Both ready outputs are registered, so requests keep arriving for a while
after ready falls. Six requests can be in flight behind ``fab_req_ready``
when it falls: one in each of the three lookup stages, one in the top's port
register and the two accepted at the port on the next two edges. Behind
``fab_wdat_ready`` five beats can still arrive after the count that lowers
it: the ones in the front end's input register and in the top's port
register, and three accepted at the port while ``fab_wdat_ready``, one
register later, still shows the earlier value. The write-beat buffer can
therefore fill to its last slot and never past it, which a lemma of
``make proofs`` shows on the RTL. Each resource that can stop the front end
lowers its ready while it has no more room than that, as table 3 gives.

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - Resource
     - Size
     - Ready falls at
     - Output
   * - miss table
     - 12 entries
     - 6 free entries
     - ``fab_req_ready``
   * - dispatch queue
     - 16 slots
     - 6 free slots
     - ``fab_req_ready``
   * - credits of any sub-channel
     - QUEUE_DEPTH
     - 6 credits
     - ``fab_req_ready``
   * - write-beat buffer
     - 8 beats
     - 4 free slots
     - ``fab_wdat_ready``

The plan's margin of four requests lost a metadata fetch in a unit run of the
front end, which led to these figures. A fill waiting to be written also
lowers ``fab_req_ready`` for one cycle to free a lookup slot (section 2.2).

2.2 Metadata cache and miss table
---------------------------------

The metadata cache is direct-mapped with 256 sets. A set holds one 64-bit
metadata word, which carries the allocation tags of 16 lines, in the 256x64
macro, and the address tag of that word in the 256x32 macro. Every request
looks up both macros in one cycle. The valid bits are flops, cleared by reset
and at the end of each BIST run.

A lookup that misses allocates one of 12 miss-table entries and sets the
metadata flag on the sector whose sub-channel holds the line's metadata column
(interface specification, section 2.3). That queue scheduler issues the
metadata read in the same row-open window as the sector's data command
(section 2.5). The line's data reads report unchecked. A miss to any line of
a word whose entry is still waiting issues no second metadata read.

The read-return block sends the metadata word back on ``rdc_fill_*`` with the
miss-table index from the read's report, within 512 cycles of that report.
Fills are taken in any state, frozen too, and are held in their miss-table
entry until written. Writing a fill takes one lookup slot of both macros. A
lookup compares its line against the fills held but not yet written. A lookup
in the fill's cycle or later therefore sees the filled tag. A fill whose index is
not waiting is discarded, and so is any fill in the first 1,024 cycles after a
core reset (section 4.1).

2.3 Queue scheduler
-------------------

Each queue scheduler keeps QUEUE_DEPTH entries. An entry holds in flops its
bank, row, column, type, metadata flag, data-ready bit, row-hit bit and a
pointer to its same-sector predecessor. The payload (the request ID and the
rest of the command) lies in the two-port 64x64 and the write data in the
64x256, both addressed by entry index. Age order is the upper triangle of a
QUEUE_DEPTH by QUEUE_DEPTH matrix, which takes
QUEUE_DEPTH × (QUEUE_DEPTH − 1) / 2 flops, 1,128 at 48 entries.

At enqueue the predecessor pointer is set to the youngest valid entry for the
same 32-byte sector. A predecessor counts as issued once its entry is empty or
younger than the waiting entry. A reused entry index then cannot block the
entry that pointed to its former occupant.

An entry is eligible when its data is in, its predecessor has issued, and both
its bank and its sub-channel accept the command it needs. Sixteen bank
machines (idle, activating, open, precharging) hold the bank timers. The
sub-channel timers hold the read-to-write and write-to-read turnaround, the
activate spacing and the four-activate window. Both take their values from the
active timing set, which ``fsp_sel`` from the top selects out of two register
sets. When a bank opens a row, each entry of that bank compares its row once
and updates its row-hit bit.

The pick takes the oldest eligible row hit, else the ACT or PRE of the oldest
eligible entry. The predecessor pointers keep requests to one 32-byte sector in
arrival order, and other requests may be reordered. Refresh (section 4.2)
and the age limit (section 4.3) change this order.

A write beat is written into the 64x256 on the edge after it arrives. When a
granted write's read (section 2.6) takes that edge, the beat waits in a
one-entry holding register and is written on the next edge. The entry's
data-ready bit is set only once the beat is in the array. One register is
enough, because a queue scheduler receives at most one beat and starts at most
one read in any two cycles.

2.4 Command loop
----------------

Each queue scheduler presents one nomination at a time to the allocator of its
pair, and the loop between them takes two cycles. Table 4 follows one
nomination through the loop.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Queue scheduler
     - Allocator in the top
   * - n
     - nominee register loaded, ``nom_valid`` high
     - \
   * - n+1 (G)
     - the pick runs on the state registered at n+1, with the nominee masked
       out and its effects on its bank and on the sub-channel timers forwarded
     - grant registered, granted command registered into the DFI command
       register
   * - n+2
     - if granted, the nominee register takes that pick and the bank state,
       timers and entry take the granted command's effects, otherwise the
       nominee is kept
     - the same sub-channel is not granted at this edge

A nomination stays valid until it is granted. It also stays legal, because
no command of another sub-channel changes its bank and timer state. The grant
arrives late in its cycle and drives only the final select between the pick
and the kept nominee, and the update enables.

Since a sub-channel is not granted in the cycle after a grant, it issues at
most one command in two cycles, and on row hits it issues once in two cycles.
The two sub-channels of a pair form one LPDDR6 channel. In efficiency mode
both sub-channels of a pair share the even sub-channel's command port, which
then carries the target sub-channel, and together they fill all the slots. In
standard mode each sub-channel drives its port in its window of alternate
cycles. When both sub-channels of a pair nominate, each gets half the slots.
The mode changes only while the block is frozen.

Each allocator grants on its own copy of CTRL.EFFICIENCY, loaded one cycle
after the register, so a written mode takes effect at the allocators one
cycle after the write, and the CTRL read-back shows it one cycle before. The
copy sits beside the allocator, so the path from the register across the
die carries the bit alone. All of an allocator's grant and port logic reads
the same copy, so each cycle's grants follow one mode. The testbench's PHY
checks every command against the mode that the bench wrote: in efficiency
mode no command on an odd port, in standard mode each port's own target and
slot parity.

The slot parity, odd from the edge of the first release after reset and
alternating every cycle, is kept in each allocator too. The sequencer sends
only the pulse of that first release, which loads the allocator's parity
flip-flop and nothing else; the grant and port-load logic reads the
flip-flop beside it. The copy has the same reset and the same next state as
the sequencer's parity, so every cycle's grants are those of a single parity
register, and no cycle is added.

2.5 Metadata reads
------------------

A sector with the metadata flag issues two column commands in one row-open
window, the metadata read first. When the metadata read is granted, the entry
stays in the nominee register with its flag cleared, and the nomination's
valid stays low until the bank and sub-channel timers accept the data command.
A write that follows its metadata read therefore waits out the
read-to-write turnaround. Because the entry holds the nominee register, the
sub-channel issues no other command between the metadata read and its data
command. No PRE or REF can close the row in between, and the data command
finds it still open.

2.6 Write path and read completion
----------------------------------

Write data must reach the PHY port within six cycles of the grant. Table 5
gives the path from the grant at edge G.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Level
     - Step
   * - G
     - mcs_top
     - grant registered, WR registered into the DFI command register
   * - G+1
     - mcs_qsched
     - 64x256 read launched through the collar's input select, with the
       address known since the nomination
   * - G+2
     - mcs_qsched
     - read data registered
   * - G+3
     - mcs_qsched
     - four (72,64) SEC-DED codes give the 32 check bits, registered at the
       south edge
   * - G+4
     - mcs_top
     - DFI write-data register, data on the port

Write data thus appears on the DFI port four cycles after its command, and G+5
and G+6 are spare. The read at G+1 always has the 64x256's single port, which
is why a colliding write beat waits (section 2.3).

A granted read reports its ID, sector and kind on the partition's completion
lane at G+1, and the top registers the report onto ``rdc_*`` at G+2, two cycles
after the command appeared on the DFI port. The lane has no back-pressure.

2.7 Top
-------

The top holds the fabric, read-completion and DFI port registers, and each
data port of the block is registered there. One allocator for each
pair sits in the south strip between the pair's two instances. It grants one
command slot a cycle and loads the DFI command registers.

The frequency-set sequencer freezes and drains the block, closes the banks,
runs the DFI handshake and releases traffic (section 4.4). It also runs the
start after reset and the test freeze.

The register-ring node decodes ring flits for its ``ring_node_id`` and passes
all others on. Its accesses cross into the clk domain by a request and
acknowledge handshake through mcs_sync. The address and data are held steady
from the raise of the request until the acknowledge returns and cross without
a synchronizer. Partition registers are reached over a 44-bit core-domain
configuration chain that is registered at each hop.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has two clocks, listed in table 6. They are asynchronous to each
other. The partitions have clk alone.

=========== ================ ========== ======================================
Clock       func and bist    shift      Used in
=========== ================ ========== ======================================
clk         1.111 ns         10 ns      every level
ring_clk    10 ns            10 ns      the ring node of the top
=========== ================ ========== ======================================

Clock gates are ICGx1 cells behind mcs_clock_gate, with their SE pin on
``test_mode``, which keeps the gated flops clocked during scan shift.

3.2 Modes
---------

Three modes are signed off at each level. Table 7 gives the case analysis
that holds each of them.

======= ================================================
Mode    Held by case analysis
======= ================================================
func    test_mode = 0, scan_en = 0, bist_mode = 0
bist    test_mode = 0, scan_en = 0, bist_mode = 1
shift   test_mode = 1, scan_en = 1
======= ================================================

``bist_mode`` is a core-domain register of the top, written as CTRL.BIST_MODE,
that drives a ``bist_mode`` input of each partition and switches its collars.
The top's constraints hold that register's output and each partition's
constraints hold its ``bist_mode`` port. The case analysis therefore has an
object at each level, and the top's bist mode differs from func even though
the top times the partitions by their Liberty views.

3.3 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously at the pins and held low for at least 16
cycles of that clock with the clock running. Each is synchronized in the
top by a two-stage mcs_sync. Every functional flop has a synchronous reset,
because ASAP7 has no scan flop with an asynchronous reset.

The synchronized core reset passes one register in the top and reaches each
partition as its ``rst_n`` input, where one more register drives the
partition's internal ``rst``. The top's core registers take a reset
delayed by the same two registers. Every core register thus enters and leaves
reset on the same edge at all levels.

Two pipelines take the core reset four cycles later than the rest. These are
the write-data path from the 64x256 read to the DFI write-data register and
the completion path from the partition's lane to ``rdc_*``, in the partition
and in the top alike. A command already on a DFI port when the reset takes
effect then completes with its write data and its report.

4 Operation
===========

4.1 Start after reset
---------------------

After a core reset the block is frozen, and both timing sets take each TIMING
write. Software writes the timing parameters and sets CTRL.START. Once START
is set, a TIMING write reaches only the inactive set. The sequencer then waits
until at least 1,024 cycles have passed since the reset ended and
``dfi_init_complete`` is high, has each sub-channel issue PREA, which closes
any row that the reset left open (review finding C1), runs the DFI handshake
for frequency set 0 and releases traffic. STATUS.RELEASED then reads 1. START
is cleared by a core reset. Once it has been set, a later write of 0 neither
stops nor undoes the start.

The start waits for software because a core reset returns both timing sets to
their reset values. A PHY that answers the handshake quickly would otherwise
release traffic before a timing set could be written, and the active set
cannot be written once traffic runs.

The 1,024-cycle quiet time keeps late fills away from new misses. Metadata
reads that were on the DFI port when the reset took effect still report, and
their fills arrive within 512 cycles of those reports, which all lie before the
reset ended. The fills of the quiet time are discarded, and none of them can
complete a new miss that has taken the same miss-table index. The quiet time
is also longer than tRP and the reset value of tRFC, which covers a PRE or REF
that was on the port at the reset.

A handshake starts only while ``dfi_init_complete`` is high, after a reset as
in a switch. A core reset can cut a switch's handshake while the PHY is still
answering it. A handshake for set 0 started at that point would end on the
PHY's late answer to the old one, and traffic would be released at the wrong
frequency set. The message model found this case (design review, M1).

4.2 Refresh
-----------

Each queue scheduler has a refresh timer that counts tREFI of the active set
from the end of the start handshake. A changed tREFI takes effect from the
next expiry. The timer keeps counting while the block is frozen, in a test
freeze and during BIST. Each expiry owes one refresh, and up to 8 can be owed.
A sub-channel that owes a refresh stops nominating ACT, closes its open banks
with PRE as their bank timers allow, and nominates REF through the allocator
once all its banks are idle and tRP has passed. It issues no other command for
tRFC after the REF.

REF is loaded only into an empty nominee register. A metadata read keeps that
register occupied until its data command (section 2.5), so no REF falls inside
a metadata window. Refresh is also held back from the precharge-all step of a
switch until its DFI handshake ends, which keeps REF out of the handshake. The
refreshes owed meanwhile go out after it. The message model found the
metadata-window case (design review, M2).

An expiry that finds 8 refreshes owed, with no REF granted in the same cycle,
is lost, because the DRAM allows no more than 8 postponed refreshes. A long
stall can cause this, for example a switch whose handshake the PHY holds for
more than 8 tREFI. The queue scheduler then sets QSTATUS.REFRESH_DROPPED, a
sticky bit that a write of 1 clears, so software learns that the sub-channel
missed a refresh and can treat its contents as suspect (design review, C2).
A drop in the cycle of the clearing write leaves the bit set. An expiry in the
cycle of a REF grant is counted, so the backlog stays at 8.

4.3 Age limit
-------------

Without a limit, a stream of row-hit reads to other banks keeps restarting
the read-to-write timer and holds back an older write for as long as the
stream lasts. The same stream holds back an old entry that needs ACT or PRE,
because row commands issue only when no row hit is eligible. The AGE register
bounds that wait.

Each sub-channel counts ticks of P = ⌈AGE / 4⌉ cycles, with P = 1 when AGE
is 0. An entry becomes aged on the fifth tick after its enqueue, after
4P + 1 to 5P cycles of waiting. This is always more than AGE and at most about
1.25 × AGE + 4 cycles, or 513 to 640 cycles at the reset value of 512.

When at least one entry is aged and none is guarded, the sub-channel spends
one pick cycle finding the oldest aged entry and marks it guarded, and it
nominates no new command in that cycle. A data command already in the
nominee register is left out of the search, since it is about to leave. The
mark stays until the guarded entry's data command is granted, and its
metadata read does not end it. One entry is guarded at a time.

While the guarded entry has its data in, which is always the case for a read
and for a write once its beat has arrived, other entries' commands that would
delay its next command are not nominated. Table 8 lists them.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Bank of the guarded entry
     - Its next command
     - Commands held back
   * - open or opening on its row
     - RD or WR
     - column commands of the other direction, PRE of its bank
   * - open or opening on another row
     - PRE
     - column commands to its bank
   * - idle or precharging
     - ACT
     - every ACT

All other commands keep the normal order of section 2.3. When the guarded
entry's own ACT or PRE is eligible, it is nominated ahead of other entries'
row hits. Refresh and the PREA of a precharge-all still come first, and a
command already nominated stays until it is granted. The held-back set is
registered and follows the guarded entry's state about five cycles late, so a
command that the new state would hold back can still issue in that time.

The first form of the limit served the oldest aged entry alone, and under
overload at AGE 512 it cut throughput to about a third (design review, A1). Table 9 gives the measurements of the
present rule, taken on the queue-scheduler core alone.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case, AGE 512
     - Result
   * - overload throughput against AGE 4095, eight seeds
     - 0.976 to 1.009
   * - row-hit reads in banks 0 and 1 with one old write to an open row of
       bank 3 (design review, R6)
     - write issued within 645 cycles

4.4 Frequency-set switch
------------------------

COMMAND.FSP_SWITCH starts a switch when the block is released and no BIST run
is busy. It is otherwise refused, and STATUS.SWITCH_REFUSED is set. The
sequencer then runs the steps of table 10.

.. list-table::
   :header-rows: 1
   :widths: 6 18 52 24

   * - Step
     - Name
     - Action
     - Ends when
   * - 1
     - freeze
     - ``fab_req_ready`` falls at once, ``fab_wdat_ready`` falls once every
       accepted write has both beats
     - both are low
   * - 2
     - front-end drain
     - the front end sends its last sectors
     - the front end is idle
   * - 3
     - queue drain
     - the queues issue all their entries
     - all four queues are empty
   * - 4
     - precharge-all
     - each sub-channel issues PREA
     - all banks closed and tRP passed
   * - 5
     - DFI handshake
     - ``dfi_frequency`` names the new set, and ``dfi_init_start`` rises
       once ``dfi_init_complete`` is high
     - ``dfi_init_complete`` rises
   * - 6
     - set change
     - ``fsp_sel`` selects the other timing set
     - one cycle
   * - 7
     - release
     - the fabric ports open
     - \

The beat port stays open after the freeze because under back-to-back writes
some accepted write always lacks its second beat, and closing both ports at
once would stall the drain. The drain waits for the queues and not for
outstanding fills, which are taken in every state (section 2.2). Refresh goes
on until step 4 and resumes when step 5 ends (section 4.2). Register writes
reach only the inactive set, so software writes the new set before it
requests the switch.

4.5 Test freeze and BIST
------------------------

CTRL.TEST_FREEZE runs the freeze and drain steps of a switch and then holds
the block, and STATUS.TEST_FROZEN then reads 1. Metadata reads issued before
the drain ended may still have fills due, which arrive within 512 cycles. While
``bist_mode`` is set, a fill is held in its miss-table entry and written only
after ``bist_mode`` has cleared, because the collars hold the metadata macros'
inputs.

CTRL.BIST_MODE takes a write only while STATUS.TEST_FROZEN is 1 and no BIST run
is busy, and a write at any other time leaves it unchanged. A clear of
TEST_FREEZE takes effect only when BIST_MODE was already 0 before the write and
no run is busy. A write that clears both bits clears BIST_MODE alone, and
TEST_FREEZE needs a second write. The freeze thus holds until each collar is
back on its functional inputs, and no beat can reach a macro while the
collars hold it.

COMMAND.BIST_START is accepted only in a test freeze with BIST_MODE set, an
empty miss table and no run busy. It is otherwise refused, and
STATUS.BIST_REFUSED is set. An accepted start sends one ``bist_start`` pulse to
all five controllers at once (section 5). STATUS.BIST_BUSY holds until the last
controller is done, and a switch requested meanwhile is refused. At the end of
each run the metadata valid bits are cleared, because the March patterns stay
in the metadata macros, and the first lookups after the run miss.

4.6 Reset of one clock domain alone
-----------------------------------

A core reset alone clears the core registers at all levels, and the
write-data and completion pipelines follow four cycles later (section 3.3). The
bank machines restart idle, and the PREA of the start after reset closes the
rows that were left open in the DRAM. No fabric port accepts a transfer until
that start has released traffic, and fills are discarded for 1,024 cycles. The
refresh timers restart at the end of the start handshake, and the DRAM gets no
refresh between the reset and that point.

During a core reset the ring node keeps passing flits and answers accesses to
core registers with an error response. An acknowledge that was raised before
the reset stays high, with its response unchanged, until the request falls,
because the ring side may be sampling that response. When the core side leaves
reset, it answers a request that it finds raised and not yet acknowledged with
an error acknowledge and does not execute it, also when a partition had
executed it before the reset. A 16-cycle core reset can begin and end within
two ring_clk cycles, before the ring side sees it, and this rule keeps a stale
request from completing and a late acknowledge from ending the next access
with wrong data. Software repeats an access that was answered with an error.

A ring reset alone clears the ring node, and the core keeps serving traffic.
The core side of the handshake returns to idle once the request is low. An
access that the core had already begun completes in the core, and its
response is lost. Flits that arrive during the reset are lost too, since
``ring_out_valid`` is low. The reset lasts at least 16 ring cycles, which is
long enough for the handshake to return to idle, and the node takes a flit in
the first ring cycle after it. Software repeats an access that got no
response (integration notes, section 2).

The interface specification, section 4.6, gives the same behaviour as seen at
the ports.

5 Memories and BIST
===================

Each SRAM sits in a wrapper together with its BIST collar. The collar adds one
2:1 select, driven by ``bist_mode``, on the macro's inputs and taps the read
data for comparison. It adds no register to a functional path, and it is
placed beside its macro. Table 11 lists the macros with the length of their
March run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 20 14 16

   * - Macro
     - Wrapper instance
     - Words
     - Use
     - Controller
     - March cycles
   * - fakeram_256x64
     - u_meta_data_ram
     - 256
     - metadata data
     - u_frontend
     - 5,120
   * - fakeram7_256x32
     - u_meta_tag_ram
     - 256
     - metadata tags
     - u_frontend
     - 5,120
   * - fakeregfile_64x64
     - u_payload_rf
     - 64
     - payload
     - u_qsched\ *n*
     - 1,280
   * - fakeram7_64x256
     - u_wdata_ram
     - 64
     - write data
     - u_qsched\ *n*
     - 1,280

Each partition has one BIST controller on clk, started and read back over the
ring and the configuration chain. It runs March C- on its macros in parallel,
once with a solid and once with a checkerboard background. March C- takes ten
operations on each word, and the two backgrounds take 20 passes, which is
20 × 256 = 5,120 cycles in the front end and 20 × 64 = 1,280 cycles in a queue
scheduler. All five controllers start on the same ``bist_start`` pulse, and the
front end sets the length of the run at about 5,120 cycles against the limit of
10,000 in the requirements. The bench's clean run took 5,126 cycles (run r03).

BIST_RESULT gives pass or fail for each macro in the order of the interface
specification, table 12, and BIST_CYCLES the length of the last run from start
to the last done. The top registers the partitions' busy, done and fail
outputs before it judges the end of a run, since a queue scheduler's done
flag otherwise crosses the die and enables the result registers in the same
cycle. STATUS.BIST_DONE and BIST_RESULT are therefore set one cycle after the
last done at the partitions, with the fail flags of that cycle, and
BIST_CYCLES leaves out the cycle of the start pulse, so that it still gives
the run's length from the start to the last done at the partitions.
Each partition reads its own copy of CTRL.BIST_MODE, one cycle behind the
register and placed on the way to the partition, since its collars use the
mode as it arrives and the path from the register across the die set the
top's setup slack. A written BIST_MODE therefore reaches the collars one
cycle after the write. A BIST start is accepted only while BIST_MODE is
already set, and its pulse leaves the registers one cycle after the
command, so it reaches every partition in the same cycle as a set copy. BIST runs at speed and is signed off as the bist mode,
apart from func, whose paths carry only the collars' input select.

6 Scan
======

Scan is full. After the floorplan each flop is swapped for its SDFH twin, and
after global placement the flops are stitched into chains ordered by
location. A chain holds at most 400 flops and stays within one partition and
one clock domain, and no chain ends on the first stage of a synchronizer. The
queue schedulers' scan pins are on their south edges, and their chains run
west through the south strip. The top connects each partition chain to a
separate scan_in and scan_out port on the west edge.

The chain count of each level is fixed in its RTL as the width of its scan
ports, from the flop count of the first synthesis. Table 12 gives the counts
and the top-level scan ports that each level's chains reach. The queue
schedulers take their ports in instance order, 20 each.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 12 14 20

   * - Level
     - Flops, plan
     - Flops, first synthesis
     - Chains
     - Flops a chain
     - Scan ports at the top
   * - mcs_qsched
     - about 6,400
     - 5,874 each
     - 20 each
     - 294
     - 0 to 79
   * - mcs_frontend
     - about 3,000
     - 5,310
     - 16
     - 332
     - 80 to 95
   * - mcs_top, own flops
     - not estimated
     - 2,116
     - 8
     - \
     - 96 to 103
   * - Total
     - \
     - 30,922
     - 104
     - \
     - 104

The front end has far more flops than planned, about 2,560 of them in its
write-beat buffer. With the ten chains first planned its chains would have
held 531 flops, and the stitching stopped (run r02). The top's ring-domain
flops form a chain of their own, which shifts on ``ring_clk``, and its clk
flops fill the other seven. In shift mode ``test_mode`` and ``scan_en`` are 1
and both clocks run at 10 ns. The resets are synchronous, and ``rst_n`` and
``ring_rst_n`` need no bypass in test.

Every flip-flop of every level is a scan flop on a chain, the synchronizer
stages and the ring-domain flops included. The only sequential cells on no
chain are the latches of the clock gates (ICGx1), which ``test_mode`` holds
transparent in shift through their SE pins. There are 48 in the front end,
101 in each queue scheduler and none among the top's own cells. ``make scan``
lists, from the final netlists, every sequential cell that the chain trace
does not reach, with the reason given by a committed table of instance and
cell name patterns, and the share of scan flops at each level. A cell that
no pattern covers fails the run.

7 Floorplan
===========

7.1 Outline
-----------

The block sits in a long outline between the PHY, along its south edge, and
the fabric to its north. The partitions stand in one row in PHY order from
west to east, with the front end in the middle, and the top owns a strip along
each long edge. Table 13 gives the regions of the routed top (run 13).

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 50

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - South strip
     - 0 to 700.24
     - 0 to 9
     - DFI port registers above each PHY slice, allocators and command muxes
       at the pair channels, queue-scheduler scan wiring
   * - u_qsched0 (MY)
     - 2.02 to 145.32
     - 9 to 111.6
     - sub-channel 0
   * - Pair channel 0
     - 145.32 to 155.33
     - 9 to 111.6
     - nominate and grant wires, clock branch
   * - u_qsched1
     - 155.33 to 298.63
     - 9 to 111.6
     - sub-channel 1
   * - Channel
     - 298.63 to 304.61
     - 9 to 111.6
     - clock branch
   * - u_frontend
     - 304.61 to 395.65
     - 9 to 111.6
     - front end
   * - Channel
     - 395.65 to 401.67
     - 9 to 111.6
     - clock branch
   * - u_qsched2 (MY)
     - 401.67 to 544.97
     - 9 to 111.6
     - sub-channel 2
   * - Pair channel 1
     - 544.97 to 554.98
     - 9 to 111.6
     - nominate and grant wires, clock branch
   * - u_qsched3
     - 554.98 to 698.28
     - 9 to 111.6
     - sub-channel 3
   * - North strip
     - 0 to 700.24
     - 111.6 to 135.6
     - sector bus, fabric and read-completion registers, ring node,
       sequencer, clock trunk

The flow sizes the die around the partitions' abstracts. With the routed
widths of 143.3 um (mcs_qsched) and 91.04 um (mcs_frontend), a 2 um margin at
each end, two 10 um pair channels and two 6 um channels beside the front end,
the die is

   2 × 2 + 4 × 143.3 + 91.04 + 2 × 10 + 2 × 6 = 700.24 um

wide, and with the 9 um south strip, the 102.6 um partition row and the 24 um
north strip it is 9 + 102.6 + 24 = 135.6 um tall. The place_macro step puts
each partition on the top's routing tracks, which moves it by up to 0.04 um,
so the channels measure 10.01 um and 5.98 to 6.02 um, within the 12 um limit.

The pair channels carry the nominate and grant wires between the mirrored
instances and their allocator, and each channel takes a clock branch from the
north strip to the south strip. The front end's channels carry only that
branch, so they are the narrower.

The north strip was first 18 um tall. About 760 nets of the sector bus and of
the fabric and read-completion ports run along it above the front end, on M2,
M4 and M6 (run r11). M2 also carries the rails and the pins of the strip's
own cells, and an 18 um strip offers 375 M4 tracks at 0.048 um and 281 M6
tracks at 0.064 um, 656 together, fewer than those nets. Global routing
overflowed by 1,668 on those layers. At 24 um the strip offers 500 and 375
tracks, 875 together, and the top routed with no overflow.

The outline is 700.24 / 135.6 = 5.16 to 1, which meets the requirements'
outline of about 5 to 1. The requirements give the ratio as a shape to sit
between the PHY and the fabric, while every dimension of the die is fixed by
another target. The widths follow from the utilization targets of 52% and 53%
(51.88% and 52.97% routed, runs 11 and 10), the channels hold what they carry,
and the strips are as tall as their registers and routing need. An outline of
exactly 5 to 1 would cost one of them:

- At 135.6 um tall the die would be 678 um wide. Taking the 22.2 um from the
  queue schedulers makes each 5.56 um narrower and raises its utilization to
  about 54%, over its target, and the channels have no 22 um to give.
- At 700.24 um wide the die would be 140.05 um tall. The 4.45 um added to a
  strip would hold no cell and no route that the strip needs, and would add
  3.3% to the area.

The ratio thus lies 3.3% above 5 to 1, and each sub-channel's DFI pins stay
within the 143.3 um of its queue scheduler, above its PHY slice. At the 18 um
north strip the ratio was 5.40 to 1 (run r11).

The partition row was first planned at 90 um. At that height the first
synthesis would have stretched the die to about 750 um, 6.4 to 1 against the
required 5 to 1 (run r01). The row is therefore 102.6 um tall, which is 380
rows of 0.27 um, and 372 rows (100.44 um) lie inside the 1.08 um core margins.

The mcs_qsched master has its allocator pins on its west edge near the south
corner. Mirroring u_qsched0 and u_qsched2 about the y axis turns those pins
toward the channel between the two instances of each pair. The pair's
allocator then sits about 10 um from both nominee registers. The master's DFI
and scan pins are on its south edge, and its sector-bus, completion,
configuration, BIST and sequencer pins on its north edge, with clk in the
middle of the north edge. The front end has all its pins on its north edge.

In both partitions the macros lie against the east edge of the master, stacked
one above the other with their pins facing the logic, and each collar is
placed beside its macro. The front end's stack is 2 × 42 = 84 um tall and the
queue scheduler's 46.8 + 28 = 74.8 um, which leaves 16.4 um and 25.6 um of
the core height for halos.

7.2 Partition widths
--------------------

The width of a partition is chosen so that its utilization, the area of its
cells, taps and macros over its core area, meets the target of 52% for
mcs_qsched and 53% for mcs_frontend. With A the placed area of the cells,
taps and macros, U the target and 100.44 um of core rows, the width is

   W = A / (U × 100.44 um) + 2 × 1.08 um

The placements at 90 um (runs r01 and r02) give A for the first synthesis,
and table 14 derives the widths from it. The tap area changes little with
the shape, so A carries over to the new height.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - mcs_qsched
     - mcs_frontend
   * - cells, first synthesis
     - 33,714
     - 18,554
   * - flops, first synthesis
     - 5,874
     - 5,310
   * - placed area A, cells, taps and macros
     - 6,955 um²
     - 4,230 um²
   * - target U
     - 52%
     - 53%
   * - core width A / (U × 100.44 um)
     - 133.2 um
     - 79.5 um
   * - partition width W
     - 135.3 um, about 136 um
     - 81.6 um, about 82 um

These widths are estimates. The flow derives each width again from the placed
area of the current netlist, and the final figures come from the placed
runs.

7.3 Pins
--------

Table 15 counts the block's pins on each edge at the estimated widths.

=========== =================================================== ====== ===========================
Edge        Ports                                               Pins   Length (um)
=========== =================================================== ====== ===========================
South       dfi0\_ to dfi3\_ (320 each), dfi\_                  1,283  about 136 per sub-channel
North       fab\_, rdc\_, clk                                   498    662
West        ring, scan, resets, ring_clk, test_mode             327    129.6
=========== =================================================== ====== ===========================

Each sub-channel's 320 DFI pins lie above its PHY slice, within the width of
its queue scheduler, at a mean pitch of about 0.43 um. The 356 fabric pins
lie above the front end at a mean pitch of about 0.23 um, and the 141
read-completion pins just east of them. ``clk`` enters at the middle of the
north edge, above the front end. The west-edge pins lie beside the two
strips, where the top's logic is. The queue schedulers' 160 scan pins, with
``scan_en`` and ``test_mode``, are beside the south strip, and the rest
beside the north strip.

7.4 Layers
----------

Partitions route on M1 to M6, and the top on M1 to M7. The top's write-data
lane runs east and west from the front end in the north strip on M4 and M6 and
drops into each partition's north edge. The top crosses the partitions only
vertically, on M7. M8 and M9 carry power.

7.5 Sector write-data repeaters
-------------------------------

The front end drives each of the 256 bits of ``sec_wdata`` from its north edge
to the same pin of all four queue schedulers. A bit thus spans the north strip
from about 15 um to 685 um, and its far ends lie about 330 um from its source
pin. Every bit gets two chains of BUFx6f repeaters, one running west and one
east, whose first repeaters stand 2 um either side of the bit's front-end pin
and whose next ones follow every 100 um. A queue-scheduler pin hangs on the
segment that passes over it. The repeaters of one bit sit in a band of the
strip that follows the bit order, so the lane keeps its order along the
strip. The chains are built after global placement, in place of the buffers
that the placer put on each net alone, and take 1,782 repeaters.

The spacing follows from the slew limit of 0.32 ns at the slow corner. A
segment of length L, driven by a repeater of output resistance R and loaded
by the next repeater and a partition pin, C, has a slew of about

   S = 2.2 × (R × (c × L + C) + r × L × (c × L / 2 + C))

The BUFx6f's slow-corner table gives R = 0.9 kOhm (2.0 ps a femtofarad). With
the flow's wire estimate of r = 32.3 Ohm/um, c = 0.19 fF/um (M4) and
C = 2.2 fF, the slew reaches 0.224 ns, the limit less 30% for routing, at
L = 145 um. The longest segment is 100 um along the strip plus a drop of at
most 24 um to a pin, where the formula gives 0.17 ns. Behind a BUFx6f the
routed lane of run 13 measured 0.20 to 0.26 ns over 170 to 180 um, which the
formula reproduces with M4's resistance of 20.3 Ohm/um.

The following table gives the lane's worst slew at each queue scheduler's
256 pins at the slow corner, with sign-off's extracted parasitics, before the
repeaters (run 13, placement buffers) and with them.

============ ================ ================
Instance     Run 13 (ns)      Repeaters (ns)
============ ================ ================
u_qsched0    0.343            0.124
u_qsched1    0.254            0.159
u_qsched2    0.255            0.178
u_qsched3    0.310            0.155
============ ================ ================

8 Clock tree and power
======================

8.1 Clock tree
--------------

``clk`` enters at the north edge above the front end. The top's trunk runs
along the north strip with one tap for each partition's clock pin, at the
middle of its north edge, and branches to the south strip through the
channels. The top's port registers are balanced to the insertion delay of the
partitions. SRAM clock pins are left off the tree during clock tree synthesis
and joined to the register tree afterwards. A separate macro tree would clock
them early against their flops. ``ring_clk`` enters at the west edge and clocks
only the ring node.

Inside a partition the tree builder clusters registers in leaves of up to 20
within 30 um, and the clock gates in groups of up to four within 25 um.
Behind a clock gate it divides a net only down to 15 sinks a branch, so each
queue entry's 27 registers hang on two leaves wherever placement put them.
In the queue scheduler a leaf behind a clock gate with more than 12
registers over more than 20 um of half-perimeter, or spread over more than
40 um, is split in two once the tree is built: its buffer drives one group
of its registers and a second buffer of the same cell, on the same input
net, the other, each at the centre of its group, so the leaf keeps its depth
in the tree. Its register clock pins then stay under 37 ps of slew at TT
against the 60 ps limit (run 84, record r25). The tree is balanced as
built, and no repeater is added in series on a clock net afterwards,
because repeaters added after balancing set the queue scheduler's port
registers up to 66 ps from their mean arrival (run 11, record r12). With
these settings the port registers of the queue scheduler lie within 45 ps of
the mean at SS, and those of the front end within 18 ps (runs 15 and 16).

Two steps follow routing. At global routing, a net whose far loads come
within 5% of the 320 ps slew limit gets a buffer in front of the far half of
its loads. After detailed routing, the queue scheduler's final stage swaps
cells on paths with less than 10 ps of setup slack, and the drivers of pins
over 310 ps of slew, to the SLVT cell of the same size on the extracted
parasitics (record r12). The routes stay as they are.

8.2 Power grid
--------------

Each partition has M1 and M2 rails, M5 and M6 straps, and its supply pins on
M6. The top has the same in its strips, M7 straps over the whole block that
join the partitions' M6 pins, and an M8 and M9 mesh. The SoC feeds each rail
through flip-chip bumps 50 um apart. The top's IR analysis takes as its
sources the M9 straps under each 16 um pad, 9 points a pad. The following
table gives the top's straps.

===== ============ ============ ========================================
Layer Width (um)   Pitch (um)   Role
===== ============ ============ ========================================
M7    0.544        4.32         over the whole block, vias to the
                                partitions' M6 pins at a cut pitch of
                                0.078 um
M8    1.6          10           one strap of each rail under every pad
M9    1.6          25           supply pins, every other strap of a rail
                                under a bump column
===== ============ ============ ========================================

About 93% of the block's power is drawn inside the partitions, so the top's
drop is set by the path from the pads through M9 and M8 to the M7 straps over
each partition. The two rails differ in where their pads lie. The VDD pad rows
at y = 30 and 80 um lie either side of the partitions' middle, and the VSS
rows at y = 55 and 105 um lie at the middle and above the partitions' north
edge. With M8 straps 20 um apart, every VDD pad also lay over an M8 strap of
its own rail, while the lower VSS row (y = 47 to 63 um) fell between two VSS
straps, so its current ran along the 1.6 um M9 strap to reach M8. M8 straps
10 um apart put a strap of each rail under every pad, and M7 straps of
0.544 um instead of 0.288 um halve the resistance from M8 down to a
partition's pins. The VSS drop stays the larger of the two because half of
its pads lie 45 um from the partitions' middle, which the bump plan fixes.

The following table gives the top's static drop at each partition instance
at the workload's power, with the grid of run 13 and with the grid above.

============ ============== ============== ============== ==============
Instance     VDD, run 13    VSS, run 13    VDD            VSS
============ ============== ============== ============== ==============
u_qsched0    8.6 mV         14.8 mV        3.9 mV         8.9 mV
u_qsched1    11.9 mV        14.0 mV        6.5 mV         7.9 mV
u_frontend   10.1 mV        9.2 mV         5.3 mV         4.9 mV
u_qsched2    10.5 mV        13.5 mV        5.4 mV         7.5 mV
u_qsched3    10.2 mV        15.1 mV        5.0 mV         9.1 mV
Worst        1.70%          2.16%          0.93%          1.30%
============ ============== ============== ============== ==============

The drops of the two levels add, and the 3% static IR limit of the requirements
is shared as 2% for the top and 1% inside each partition. The split stands
until the first IR run of the top, and the 3% total is not raised. Table 16
gives the SRAM powers used for the analysis.

=================== ========== ================= ============
Macro               Instances  Power each (mW)   Total (mW)
=================== ========== ================= ============
fakeram7_64x256     4          3                 12
fakeram_256x64      1          3                 3
fakeram7_256x32     1          2                 2
fakeregfile_64x64   4          1                 4
All macros          10                           21
=================== ========== ================= ============

A queue scheduler thus carries 4 mW of macro power and the front end 5 mW. The
rest of the power comes from the workload run's activity (section 10.2).

9 Timing and port budgets
=========================

9.1 Targets
-----------

Timing closes at SS, 0.63 V, 100 C with 5% OCV, a setup uncertainty of 30 ps
and a hold uncertainty of 8 ps, and hold closes at FF as well, in all modes
at all levels. The clock periods are those of table 6. SLVT cells make up at
most 35% of the cells of a level, and LVT is unrestricted. The ring handshake's
held address and data paths into the clk domain are bounded by a maximum delay
of one core period.

9.2 Port budgets
----------------

The two-cycle loop and the write path set the budgets of the queue
scheduler's ports, and the other partition ports are registered on the
partition side. Budgets count from the mean clock arrival at the level's
registers. Table 17 gives the input and output delays that the partition
constraints apply, at 1.111 ns and rounded to the nearest picosecond.

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 10 10

   * - Level
     - Ports
     - Rule
     - Input delay (ps)
     - Output delay (ps)
   * - mcs_qsched
     - nom_valid, nom_type, nom_bank, nom_row, nom_col
     - leave their register and reach the pin by 15% of the period
     - \
     - 944
   * - mcs_qsched
     - grant
     - arrives from the top's register by 40% of the period
     - 444
     - \
   * - mcs_qsched
     - sec_valid, sec_cmd, sec_wdata
     - front-end register to queue-scheduler register, arriving by 75%
       across up to about 330 um of top wire
     - 833
     - \
   * - mcs_qsched
     - wr_valid, wr_data
     - leave their registers and reach the pin by 60%, toward the top's DFI
       write-data register
     - \
     - 444
   * - mcs_qsched
     - all other ports
     - registered on the partition side, 50% for each level
     - 556
     - 556
   * - mcs_frontend
     - all ports
     - registered on the partition side, 50% for each level
     - 556
     - 556

The sector bus leaves the front end by 50% of the period and reaches the
queue schedulers by 75%, which leaves 278 ps for the north-strip wire. The top's
ports take the budgets of the requirements, listed in table 18. The
requirements set no budget for the scan ports, which take half of the 10 ns
shift period against the clock of their chain, as the partitions' scan ports
do.

=============================================== ============= ==================
Ports                                           Clock         Delay, in and out
=============================================== ============= ==================
dfi0\_ to dfi3\_, dfi\_                         clk           390 ps
fab\_                                           clk           550 ps
rdc\_                                           clk           500 ps
ring_in\_, ring_out\_, ring_node_id             ring_clk      4 ns
scan_in, scan_out, scan_en, test_mode           clk, ring_clk 5 ns
=============================================== ============= ==================

At speed, scan_en and test_mode are low, so no flop takes its scan input and
scan_out carries no functional value. The clk chains' scan ports are
therefore given nine core cycles in the functional and BIST modes. Every bench
run drives new data on scan_in at each clk edge and fails if scan_en or
test_mode rises while clk runs at speed.

Flat timing across both levels is checked by a project script in sta with
the netlist and SPEF of each level, in all modes and at both corners, because
the top's sign-off times the partitions by their Liberty views.

The top's port delays count from its own register nearest the mean clock
arrival at its own registers. In the top's sign-off the partitions are
macros, so their registers take no part in that mean. In the flat session
the top's constraints would pick the reference among the registers of every
level, so the cells that drive the partitions' register clock pins are
disabled while the constraints are read and enabled again before timing. The
flat run fails unless each clock's reference register is the one that the
top's sign-off chose in the same mode and corner.

This is the budget of table 18, not an easier one. The fabric, the PHY and
the ring see the top's ports and its clock tree, never a partition's
insertion delay. The reference register, the delays, the uncertainties and
the derates are those of the top's sign-off, and no path leaves the check.
Only the clock arrival at the reference register is computed anew, from the
flat parasitics. A reference among all levels' registers moves with the
partitions' trees and trades slack between setup and hold. At FF it fell on
a front-end register whose early clock arrival is 3.9 ps before that of the
top's reference (``wdat_data_q[163]``). That made every input's hold check
3.9 ps harder and its setup check easier (by 1.3 ps on the worst input), and
the outputs' checks the other way round.

10 Verification
===============

10.1 Reference model and protocol models
----------------------------------------

This specification and a transaction-level reference model in SystemVerilog
come before the RTL. For each accepted request the model predicts the
commands on each sub-channel, the write data with its check bits, and the
completion reports with their kinds. The order between different sectors is
free, and the scoreboard matches by sector and checks order only within a
sector.

Two Murphi models are checked before the scheduler RTL. The message model
covers requests, sectors, metadata misses and fills, the frequency-set switch,
the test freeze and the start after reset, at the smallest size at which
requests collide. A message that a state does not expect is an error in it.
The pair-loop model follows one pair's nominate, grant and update loop cycle by
cycle, with the queues, the age order, the predecessor pointers, the bank and
turnaround state, the metadata flag and the allocator, and only the stalls and
bypasses of section 2. Both check ownership, data, order and deadlock.
``make model`` runs them with rumur outside CI. A model that runs longer than
five minutes is cut down, and what it leaves out is recorded with its results.

Both models end with no error: the message model after 2,429,946 states in
20 s, the pair-loop model after 2,818,871 states in 34 s with two entries and
after 4,473,096 states in 103 s with three. Twenty runs, each with one rule
turned off, end in the expected error. The protocol-model description,
section 5, assigns a bench run to each of these counterexamples. The rules
that the models settled are part of this specification. They cover the pick
and its forwarding (section 2.4), the metadata window (section 2.5), the start
of a handshake (section 4.1), REF outside metadata windows and handshakes
(section 4.2), the guarded-entry age rule (section 4.3), a drain that does not
wait for fills (section 4.4) and the ring answers across resets (section
4.6). The three-entry run showed that the guarded entry can starve when tRAS
is below six cycles, so tRAS must be programmed to six or more. The bench's
refresh run covers a read guarded at a tRAS of six and checks that no PRE
reaches its bank while it waits (section 10.2). Programmed below six, the
same case still served the guarded read with its row opened once in the RTL,
so the bench keeps no run for it.

10.2 Bench runs
---------------

One self-checking top-level testbench, written from this specification and the
interface specification, serves all levels, and the partitions are tested
where they stand. Four checkers are on in each run. A DFI protocol checker
for each sub-channel checks the bank and sub-channel timings, the slot rules
of both modes, the REF interval and the write data four cycles after each WR
with its check bits. A scoreboard checks each command, write burst and
completion report against the reference model and finds nothing lost or added
once the run has drained. A reset checker fails any transfer accepted in reset
or before the release. A watchdog ends a hung run. Table 19 lists the runs and
the review findings that each covers (the design review, table 1).

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - Content
     - Findings
   * - workload
     - sustained row-hit reads after the metadata cache is warm, with
       ``FIGURE reads_per_kcycle N`` and the activity for power
     - O5
   * - mixed
     - random reads and writes with same-line collisions and bank conflicts,
       and a write, read and write to one sector with entry reuse, in
       standard mode
     - O2, O3
   * - writes
     - back-to-back 64-byte writes to one pair in efficiency mode, with each
       write burst checked, reads held behind a write whose beats come late,
       which fill the write-beat buffer to its last slot, and reads that fill
       the dispatch queue behind such a write, with the full queue beginning
       at each of its 16 slots in turn
     - O1
   * - misses
     - misses to more lines than the miss table holds, with row conflicts,
       fills under sustained traffic, a write that misses, credits at zero, a
       burst of misses that takes all 12 entries with every tag of their words
       read back, and the one-cycle fall of ``fab_req_ready`` after each fill
       in a row-hit stream
     - O4, O5, L4, R1
   * - fsp
     - a switch during a back-to-back write stream, within a bound, and an
       efficiency-mode change while frozen
     - L5
   * - core_reset
     - a core reset in mid-traffic, a short core reset during a ring write, a
       metadata read in flight at the reset whose late fill is discarded, and
       an access in the first cycle after the release
     - L2, L3, R5
   * - ring_reset
     - a ring reset in mid-traffic while the core keeps working, and a ring
       access in the first ring cycle after it
     - \
   * - bist
     - BIST start during traffic, a BIST_MODE write outside a drained test
       freeze, a switch during BIST, a clean run with
       ``FIGURE bist_cycles N``, traffic after BIST, BIST start refused while
       a fill is due or held under BIST_MODE, and a second run with a stuck
       bit that shows only at the last read of the run
     - L1, R4
   * - bist_fault
     - a stuck bit in each of the ten macros in turn, reported for that macro
       alone, and a stuck bit seen only by the last read of queue scheduler
       0's run, which QBIST must show from the first cycle of done
     - \
   * - refresh
     - a short tREFI with the REF interval checked under traffic, during
       metadata misses and while frozen, the age limit under a row-hit read
       stream with one old write, a read guarded at the minimum tRAS of six
       with no PRE of its bank while it waits, and a refresh drop
     - R2, R6, M2, A1, C2, C3
   * - start
     - START set late after a reset, nothing released before START and 1,024
       cycles, TIMING writes reaching both sets before START and the inactive
       set after
     - R3
   * - timing
     - both timing sets programmed with large, uneven values and read back
       after START and after a switch, the tightest gap of every spacing rule
       equal to its programmed value, no PRE held behind waiting activates, a
       lone write deep in the queue, an old write aged at depth, and a test
       freeze asked for during a switch
     - \

In the refresh drop, the PHY model holds a switch's handshake for 11.5
intervals of sub-channel 1, whose tREFI is 800 cycles. The queue schedulers of
sub-channels 0, 2 and 3 have tREFI of 1,060, 970 and 920 cycles, so 8, 11, 9
and 10 expiries fall inside the hold and every backlog reaches eight. The run
places each sub-channel's expiries from its own REF commands, and both ends of
the hold lie at least 150 cycles from an expiry, so exactly 0, 3, 1 and 2
refreshes are lost. The run checks QSTATUS.REFRESH_DROPPED in all four
sub-channels during and after the handshake, that it ignores a write of 0,
and that a write of 1 clears it in the written sub-channel alone. During the
drop the DFI checker counts each refresh beyond eight owed as lost, and its
count and the backlog served after the release must match the run's for
every sub-channel. At all other times a ninth refresh owed fails. The
guarded read waits behind row hits to another row of its bank with tRCD at 20
and tRAS at 6, so a PRE of its bank would be legal between its ACT and its RD
if the held-back set did not keep it out.

The bench's PHY model finishes a handshake that a core reset cuts, and the
core_reset run cuts a switch's handshake and checks that the block waits for
the late answer before its start handshake (M1). The DFI checker fails a REF
during a handshake or inside a metadata window (M2) in every run. The overload
throughput of the age limit (table 9) was measured on the queue-scheduler
core alone and is not a bench run.

The throughput target is 1,000 accepted 64-byte reads per 1,000 cycles,
measured by the workload run over a steady window with no refresh and no
fills. Refresh costs each sub-channel about tRFC / tREFI of its time, 7% at the
reset values, and the front end stops when any one queue is out of credits,
so the long-run rate under refresh is lower than the figure. The BIST run's
length is printed as ``FIGURE bist_cycles N`` and is held to 10,000 cycles,
and BIST_CYCLES must read exactly 5,126 after every run (section 5).

10.3 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured for each partition
and for the top. It runs the bench on the RTL and on the netlists, coverage
and mutants, equivalence, clock-domain crossings, timing in all modes at both
corners with extracted parasitics, port budgets, electrical limits,
placement, routing, antennas, the power grid, static IR drop, DRC and LVS.
Project scripts cover the rest:

- a scan shift simulation through every chain
- a short four-state simulation in Icarus, in which no control output is
  unknown after reset
- flat timing across both levels (section 9.2)
- a target check of each level (utilization, channel widths, SLVT share,
  keep-outs, pin sides, macro and partition orientation, chains and routing
  layers), on the placed design in CI and on the routed one at sign-off
- the scan-chain map and the map of SRAMs to BIST controllers
- a BIST simulation of the final netlists of all levels together

The bench runs each level's netlist with the other levels as RTL, so the
BIST simulation is the one run in which the top's final netlist meets the
final netlists of the front end and of the queue scheduler, the latter in
all four instances. It adds the bench's SRAM and clock-gate models and the
kit's cell models and runs in Icarus with the scan inputs at their
functional values. Over the ring it sets CTRL.START, waits for the release,
sets TEST_FREEZE and then BIST_MODE, starts BIST, and reads BIST_RESULT,
BIST_CYCLES, FBIST and each QBIST. BIST_CYCLES must equal the figure of the
bench's bist run on the RTL and be at most 10,000, and each partition's
status must agree with its bits of BIST_RESULT. Two more runs hold one read
bit of one word at 0, bit 19 of word 173 in the front end's 256x32 and bit
201 of word 42 in the 64x256 of u_qsched3, and each must report that macro
alone as failed. ``make bist-gl`` runs all three and writes the result of
each macro with its instance and controller.

CI runs the lock, design, bench and coverage checks, mutants at the top, the
early sign-off of each level, the flow of mcs_qsched through global placement,
the target check on its placed design and the four-state check on every
landing. ``make signoff`` rebuilds all levels from a clean checkout to
GDS and runs the full sign-off and the scripts outside CI.

10.4 RTL freeze
---------------

The RTL is frozen at commit 958c572, whose last change packed the queue
scheduler's timing sets so that the final netlist can be paired with the RTL
register by register (run r09). Coverage is 100% of lines and branches in
both partitions and 99.8% at the top, with one reasoned exclusion. The
outlines measured on the routed databases at the freeze are goals of each
level's sign-off configuration, so that a later change cannot grow them.
Table 20 gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Outline (um)
     - Core
   * - mcs_qsched
     - 143.3 x 102.6
     - 14,172 um2
   * - mcs_frontend
     - 91.04 x 102.6
     - 8,922 um2
   * - mcs_top
     - 700.24 x 135.6
     - the partition row, a 9 um south strip and a 24 um north strip

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and its commit message gives that reason. One change has been
made since, for review finding C2: commit 2ef2932 adds
QSTATUS.REFRESH_DROPPED (section 4.2), a sticky bit and its clear in the
queue scheduler's status register, and counts an expiry that falls in the
cycle of a REF grant. The outlines stay as in table 20 (runs 15 and 16).
