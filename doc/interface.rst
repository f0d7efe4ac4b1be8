.. ============================================================================
.. interface.rst : ports, registers and ordering rules of mcs_top
.. ============================================================================

==========================================
Pontedera-MCS interface specification
==========================================

1 Overview
==========

Pontedera-MCS takes 64-byte requests from the fabric and serves them from two
LPDDR6 channels, organised as four 12-bit sub-channels. Every port of mcs_top
is synchronous to ``clk`` (900 MHz) except the register ring, which runs on
``ring_clk`` (100 MHz). Every data port is registered inside the block. A
transfer on a valid and ready pair takes place on a rising edge of ``clk`` at
which both are high.

This document gives what is seen at the ports and in the registers, in enough
detail to verify the block from outside. Wherever two requests can meet on
one address or resource, the outcome is stated, or the order is stated to be
free.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The ports below have no budget of their own. ``rst_n`` and ``ring_rst_n`` are
asserted asynchronously and released synchronously inside the block. Each
must be held low for at least 16 cycles of its own clock with that clock
running.

=============== ===== ===== =====================================================
Port            Dir   Width Description
=============== ===== ===== =====================================================
clk             in    1     core clock, 1.111 ns
rst_n           in    1     core reset, active low
ring_clk        in    1     register-ring clock, 10 ns, asynchronous to clk
ring_rst_n      in    1     ring reset, active low
test_mode       in    1     1 in scan test, 0 in functional use and BIST
scan_en         in    1     scan shift enable
scan_in         in    104   scan chain inputs, one a chain
scan_out        out   104   scan chain outputs, one a chain
=============== ===== ===== =====================================================

2.2 Fabric requests (north edge)
--------------------------------

A request is a 96-bit command. A write request is followed by its two write
beats on ``fab_wdat_*``, in the order in which write commands were accepted.
A beat is never accepted before its command. ``fab_req_ready`` and
``fab_wdat_ready`` are registered outputs. An offer on either port may be
changed or withdrawn before it is accepted. Requests accepted after a write,
reads to other sectors included, wait in the block until both beats of that
write have arrived. The fabric must therefore send the beats of every write
without waiting for the completion of a later request.

=============== ===== ===== =====================================================
Port            Dir   Width Description
=============== ===== ===== =====================================================
fab_req_valid   in    1     a command is offered
fab_req_ready   out   1     the block accepts a command on this edge
fab_req_cmd     in    96    command, fields in table 1
fab_wdat_valid  in    1     a write beat is offered
fab_wdat_ready  out   1     the block accepts a beat on this edge
fab_wdat_data   in    256   beat 0 holds bytes 0 to 31 of the line, beat 1 bytes 32 to 63
=============== ===== ===== =====================================================

Table 1 gives the fields of ``fab_req_cmd``. Bits 95 to 47 are reserved. They
are ignored by this revision and should be driven with zero.

========= ======= ==========================================================
Bits      Field   Meaning
========= ======= ==========================================================
26:0      line    line address, byte address bits 32:6
27        write   1 for a write, 0 for a read
31:28     tag     allocation tag, checked against the line's metadata on reads
46:32     id      request ID, returned with each read sector
95:47     \-      reserved
========= ======= ==========================================================

Table 2 gives the address map of a line. Both sectors of a line go to the two
sub-channels of one pair, at the same bank, row and column. Consecutive lines
alternate between the pairs.

============ =========== ==================================================
Line bits    Byte bits   Meaning
============ =========== ==================================================
\-           5           sector, selects the sub-channel within the pair
0            6           pair (sub-channels 0 and 1, or 2 and 3)
6:1          12:7        column, in 32-byte units
10:7         16:13       bank
26:11        32:17       row
============ =========== ==================================================

Sector s of a line in pair p goes to sub-channel 2p + s.

2.3 Read completion and metadata fill (north edge)
--------------------------------------------------

Each sub-channel has one completion lane with no back-pressure. Lane n
reports every read command issued on sub-channel n, so the sector of the line
is n mod 2. The report appears on the lane exactly two cycles after the read
command appears on the DFI command port.

================ ===== ===== ==================================================
Port             Dir   Width Description
================ ===== ===== ==================================================
rdc_valid        out   4     lane n reports a read, bit n
rdc_id           out   60    lane n at bits 15n+14 to 15n: request ID, or miss-table index for a metadata read
rdc_kind         out   8     lane n at bits 2n+1 to 2n: kind, table 3
rdc_fill_valid   in    1     a metadata fill is offered, always accepted
rdc_fill_index   in    4     miss-table index from the metadata read's report
rdc_fill_data    in    64    bits 63:0 of the metadata read's data
================ ===== ===== ==================================================

