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
between units. The pair-loop model follows one sub-channel of a pair cycle by
cycle through the nominate, grant and update loop of the architecture plan,
section 4.2, with the age rule of the queue-scheduler core. Both are the
smallest configurations in which requests meet on one sector, one miss-table
entry, one metadata word, one bank and one command bus, and the pair-loop
model runs a second time with three entries, the smallest queue in which the
age rule matters.

Each model is turned into C by Rumur, compiled with ``cc -O2 -mcx16`` and run
on four threads. Table 1 gives the size of each run.

============== ================ ======= ========== ========== ====== ==============
Model          File             Entries State bits States     Time   Progress check
============== ================ ======= ========== ========== ====== ==============
Message        mcs_messages.m   2       142        2,429,946  20 s   stuck state
Pair loop      mcs_pair_loop.m  2       196        2,818,871  34 s   bounded wait
Pair loop      mcs_pair_loop.m  3       224        4,473,096  103 s  bounded wait
============== ================ ======= ========== ========== ====== ==============

All three runs end with no error. The times were measured on the project's
build machine while other jobs kept all its cores busy, and are below the
limit of 300 s that the Makefile enforces.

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

The model holds one sub-channel of a pair in full. Its queue has the fields
of the plan (bank, row, write, data-ready bit, metadata flag and same-sector
predecessor pointer) and the age order. It has two banks with their state
machines, open rows and row-hit bits, the sub-channel timers for turnaround
and activate spacing, the nominee register and the grant register. Each bank
has two rows, and each row holds one sector. Entry, bank and row numbers are
symmetric, so a request may take any free entry.

The other sub-channel of the pair is reduced to its claim on the command
slot. It may ask at any edge, and it then wins the slot unless it was granted
at the edge before. This gives it every slot that the round-robin of
efficiency mode or its own window in standard mode can give it, so one run
covers both modes and the model has no mode setting.

One rule is one clock edge, at which a request may arrive while the queue
has a free entry. Write beats and the ageing of an entry are events between
edges. Table 4 gives the sizes of the two runs. The three-entry run leaves out
the metadata flag and the late write beats, and lets an entry age only while
no other entry is aged or guarded, to stay within the time limit.

=========================== ================= =================
Item                        Two entries       Three entries
=========================== ================= =================
Queue entries               2                 3
Banks, rows per bank        2, 2              2, 2
Requests                    reads and writes  reads and writes
Metadata flag               yes               no
Write data                  after the request with the request
Aged entries at a time      any               one
=========================== ================= =================

Table 5 gives the loop as the model runs it, for a command granted at edge G.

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
first edge at which it can be granted. Table 6 gives the timing values. They
are small and keep tRAS above tRCD, tWTR above tRTW and tWR above tRTP, as
the reset values do. Every value above two makes the forwarding matter, and
tRAS is long enough for rule 17.

====== ===== ====== ===== ====== ===== ====== ===== ====== =====
tRCD   3     tRP    3     tRAS   6     tRRD   3     tCCD   2
tRTW   3     tWTR   4     tRTP   2     tWR    3
====== ===== ====== ===== ====== ===== ====== ===== ====== =====

3.2 Age rule
------------

An entry may age at any time, in arrival order, which covers every value of
AGE. It stays aged until its data command is granted. The search then runs
as in the queue-scheduler core. An aged entry is registered at the next edge,
and while no entry is guarded the cycle after that finds the oldest aged
entry, leaving out one whose data command is in the nominee register. The
following cycle is the search pick, in which no new command is nominated,
and the entry is marked guarded at its end. The mark falls at the update
edge of its data command, and the held-back set stays for one cycle more.

In each cycle the model forms the held-back set from the guarded entry's next
command, as the pick of that cycle sees it, and the pick reads the set formed
four cycles earlier. This is the delay of the guard, entry and candidate
registers of the core. A command that the guarded entry's new state holds
back can therefore still be nominated in the four pick cycles after that
state changes. The commands held back are those of the specification,
section 4.3, and an eligible ACT or PRE of the guarded entry goes ahead of
every row hit.

The age rule matters from three entries on. With two, the other entry's
successor arrives too late after each grant to be nominated ahead of the
guarded entry, so a stream of other commands cannot hold the guarded entry
back even without the rule. With three, two other entries can alternate and
keep a command ready every two edges.

3.3 Checks
----------

