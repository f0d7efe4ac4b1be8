.. ============================================================================
.. models.rst : Murphi models of the scheduler protocol
.. ============================================================================

====================================
Pontedera-MCS protocol models
====================================

1 Models
========

The ordering, ownership and progress rules of the block are checked by two
Murphi models in ``model/``. The message model follows requests, sectors,
metadata misses and fills, the sequencer and the register ring as messages
between units. The pair-loop model follows one sub-channel pair cycle by
cycle through the nominate, grant and update loop of the architecture plan,
section 4.2. Both are the smallest configurations in which requests meet on
one sector, one miss-table entry, one metadata word, one bank and one command
bus.

Each model is turned into C by Rumur, compiled with ``cc -O2 -mcx16`` and run
on four threads. Table 1 gives the size of each run.

============== ================ ============ ========== ========= ==============
Model          File             State bits   States     Time      Progress check
============== ================ ============ ========== ========= ==============
Message        mcs_messages.m   142          2,429,946  18 s      stuck state
Pair loop      mcs_pair_loop.m  186          11,713,671 104 s     bounded wait
============== ================ ============ ========== ========= ==============

Both runs end with no error. The times were measured on the project's build
machine while other jobs were running, and are below the limit of 300 s that
the Makefile enforces.

2 Message model
===============

2.1 Contents
------------

The model holds one sub-channel pair and the parts of the block that send
messages to it. Table 2 gives its sizes.

===================== ===== ==================================================
Item                  Size  Note
===================== ===== ==================================================
Requests in flight    2     read or write, either line, in any order
Lines                 2     one row of one bank, two column groups
Metadata words        2     one per line, sharing one line of the cache
Miss-table entries    2
Queue entries         2     per sub-channel, with predecessor pointers
Sub-channels          2     both sectors of every line
===================== ===== ==================================================

Both metadata words are read on the same sub-channel, so two metadata reads
meet on one sub-channel and one row window. A request is looked up and split
into its two sectors in the step that accepts it. Each sector then issues on
its own, first its metadata read when it carries the fetch and then its data
command, opening the bank when it is closed.

The sequencer runs the start after reset (timing writes, CTRL.START, the
1,024-cycle fill discard window, the DFI handshake for set 0 and PREA), the
frequency-set switch (freeze, drain, PREA, handshake, set change, release),
the test freeze and BIST. The PHY answers the four-phase DFI handshake and
records the frequency set that it switched to. Refresh closes the bank of the
metadata sub-channel at any time after the first release.

Software writes the timing sets and CTRL.START over the ring with the
request and acknowledge handshake in its phases, and then writes any control
bit or command at any time. A core reset can fall between any two steps, and
a ring reset can drop an access in progress. Metadata reads issued before a
core reset return their fills afterwards.

2.2 Checks
----------

Table 3 lists what the model checks. An unexpected message is reported where
it arrives.

============= ================================================================
Kind          Check
============= ================================================================
ownership     a miss-table entry serves one line, and no two entries serve the same line
ownership     a fill in flight belongs to a waiting entry of its own line
ownership     a fill completes only the entry of the line it was read for
ownership     after the discard window no fill arrives for an entry that is not waiting
data          every cache hit returns the metadata of its own line, also after BIST
order         requests to one sector issue their data commands in acceptance order
order         a data command lies in the row window of its metadata read
bank          no ACT reaches a bank that is open, also after a core reset
sequencing    traffic is released only after CTRL.START, with written timings
sequencing    traffic is released at the frequency set the PHY runs at
sequencing    BIST_MODE is set only in a drained test freeze, and BIST runs with an empty miss table
deadlock      with inputs stopped, every request, fill, miss and ring access completes
============= ================================================================

Deadlock is found as a state without successor. A ghost rule stops the
fabric, software, refresh and resets at any point, after which only the
block, the PHY, the fill return and the write beats that the fabric still owes
can move. Every state reached that way must drain to a quiet state, in which
the block is released, test-frozen or waiting for CTRL.START with nothing left
in flight. No internal step of the model can repeat without an input, so a
state that cannot drain has no successor.

2.3 Left out
------------

The model leaves out the other pair, the tags and completion kinds, the
front-end pipeline and the same-cycle bypass of a fill against a lookup, and
the lookup slot that a fill takes. The credits and the miss-table threshold
on ``fab_req_ready`` are left out because two requests can neither exhaust a
two-entry queue nor overflow a two-entry miss table. Both beats of a write
arrive in one step. The bank is one open bit per sub-channel without timing,
and refresh is modelled on the metadata sub-channel alone, without tREFI and
tRFC. Software accesses after the start program take one step. The BIST run
is one step that scrambles the metadata arrays.

3 Pair-loop model
=================

3.1 Contents
------------