Table 3 gives the completion kinds.

===== ============= ============================================================
Code  Kind          Meaning
===== ============= ============================================================
0     tag ok        data read, the request's tag equals the cached allocation tag
1     tag fail      data read, the tags differ
2     unchecked     data read, the line's metadata was not cached at lookup
3     metadata      metadata read, rdc_id holds the miss-table index in bits 3:0 and zero above
===== ============= ============================================================

Metadata is 4-bit allocation tags, 16 lines to a 64-bit word. The word that
covers a line lies in bits 63:0 of column 60 + (column bits 5:4) of the same
pair, bank and row, on sub-channel 2p + (row bit 0). Within the word, the tag
of the line with column c lies at bits 4(c mod 16) + 3 to 4(c mod 16).

The metadata cache is direct mapped with 256 sets. The set of a line is
{column bits 5:4, bank, pair, row bit 0}, and the cache tag is row bits 15:1.

The read-return block must send the fill of a metadata read within 512 cycles
of its report on ``rdc_*``. A request to a line of the filled word sees the
fill if it was accepted from the cycle before the fill on, and not if it was
accepted earlier. A request to a line of the word that the fill replaces still
hits that word if it was accepted no later than two cycles after the fill. A
request accepted later may hit that word or miss, up to four cycles after the
fill, or longer while other fills are waiting to be written into the cache. A
fill that arrives while CTRL.BIST_MODE is 1 is held in its miss-table entry
and written once BIST_MODE is cleared.

2.4 DFI command and write data (south edge)
-------------------------------------------

Each sub-channel n has one command port and one write-data port. Every field
is registered. The ports lie in PHY order, sub-channel 0 westmost.

===================== ===== ===== ==============================================
Port                  Dir   Width Description
===================== ===== ===== ==============================================
dfiN_cmd_valid        out   1     a command is on the port
dfiN_cmd_type         out   3     command, table 4
dfiN_cmd_bank         out   4     bank
dfiN_cmd_row          out   16    row, for ACT
dfiN_cmd_col          out   6     column, for RD and WR
dfiN_cmd_target       out   1     sub-channel within the pair that the command is for
dfiN_wrdata_valid     out   1     write data is on the port
dfiN_wrdata           out   288   bits 255:0 sector data, 287:256 check bits
dfi_init_start        out   1     frequency-set or initialisation handshake request
dfi_init_complete     in    1     PHY handshake answer
dfi_frequency         out   1     frequency set that the handshake selects
===================== ===== ===== ==============================================

Table 4 gives the command codes.

===== ====== ===================================================
Code  Name   Fields used
===== ====== ===================================================
1     ACT    bank, row
2     RD     bank, column
3     WR     bank, column
4     PRE    bank
5     PREA   none
6     REF    none (all-bank refresh)
===== ====== ===================================================

In standard mode sub-channel n drives port n, with ``dfiN_cmd_target`` equal
to n mod 2. Sub-channel 2p may issue only on even cycles and sub-channel
2p + 1 only on odd cycles. Cycle 0 is the first cycle in which
``fab_req_ready`` can be high after the release that follows a core reset.
The PREA of the start sequence comes before that cycle and keeps no parity. In efficiency
mode both sub-channels of pair p issue on port 2p, ``dfiN_cmd_target`` names
the sub-channel, and port 2p + 1 carries no command. In either mode a
sub-channel issues at most one command in any two consecutive cycles.

The data of a WR command appears on the write-data port of its target
sub-channel exactly four cycles after the command appears on its command port.
Bits 287:256 hold four (72,64) check bytes, byte k covering data bits
64k + 63 to 64k. Check byte k is computed from the 64 data bits d[63:0] as
follows. The data bits fill the positions 1 to 71 of a codeword that are not
powers of two, in rising order (d[0] at position 3). Check bit i, for i from 0
to 6, is the exclusive OR of the data bits whose position has bit i set.
Check bit 7 is the exclusive OR of all 64 data bits and check bits 0 to 6.
Check bit i of byte k lies at bit 256 + 8k + i of the port.

The handshake is four-phase. The block drives ``dfi_frequency`` and raises
``dfi_init_start``, only while ``dfi_init_complete`` is high. The PHY lowers ``dfi_init_complete``, switches, and raises
it again. On that rising edge the block lowers ``dfi_init_start``.