A checker on the DFI port keeps the banks and the edges since each command,
independently of the scheduler. Table 7 lists what the model checks.

============= ================================================================
Kind          Check
============= ================================================================
bank          ACT only to a closed bank after tRP and tRRD, PRE only to an open bank after tRAS, tRTP and tWR
bank          a column command only to the open row, after tRCD
turnaround    tCCD, tRTW and tWTR between column commands of the sub-channel
order         no data command while an older entry of the same sector waits
order         no other command between a metadata read and its data command
loop          the sub-channel is not granted on two consecutive edges
tables        every row-hit bit equals the compare of its entry with its bank
tables        a nominee always has its entry, and the guarded entry is valid and aged
deadlock      from the guard mark, once its data is in, at most 11 grants up to and including the guarded entry's data command
deadlock      while the guarded entry has its data in, no two grants more than five edges apart
============= ================================================================

Deadlock and starvation are checked as these two bounds. Any waiting entry
may age and so become the guarded one, and an entry that can never issue
breaks one of them. Both bounds are tight in both runs. The largest counts
reached are 11 grants and four edges without a grant, so either check fails
with one less.

The grant bound counts every command of the sub-channel, so it grows with the
guarded entry's waits for tRP and tRCD, which other entries fill with
commands that do not delay it. In the longest case of the two-entry run the
data of a guarded flagged write arrives just after an ACT was nominated for a
flagged read to another row of its bank. The sub-channel then grants that
ACT and the read's metadata read and read, the write's PRE, a metadata read
and read of another entry during tRP, the write's ACT, a second such pair
during tRCD, and the write's metadata read and WR.

3.4 Left out
------------

The model holds one sub-channel in full and the other only as its claim on
the slot. Each sector has a row of its own, so two sectors of one row are not
told apart. The core's pick works on eligibility that its entry and
candidate stages registered up to two cycles earlier, with the nominee
masked. The model's pick sees the state of its own cycle with the nominee
forwarded, as in the plan's loop, and only the held-back set is delayed.

Refresh, the precharge-all of the sequencer, the four-activate window, the
write-data port with its holding register, the completion report and the
frequency-set switch are left out. In the two-entry run more than one write
beat may arrive per cycle, which only widens the behaviours checked. The
three-entry run does not reach the search that skips a nominated data
command, nor a guarded entry that waits for its write data, which the
two-entry run covers. The arrival order check reads the model's own age
matrix.

4 Rules settled by the models
=============================

The models rely on the rules below, and the RTL must follow them. Rules 1 to
8 are internal to the queue scheduler and the allocator. Rules 9 to 17 are
seen at the ports or registers.

1. A pick in cycle k selects only commands that are legal at edge k + 2. The
   queue scheduler's timers are loaded on the edge after the DFI command, with
   the rule's value less one.
2. The pick of the cycle after a grant sees the granted nominee's effects on
   the bank state, the row, the row-hit bits and the sub-channel timers, and
   a granted data command counts as issued for the predecessor pointers.
3. The same-sector predecessor pointer is taken from the table before the
   edge, so it may name an entry that leaves on that edge. A predecessor counts
   as issued when its entry is empty or holds a younger request.
4. An entry written on the edge at which its bank changes state compares its
   row against the new state.
5. After its metadata read is granted, an entry stays nominated. The
   nomination is valid only once the data command meets the bank and
   sub-channel timers, and the sub-channel issues nothing else in between.
6. When an entry is aged and none is guarded, the sub-channel spends one pick
   cycle marking the oldest aged entry guarded, leaving out an entry whose
   data command is in the nominee register. While the guarded entry has its
   data in, the other entries' commands that would delay its next command are
   not nominated, and its own eligible ACT or PRE goes ahead of every row hit.
   The held-back set may follow the guarded entry's state four pick cycles
   late, and a nomination already registered is granted first. Holding back
   the other entries' ACT shortens the wait but is not needed for the bound.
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
17. tRAS is programmed to at least six cycles. With less, a PRE for another
    row of the guarded entry's bank becomes legal while the held-back set
    still follows the state before the entry's ACT, so it can close the row
    again before the entry's column command, over and over.

5 Counterexamples
=================