The model holds both sub-channels of one pair. Each has a two-entry queue
with the fields of the plan (line, write, data-ready bit, metadata flag and
same-sector predecessor pointer), the upper triangle of its age matrix, one
bank with its state machine, row and row-hit bits, the sub-channel turnaround
timers, the nominee register and the grant register. The allocator keeps the
round-robin state, the command-bus mode and, in standard mode, the slot
parity. Each line lies in its own row, and its metadata is read on the
sub-channel given by row bit 0.

One rule is one clock edge. A request can arrive on every edge while both
queues have a free entry, and brings one sector to each sub-channel of the
pair. Write beats and the expiry of the age counter are events between edges.
The mode changes only while the pair is empty. Table 4 gives the loop as the
model runs it, for a command granted at edge G.

======== ==================================================================
Edge     Step
======== ==================================================================
G - 1    the nominee register holds the command, and the allocator decides
G        the grant and the DFI command register are loaded
G to G+1 the pick runs with the nominee masked and its effects forwarded
G + 1    bank state, timers and entry are updated, the pick becomes the nominee
G + 2    no grant to this sub-channel
======== ==================================================================

Every timer counts the edges until its command class is legal on the DFI
port. A pick in cycle k is legal when its command is legal at edge k + 2, the
first edge at which it can be granted. Table 5 gives the timing values. They
are small and keep tRAS above tRCD, tWTR above tRTW and tWR above tRTP, as
the reset values do. Every value above two makes the forwarding matter.

====== ===== ====== ===== ====== ===== ====== ===== ====== =====
tRCD   3     tRP    3     tRAS   4     tRTW   3     tWTR   4
tRTP   2     tWR    3     tCCD   2
====== ===== ====== ===== ====== ===== ====== ===== ====== =====

3.2 Checks
----------

A checker on the DFI port of each sub-channel keeps the bank and the edges
since each command, independently of the scheduler. Table 6 lists what the
model checks.

============= ================================================================
Kind          Check
============= ================================================================
bank          ACT only to a closed bank after tRP, PRE only to an open bank after tRAS, tRTP and tWR
bank          a column command only to the open row, after tRCD
turnaround    tCCD, tRTW and tWTR between column commands of a sub-channel
order         no data command while an older entry of the same sector waits
order         no PRE between a metadata read and its data command
loop          no sub-channel is granted on two consecutive edges
tables        every row-hit bit equals the compare of its entry with its bank
tables        a nominee always has its entry
deadlock      an aged oldest entry issues within five grants of its sub-channel
deadlock      an aged sub-channel waits at most four edges without a grant
============= ================================================================

Deadlock and starvation are checked as a bound. The age counter may expire
on any edge, which covers every value of AGE. From then on the sub-channel
grants at most five commands up to and including the aged entry's data
command (the nominee already registered, PRE, ACT, the metadata read and the
data command), and no two grants lie more than five edges apart. Both bounds
are tight, because either check fails with four in place of five. One
sub-channel is aged at a time, and the model is symmetric in the two
sub-channels.

3.3 Left out
------------

The model has one bank per sub-channel, so tRRD and the four-activate window
are not checked. Refresh, the write-data port with its holding register, the
completion report and the frequency-set switch are left out. More than one
write beat may arrive per cycle, which only widens the behaviours checked.
The arrival order check reads the model's own age matrix.

4 Rules settled by the models
=============================

The models rely on the rules below, and the RTL must follow them. Rules 1 to
8 are internal to the queue scheduler and the allocator. Rules 9 to 16 are
seen at the ports or registers.

1. A pick in cycle k selects only commands that are legal at edge k + 2. The
   queue scheduler's timers are loaded on the edge after the DFI command, with
   the rule's value less one.
2. The pick of the cycle after a grant sees the granted nominee's effects on
   the bank state, the row, the row-hit bits and the sub-channel timers.
3. The same-sector predecessor pointer is taken from the table before the
   edge, so it may name an entry that leaves on that edge. A predecessor counts
   as issued when its entry is empty or holds a younger request.
4. An entry written on the edge at which its bank changes state compares its
   row against the new state.
5. After its metadata read is granted, an entry stays nominated. The
   nomination is valid only once the data command meets the bank and
   sub-channel timers, and the sub-channel issues nothing else in between.
6. While the oldest entry is aged, the pick considers that entry alone. A
   nomination already registered is granted first.
7. When both sub-channels of a pair nominate in efficiency mode, the allocator
   grants the one it did not grant last. It never grants a sub-channel on two
   consecutive edges.
8. The drain of a switch or a test freeze waits for the queues and not for
   outstanding fills. Fills are accepted in every state.
9. The sequencer raises ``dfi_init_start`` only while ``dfi_init_complete``
   is high, so that a handshake cut by a core reset ends before the next one
   begins.
10. REF is not issued while ``dfi_init_start`` is high or
    ``dfi_init_complete`` is low, nor on a sub-channel whose metadata read
    waits for its data command.