2.5 Register ring (west edge)
-----------------------------

The ring is a chain of nodes that moves one flit a ``ring_clk`` cycle. The
node forwards every flit that is not a request to its own ``ring_node_id``
one cycle later, unchanged. It takes a request to its own ID off the ring and
later puts a response onto it, in its place or in the first empty slot.

================ ===== ===== ==================================================
Port             Dir   Width Description
================ ===== ===== ==================================================
ring_in_valid    in    1     a flit arrives
ring_in_flit     in    54    flit, table 5
ring_out_valid   out   1     a flit leaves
ring_out_flit    out   54    flit, table 5
ring_node_id     in    4     this node's ID, a static strap
================ ===== ===== ==================================================

Table 5 gives the flit fields.

======= ======= ========================================================
Bits    Field   Meaning
======= ======= ========================================================
31:0    data    write data, or read data in a response
47:32   address register address, section 3
49:48   type    0 read request, 1 write request, 2 response, 3 error response
53:50   node    target node of a request, or the responding node
======= ======= ========================================================

A response keeps the request's address. A write response carries zero data.
The node handles one request at a time. A request to this node that arrives
while one is in progress is answered at once with an error response, and is
not executed. An access to an address that section 3 does not list is
answered with an error response. A write to a read-only register is ignored
and answered with a response.

3 Registers
===========

Registers are 32 bits wide and addressed by a 16-bit index. Bits not listed
read as zero and are ignored on writes. All registers lie in the core domain.

3.1 Top registers
-----------------

========= ============= ====== ==================================================
Address   Name          Access Description
========= ============= ====== ==================================================
0x0000    CTRL          RW     control, table 6
0x0001    COMMAND       W      commands, table 7, reads as zero
0x0002    STATUS        R/W1C  status, table 8
0x0003    BIST_RESULT   R      bit k set when macro k failed its last run, table 12
0x0004    BIST_CYCLES   R      clk cycles of the last BIST run, start to last done
========= ============= ====== ==================================================

Table 6 gives the CTRL fields.

==== ============ ===== ===============================================================
Bit  Field        Reset Meaning
==== ============ ===== ===============================================================
0    START        0     set by software once the timing sets are written; starts the release after reset; later writes have no effect until the next core reset
1    EFFICIENCY   0     command-bus mode, 1 for efficiency mode; a write changes it only before the first release or while STATUS.TEST_FROZEN is 1
2    TEST_FREEZE  0     test freeze request; a clear takes effect only while BIST_MODE is already 0 and no BIST run is busy
3    BIST_MODE    0     selects the BIST collars; a write changes it only while STATUS.TEST_FROZEN is 1 and no BIST run is busy
==== ============ ===== ===============================================================

Table 7 gives the COMMAND bits.

==== ============ ===============================================================
Bit  Field        Meaning
==== ============ ===============================================================
0    FSP_SWITCH   switch to the other frequency set; refused unless the block is released and no BIST run is busy
1    BIST_START   start BIST on all ten macros; refused unless STATUS.TEST_FROZEN, BIST_MODE, an empty miss table and no run busy
==== ============ ===============================================================

Table 8 gives the STATUS fields.

==== =============== ======================================================================
Bit  Field           Meaning
==== =============== ======================================================================
0    RELEASED        traffic is accepted
1    FROZEN          the fabric ports are held: reset, switch or test freeze
2    TEST_FROZEN     a test freeze has drained the block
3    SWITCH_BUSY     a frequency-set switch is running
4    BIST_BUSY       a BIST run is busy
5    BIST_DONE       the last BIST run finished, cleared at BIST start
6    FSP             active frequency set
7    BIST_REFUSED    a BIST start was refused, sticky, write 1 to clear
8    SWITCH_REFUSED  a switch was refused, sticky, write 1 to clear
==== =============== ======================================================================

3.2 Partition registers
-----------------------

Address 0x1000 + 256 x partition + register reaches a partition over the
block's configuration chain. Partition 0 is the front end, partitions 1 to 4
are the queue schedulers of sub-channels 0 to 3, and partition 15 writes all
four queue schedulers at once (reads of partition 15 are answered with an
error response).

Table 9 gives the queue-scheduler registers.