Each rule is checked by switching it off and running the model again, which
must end in an error. Table 8 gives the check that fails first, a summary of
the shortest trace, and the bench run that covers the case. The age rule is
switched off in the three-entry run, the other pair-loop rules in the
two-entry run. The runs of the message model and of the two-entry pair loop
stop within 30 s. Those of the three-entry pair loop take up to two minutes,
because a starvation trace lies deep in the state space.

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
pair, predecessor younger (3)       guarded entry waits without a grant     a flagged write W1 keeps its entry for its data command while  mixed
                                                                            read R2 to its sector arrives and points at it, W1 leaves,
                                                                            read R3 to the sector takes the freed entry, and the guarded
                                                                            R2 and R3 wait for each other
pair, forwarding (2)                ACT to an open bank                     an ACT is granted, the next pick does not see it and nominates mixed
                                                                            a second ACT for the other row, which is granted two edges
                                                                            later
pair, skip after grant (7)          granted on two edges in a row           the allocator grants the nominee again while its state updates workload
pair, metadata waits for timers (5) WR before tRTW                          a flagged write issues its metadata read, stays nominated as   misses
                                                                            valid, and its WR is granted two edges after the read
pair, enqueue sees next state (4)   row-hit bit differs from the bank       a read to the row being opened arrives on the ACT's update     mixed
                                                                            edge and keeps a row-hit bit of 0
age rule, every hold (6)            guarded entry overtaken                 the stream of reads of the next row holds back a guarded write refresh
age rule, other direction (6)       guarded entry overtaken                 a guarded write to an open row waits while reads to one sector refresh
                                                                            of the other bank issue every two edges and restart tRTW
age rule, PRE of its bank (6)       guarded entry overtaken                 after the guarded read's ACT a write to the other bank delays  refresh
                                                                            its read by tWTR, and a PRE for the other row of its bank
                                                                            closes the row first, over and over
age rule, columns to its bank (6)   guarded entry overtaken                 a guarded read needs PRE while writes to the open row of its   refresh
                                                                            bank issue every two edges and restart tWR, so the PRE never
                                                                            becomes legal
age rule, own row command first (6) guarded entry overtaken                 a guarded read needs ACT while writes to an open row of the    refresh
                                                                            other bank issue every two edges, and each row hit goes ahead
tRAS above the lag (17)             guarded entry overtaken                 with tRAS of five, after the guarded read's ACT a write to the none
                                                                            other bank delays its read by tWTR, and a PRE for the other
                                                                            row of its bank, nominated from the held-back set of before
                                                                            the ACT, closes the row first, over and over
=================================== ======================================= ============================================================== ==========

For every part of the age rule a trace was found that contains a loop, a
state that comes back with the guarded entry still waiting, so the wait has
no bound. Rumur's threads can return a different shortest trace on each run,
and some of them reach the bound before they close a loop.

Holding back the other entries' ACT is not switched off in the Makefile,
because neither run then fails. The guarded entry's ACT already goes ahead
of the other row commands once it is eligible, so their ACT only fills its
wait for tRP. In the two-entry run, only the rule that puts the guarded
entry's row command first fails when switched off, by one grant over the
bound, and the other parts of the age rule end with no error, for the reason
given in section 3.2.

With rule 4 off and the row-hit check removed, neither pair-loop run finds a
command that breaks a bank or turnaround rule, and the bounds of section 3.3
still hold. A stale bit costs at most a PRE and an ACT of a row that was
already open, so rule 4 keeps the tables exact rather than the protocol safe.

The bench's refresh run covers the old write behind reads, the old write
to another row of an open bank, and a read guarded at a tRAS of six with no
PRE of its bank while it waits. None runs with tRAS below six cycles, which
the specification forbids; programmed so, the RTL still served the case.

6 Running the models
====================

``make -C model`` runs both models, the pair loop with two and with three
entries, and then every counterexample. Table 9 lists the targets and
settings.

==================== ==========================================================
Target or setting    Effect
==================== ==========================================================
all                  check and counterexamples
check                every run must end with no error
counterexamples      each rule switched off must end in an error
clean                removes the build folder
THREADS              verifier threads, 4
LIMIT                seconds allowed per run, 300
BUILD                build folder, ../build/model
==================== ==========================================================

A run that passes its limit fails. A model is checked again only when its
file changes, and ``make -C model clean all`` repeats every run. The last full
run of ``make -C model`` took 12 min 6 s, compilation included. Rumur is the
Debian package ``rumur``.