11. Between a metadata read and the data command it serves, the sub-channel
    issues no other command.
12. The release after a core reset waits for CTRL.START and for the end of the
    1,024-cycle discard window. With fills returned within 512 cycles, every
    fill that arrives after the window finds its entry waiting for its line.
13. A ring request found raised when the core leaves reset is answered with an
    error response, also when the core had executed it before the reset.
    Software repeats the access.
14. A ring reset drops the access in progress without a response, and the
    core side returns to idle once the request is low. Software repeats the
    access.
15. ``fab_wdat_ready`` stays high in a freeze until every accepted write has
    both beats.
16. BIST_MODE changes only in a drained test freeze with no BIST run busy, and
    the metadata valid bits are cleared at the end of every run.

5 Counterexamples
=================

Each rule is checked by switching it off and running the model again, which
must end in an error. Table 7 gives the check that fails first, a summary of
the shortest trace, and the bench run that covers the case. Every run stops
within 3 s.

=================================== ======================================= ============================================================== ==========
Rule switched off                   Check that fails                        Trace                                                          Bench run
=================================== ======================================= ============================================================== ==========
message, predecessor younger (3)    deadlock                                a read and a write to one sector, the read issues, a new read  mixed
                                                                            reuses its entry, and the write and the new read wait for each
                                                                            other
message, beats before freeze (15)   deadlock                                a write is accepted without its beats, FSP_SWITCH freezes both fsp
                                                                            fabric ports, and the drain never ends
message, metadata lock (10)         data command outside its row window     a metadata read issues, REF closes the row, and the data       refresh
                                                                            command follows
message, fill discard (12)          fill completes an entry of another line a metadata read for line A is on the port at a core reset, a   core_reset
                                                                            miss for line B takes the same entry after release, and the
                                                                            old fill completes it
message, CTRL.START (12)            released with unwritten timings         the block releases after reset before software has written a   start
                                                                            timing set
message, stale ring error (13)      released with unwritten timings         a CTRL.START write is executed, a core reset follows before    core_reset
                                                                            the ring side takes the response, and the core executes it
                                                                            again after reset, ahead of the timing writes, which then
                                                                            reach only the inactive set
message, handshake waits (9)        released at another frequency set       a core reset cuts a switch handshake to set 1, the handshake   core_reset
                                                                            for set 0 starts while the PHY is still switching, and the
                                                                            PHY's late answer ends it
message, BIST clears cache (16)     cache holds another line's metadata     a line is cached, a BIST run scrambles the arrays, and the     bist
                                                                            valid bit stays
message, BIST mode guard (16)       BIST mode outside a test freeze         software sets BIST_MODE while the block waits for CTRL.START   bist
pair, predecessor younger (3)       aged entry waits without a grant        read R2 arrives on the edge at which write W1 to its sector    mixed
                                                                            leaves, so it points at W1's entry, read R3 to another sector
                                                                            reuses that entry, and the aged R2 waits for R3, which the age
                                                                            rule holds back
pair, forwarding (2)                ACT to an open bank                     an ACT is granted, the next pick does not see it and nominates mixed
                                                                            a second ACT for the other row, which is granted two edges
                                                                            later
pair, skip after grant (7)          granted on two edges in a row           the allocator grants the nominee again while its state updates workload
pair, metadata waits for timers (5) WR before tRTW                          a flagged write issues its metadata read, stays nominated as   misses
                                                                            valid, and its WR is granted two edges after the read
pair, enqueue sees next state (4)   row-hit bit differs from the bank       a read to the row being opened arrives on the ACT's update     mixed
                                                                            edge and keeps a row-hit bit of 0
pair, age rule (6)                  aged entry overtaken                    the oldest write is aged while a younger flagged read to the   mixed
                                                                            other row is nominated, and the read's metadata and data reads
                                                                            still go first
=================================== ======================================= ============================================================== ==========

With rule 4 off and the row-hit check removed, the pair-loop model finds no
command that breaks a bank or turnaround rule, and the bounds of section 3.2
still hold. A stale bit costs at most a PRE and an ACT of a row that was
already open, so rule 4 keeps the tables exact rather than the protocol safe.

6 Running the models
====================

``make -C model`` runs both models and then every counterexample. Table 8
lists the targets and settings.

==================== ==========================================================
Target or setting    Effect
==================== ==========================================================
all                  check and counterexamples
check                both models must end with no error
counterexamples      each rule switched off must end in an error
clean                removes the build folder
THREADS              verifier threads, 4
LIMIT                seconds allowed per run, 300
BUILD                build folder, ../build/model
==================== ==========================================================

A run that passes its limit fails. A model is checked again only when its
file changes, and ``make -C model clean all`` repeats every run. The last full
run of ``make -C model`` took 3 min 36 s, compilation included. Rumur is the
Debian package ``rumur``.