=========== ============== ====== ==================================================
Register    Name           Access Description
=========== ============== ====== ==================================================
0x00-0x0C   TIMING[k]      RW     timing parameter k of the inactive set, in clk cycles, bits 11:0
0x10-0x1C   ACTIVE[k]      R      timing parameter k of the active set
0x20        QSTATUS        R/W1C  bits 6:0 occupied entries, bit 7 all banks closed, bit 8 REFRESH_DROPPED
0x21        QBIST          R      bit 0 busy, bit 1 done, bit 2 64x64 failed, bit 3 64x256 failed
=========== ============== ====== ==================================================

QSTATUS.REFRESH_DROPPED is set when a refresh falls due with 8 already owed
and is lost (specification, section 4.2). It is sticky, and a write of 1 to
bit 8 clears it. The other QSTATUS bits ignore writes.

A write to TIMING[k] reaches only the inactive set. From a core reset until
CTRL.START is set, it reaches both sets. A read returns the inactive set.

Table 10 lists the timing parameters with their reset values, in cycles of
clk.

=== ======= ===== =================================================================
k   Name    Reset Rule
=== ======= ===== =================================================================
0   tRCD    16    ACT to RD or WR, same bank
1   tRP     16    PRE or PREA to ACT, same bank
2   tRAS    38    ACT to PRE, same bank, at least 6
3   tRRD    7     ACT to ACT, any two banks of the sub-channel
4   tFAW    18    window holding at most four ACT of the sub-channel
5   tCCD    2     column command to column command, sub-channel
6   tRTW    10    RD to WR, sub-channel
7   tWTR    12    WR to RD, sub-channel
8   tWR     17    WR to PRE, same bank
9   tRTP    7     RD to PRE, same bank
10  tRFC    252   REF to any command of the sub-channel
11  tREFI   3510  mean interval between REF commands of the sub-channel
12  AGE     512   waiting time after which an entry is served first, section 4.2, at least 64
=== ======= ===== =================================================================

Table 11 gives the front-end registers.

=========== ============== ====== ==================================================
Register    Name           Access Description
=========== ============== ====== ==================================================
0x00        FSTATUS        R      bits 3:0 miss-table entries in use, bit 4 no request in the front end's pipeline or queue
0x01        FBIST          R      bit 0 busy, bit 1 done, bit 2 256x64 failed, bit 3 256x32 failed
=========== ============== ====== ==================================================

Table 12 numbers the macros in BIST_RESULT.

=== ============================ ==================
Bit Macro                        Controller
=== ============================ ==================
0   metadata data, 256x64        u_frontend
1   metadata tags, 256x32        u_frontend
2   payload, sub-channel 0       u_qsched0
3   write data, sub-channel 0    u_qsched0
4   payload, sub-channel 1       u_qsched1
5   write data, sub-channel 1    u_qsched1
6   payload, sub-channel 2       u_qsched2
7   write data, sub-channel 2    u_qsched2
8   payload, sub-channel 3       u_qsched3
9   write data, sub-channel 3    u_qsched3
=== ============================ ==================

4 Operation
===========

4.1 Start after reset
---------------------

After a core reset the block is frozen. Both timing sets take every write.
Software writes the timing sets and sets CTRL.START. The block then waits
until at least 1,024 cycles have passed since the reset ended and
``dfi_init_complete`` is high, issues PREA on every sub-channel, which closes
any row that the reset left open, runs the DFI handshake for set 0 and
releases traffic. Fills that arrive in those first 1,024 cycles are
discarded. CTRL.EFFICIENCY can be written until this first release, and later
only in a drained test freeze.

4.2 Requests and scheduling
---------------------------

Each sector is queued by its sub-channel. A queued sector issues when its data
is in, its bank and sub-channel timings allow it and every older request to
the same 32-byte sector has issued. Among eligible sectors, the oldest row hit
issues first, else the oldest sector's ACT or PRE. Requests to one 32-byte
sector issue in the order in which they were accepted. Requests to different
sectors may issue in any order.

A sector that has waited longer than AGE cycles is served before commands
that would delay it. It is marked aged after more than AGE and at most
5 × ⌈AGE / 4⌉ cycles of waiting (5 cycles when AGE is 0, 640 at the reset
value). The aged sectors of a sub-channel are served one at a time, oldest
first. While the sector being served has its data in, no other sector's
command that would delay its next command is issued. For a column command
these are column commands of the other direction and PRE of its bank, for
PRE the column commands to its bank, and for ACT every ACT. Its own ACT or
PRE goes ahead of other sectors' row hits. The held commands follow the state
of the sector's bank about five cycles late. Refresh still comes first, and a
command already chosen before the sector was aged may issue ahead of it.

Each sub-channel issues REF once every tREFI cycles on average, from the end
of the start handshake on, also while the block is frozen. A changed tREFI
takes effect from the next expiry. A sub-channel first closes its open banks
with PRE, and issues no other command for tRFC cycles after REF. No REF is
issued between a metadata read and its data command, nor from the PREA of a
switch until the end of its handshake. Refreshes held back in that time are
issued after it, at most eight being owed.

Every request looks up the metadata cache. A hit checks a read's tag and
reports tag ok or tag fail. A miss reports its data reads as unchecked and
issues one metadata read, which the owning sub-channel issues in the same
row-open window as the sector's data command and ahead of it. A miss to any
line of a metadata word whose read is pending issues no second metadata read.
The metadata read reports the miss-table index in ``rdc_id``. Its fill writes
the cache.

4.3 Where requests meet
-----------------------

Table 13 states the outcome wherever requests meet on one address or resource.

============================================================ ==================================================================================================================
Case                                                         Outcome
============================================================ ==================================================================================================================
two requests to one 32-byte sector                           issue in acceptance order, reads and writes alike
requests to different sectors                                order is free
a miss to any line of a word whose metadata read is pending  no second metadata read, the sector is unchecked
a fill against lookups of the filled word                    a request accepted from the cycle before the fill on sees the filled tags, an earlier one does not
a fill against lookups of the word that it replaces          a request accepted up to two cycles after the fill hits the old word, a later one may hit it or miss (section 2.3)
a fill to an index that is not waiting                       discarded
a write to a metadata column against lookups of its word     lookups see the written tags only once the word has been filled from a metadata read issued after the write
a write beat against a granted write's read                  the read goes first, the beat is stored one cycle later, data stays correct
a ring access during a core reset                            error response, not executed
a ring access raised across a core reset                     error response, not executed, unless answered before the reset
BIST start during traffic                                    refused, STATUS.BIST_REFUSED
a switch requested during BIST                               refused, STATUS.SWITCH_REFUSED
BIST_MODE written outside a drained freeze                   ignored
both sub-channels of a pair nominate together                round robin, each gets half of the slots
============================================================ ==================================================================================================================

4.4 Frequency-set switch
------------------------

COMMAND.FSP_SWITCH freezes the block. ``fab_req_ready`` falls in the next
cycle, and ``fab_wdat_ready`` falls once every accepted write has both beats.
The front end and the queues drain, PREA is issued on every sub-channel, the
DFI handshake runs for the other set, the active set changes and traffic is
released. The sequence ends within 2,000 cycles of a drained queue.

4.5 Test freeze and BIST
------------------------

CTRL.TEST_FREEZE runs the freeze and drain steps of a switch and then holds
the block. STATUS.TEST_FROZEN then reads 1. A start or switch that ends while
TEST_FREEZE is set completes its handshake, and a switch its set change, but
traffic is not released. The block then holds in the test freeze with
STATUS.TEST_FROZEN at 1. BIST_MODE can then be set, and BIST_START runs
March C- with a solid and a checkerboard background on all ten macros at once.
The run takes 5,120 cycles and at most 10,000. Each macro's pass or fail is in
BIST_RESULT. A queue scheduler finishes its own run after 1,280 cycles, and
from the first cycle in which its QBIST shows done, the failed bits hold the
result of its whole run, the last compare included. At the end of every run
the metadata cache is emptied, so the first lookups after it miss. Software
clears BIST_MODE and then TEST_FREEZE to release traffic.

4.6 Reset of one clock domain alone
-----------------------------------

A core reset alone clears every core register. ``fab_req_ready`` and
``fab_wdat_ready`` are low from the fourth ``clk`` edge after ``rst_n`` falls.
A command can still appear on a DFI port in the cycle after the fourth edge,
and none appears from the fifth. Commands already on a DFI port complete with
their write data and their completion report. The ring keeps passing flits and
answers accesses to core registers with an error response. A request that the
ring had raised before the reset and that the core had not answered is
answered with an error response, and it is not executed unless a partition
access was already under way. An answer that the core gave before the reset
reaches the ring unchanged. No access completes after the reset. No fabric
port accepts a transfer until the release of section 4.1. The DRAM gets no
refresh between a core reset and the end of the start handshake.

A ring reset alone clears the ring node. ``ring_out_valid`` is low from the
third ``ring_clk`` edge after ``ring_rst_n`` falls, an access in progress is
lost, and the core keeps serving traffic. The node takes flits again from the
third ``ring_clk`` edge after ``ring_rst_n`` rises.
