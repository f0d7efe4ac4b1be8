.. ============================================================================
.. r20-tree-outcome-and-mode-copy.rst : what picks the queue scheduler's
..                                       tree database; the top on both
.. ============================================================================

r20 What picks the queue scheduler's tree database, and a top that signs off on both
=====================================================================================

Record r19 put the queue scheduler's two tree databases down to the
thread count, and made the tree stage run on one thread. A clean
``make signoff NUM_CORES=4`` of e413b17 on another machine of the same kind
then wrote the second database on one thread, and its top failed the setup
record at +62.5 ps. This record finds what picks the database, changes the
RTL so that the top no longer depends on it, and builds the top on each
database.

Run 48: the second database on one thread, on this machine too
--------------------------------------------------------------

Run 48 is the queue scheduler of ``make signoff NUM_CORES=4`` on commit
1268408 (runs 47 to 49, below), from a build folder created empty for it.
Its tree stage ran on one thread and wrote the second database, byte for
byte the one of runs 24, 35 and 40::

    [INFO DPL-0022] HPWL after           271692.9 u     MD5 d9da7381...

On the machine of runs 41 and 43, on one
thread, the stage had written the first in 10 of 10 cases. So one thread
does not fix the outcome, and the claim of record r19 that it does held
only for the conditions of those trials.

Run 52: trials on run 48's placement
------------------------------------

flow/tree_trial.sh copies a level's build folder into a scratch folder
without its tree, routing and final stages, runs the flow's tree stage
there (``flow-cts-trial``: ORFS's do-4_1_cts with the flow's settings, on
one thread) with named variables added to the environment, and prints the
database's MD5 and the last ``HPWL after`` line. All trials below ran from
one checkout (/work/main at dc8f9b2, whose tree stage equals 1268408's),
in scratch folders of equal path length, on run 48's placement, on this
machine (15 cores, AMD EPYC with AVX2 and FMA, glibc 2.41), up to six at
once beside runs 48 to 54. ``pad N`` is a variable of N characters that
nothing reads. ``masked`` is
``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-AVX,-FMA,-BMI1,-BMI2,-F16C,-MOVBE,-LZCNT,-POPCNT``,
which takes those features out of the C library's choice of routines (the
loader's diagnostics then list the x86-64-v3 libraries as inactive);
``inert`` is the same string under a name that nothing reads.

============================================= =============== ========
Added to the environment                      CPU features    Database
============================================= =============== ========
nothing (trial 1)                             all             second
nothing (trial 2)                             all             second
pad 1                                         all             second
pad 100 (trial 1)                             all             first
pad 100 (trial 2)                             all             first
pad 1000                                      all             second
masked                                        masked          first
inert                                         all             first
masked, pad 1000                              masked          first
inert, pad 1000                               all             first
``glibc.cpu.hwcaps=-AVX2``, pad 20            AVX2 masked     first
PRE_CTS_TCL set to a file                     all             second
PRE_CTS_TCL set to a file, pad 100            all             first
============================================= =============== ========

Each setting that ran twice gave the same database twice. The size of the
environment picks the database, and the CPU features do not: with the
same environment size, masked and unmasked runs gave the same database,
in two pairs. (The last two rows were meant to log the mirroring step's
candidates through a PRE_CTS_TCL hook; the hook's debug lines did not
appear in the log, so the order of candidates was not logged, and the
rows count only as two more environment sizes.)

The cause, read in the tool's source
------------------------------------

The two databases differ only in the orientation of ``sector_beat[201]``
and ``sector_beat[207]`` (record r19), set by the detailed placer's
mirroring step that cts_post.tcl runs after repair (``optimize_mirroring``).
In OpenROAD's source (src/dpl/src/OptMirror.cpp, OptimizeMirroring::run)
the step keeps each net's box in an ``std::unordered_map`` keyed by the
net's address, copies the map into a list in the map's order, sorts the
list by the boxes' wire length with ``std::ranges::sort``, which keeps no
order among equal lengths, and then takes the cells on the box edges one at
a time, each mirrored if that does not lengthen its nets. The order of two
nets of equal length therefore follows where the nets lie in memory, and a
cell's move changes the boxes that the cells after it see. Where the nets
lie follows every allocation the process made before them, and the
environment is copied into the process's memory at its start, so its size
moves the nets. The thread count moves them too (record r19), and a
different folder, user, shell or machine can do the same. That is the
mechanism that the trials above fit; the order itself was not logged.

The step lies inside the tool, and the flow calls it twice: in ORFS's own
detailed placement (scripts/detail_place.tcl, with no setting to leave it
out) and in cts_post.tcl. So the variance can't be removed from the flow
by a setting. Dropping the call from cts_post.tcl would remove the one
seen here at the cost of new databases, and so new records, at every level;
it is not done in this record. What the flow does instead is in two parts:
the top no longer depends on which database it gets (below), and
``MCS_TREE_ORIENT_mcs_qsched`` sets the two flip-flops either way after the
step (flow/mcs_qsched/tree_first.orient and tree_second.orient), so that
either database can be built on purpose from committed files.

The orientation step, tried on run 48's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``MCS_TREE_ORIENT_mcs_qsched`` set, the same trials (run 52) wrote::

    tree_first.orient              MX -> MX, MY -> MY      eefd66b9...  (first)
    tree_second.orient             MX -> R180, MY -> R0    d9da7381...  (second)
    tree_first.orient, pad 100     MX -> MX, MY -> MY      eefd66b9...  (first)
    tree_second.orient, pad 100    MX -> R180, MY -> R0    d9da7381...  (second)

In these four the mirroring step itself had written the first database, and
tree_second.orient turned it into the second byte for byte, so the two
databases differ in nothing else. Four more trials with tree_first.orient
and pads of 1, 7, 300 and 1000 characters: the mirroring step wrote the
second database in three of them (pads 1, 7 and 300), and the
orientation step turned each into the first, eefd66b9..., byte for byte;
with pad 1000 the step had written the first already. So either database
comes from either outcome of the mirroring step, on purpose.

1268408: a copy of the mode beside each allocator
-------------------------------------------------

On the second database the top's worst setup path was u_regs/efficiency to
u_allocator1/odd_cmd_row[6] at +61.4 ps (run 36), and +62.5 ps in a clean
build of e413b17 on another machine of this kind: one configuration bit in the register block at the
west of the die steering the allocator at the east, through its grant
logic. Since commit 1268408 each allocator loads a copy of the bit at every
edge (``mode_efficiency``, with keep) and reads only the copy, so a written
mode takes effect at the allocators one cycle after the write; the mode
changes only while the block is frozen. The specification, section 2.4,
says so, and the bench's PHY checks each command against the mode the
bench wrote. The bench passed 16 of 16, and signoff's top checks of bench,
coverage and mutants passed on the change (96.7% of all mutants, 100% of
control, lines and branches 100%). The top's netlist keeps both copies, one
in each allocator.

Runs 47, 48 and 49: make signoff on 1268408
-------------------------------------------

Runs 47 to 49 are one ``make signoff NUM_CORES=4`` on commit 1268408,
started at 10:41 in /work/run with a build folder created empty for it,
with signoff 1.6d, beside the other runs of this record::

    SIGNOFF PASS mcs_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_qsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mcs_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt
        fail setup_slack_ns: 0.069134, recorded as 0.14575 (within 0.0222)

The front end's tree database is the one of runs 42 and 43 (6e1218f4...),
and run 47 equals run 43 in every figure. Run 48 wrote the second
database, and its figures equal run 35's. The top's worst paths (signoff,
func; slack in ns)::

    setup, SS  +0.0691  u_qsched3/bist_done -> u_regs/bist_result[1]
               +0.0726  u_qsched3 -> u_regs/bist_result[6]
               +0.0749  u_qsched3 -> u_regs/bist_result[9]
               +0.0840  u_sequencer/slot_odd -> u_allocator1/odd_cmd_row[10]
               +0.0845  u_sequencer/slot_odd -> u_allocator1/odd_cmd_col[5]
    hold, FF   +0.0100  dfi1_wrdata[82] -> dfi1_wrdata[83]   (scan link)
               +0.0100  dfi3_wrdata[216] -> dfi3_wrdata[215]
               +0.0101  dfi0_wrdata[202] -> dfi0_wrdata[201]
               +0.0101  dfi0_wrdata[71] -> dfi0_wrdata[70]
               +0.0101  dfi2_wrdata[163] -> dfi2_wrdata[164]

The mode copy took the efficiency path out of the worst paths, and the
top's setup went from +62.5 to +69.1 ps on the second database, still far
outside the record (+145.75 ps, within 22.2 ps). The two new worst paths
are of the same kind: u_qsched3's bist_done leaves the partition 0.477 ns
after its clock pin in the partition's slow view and crosses to the
register block at the west (+69.1 ps), and the sequencer's slot parity
crosses to u_allocator1 at the east (+84.0 ps). Each goes from one end of
the die to the other, and each swings with the partition's database, the
first through the partition's own output timing.

Other figures of run 49: hold +0.0100 ns at FF, port-register skew
24.1 ps, clock slew 33.0 ps, 13,747 placed cells, 452,297 um of wire,
IR drop 1.29% on the worse rail, mutants 96.7% and 100% in control
(run 45, on the first database and without the copies: 13,300 cells).

The own checks of the same make signoff ran on runs 47 to 49: xcheck,
proofs and proofs-bad, model, scan and scan-bad (31,282 of 31,282
flip-flops on chains, the two copies among them), checks, maps, flat and
bist-gl passed, and flat-bad and bist-gl-bad failed as they should. The
run ended at 15:22 after 4 h 41 min with status 2, from the top's
sign-off run alone. Flat timing (make flat)::

    FLAT PASS func SS: setup WNS 33.6 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps
    FLAT PASS func FF: setup WNS 334.9 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps
    FLAT PASS bist SS: setup WNS 33.6 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps
    FLAT PASS bist FF: setup WNS 334.9 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps
    FLAT PASS shift SS: setup WNS 331.6 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps
    FLAT PASS shift FF: setup WNS 671.2 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps

bist-gl on runs 47 to 49: 5,126 cycles, equal to the RTL bench, all three
runs passing. No ``make handoff`` was run, since the top did not sign
off.

Runs 50, 51, 53 and 54: the top on the first database
-----------------------------------------------------

The second build, in its own checkout (/work/runb, commit a7842f0, then
dc8f9b2, whose design files and flow equal 1268408's but for the
orientation setting), builds the queue scheduler with
``MCS_TREE_ORIENT_mcs_qsched=flow/mcs_qsched/tree_first.orient`` and the
top on it.

- Run 50 stopped at the queue scheduler's tree stage on FLW-0965: the
  orientation files named ``sector_beat[201]``, and the database names the
  flip-flop ``sector_beat[201]$_DFF_P_``. Its front end signed off (SIGNOFF
  PASS, equal to run 47). a7842f0 gives the names as the database has
  them.
- Run 51 was stopped a minute in: the setting, then named
  ``TREE_ORIENT_mcs_qsched``, entered every stage's hash through the flow's
  variables and started the build again from synthesis. dc8f9b2 names it
  ``MCS_TREE_ORIENT_mcs_qsched``, which the stage hashes leave out, and only
  the tree stage hashes the orientation file.
- Runs 53 and 54 start from run 47's front end and run 48's placement,
  copied into the second build folder, with the checkout bound at /work/run
  in a mount namespace of its own so that every stage hash matches and only
  the queue scheduler's tree stage and what follows it run again. In that
  process the mirroring step wrote the first database itself, and the
  orientation step set both flip-flops as they already were (MX -> MX,
  MY -> MY); the database is eefd66b9..., the first.

Run 53 (mcs_qsched on the first database) gave SIGNOFF PASS, 29 passed,
equal to runs 32 and 44 in every figure (setup +0.0335 ns, hold
+0.0052 ns, 36,426 cells, 336,899 um).

Run 54 (mcs_top on run 53's views) stopped in its final stage. The flow's
timing on the extracted routes before the hold ECO was +60.1 ps of setup
and -15.1 ps of hold (284 endpoints, the worst at u_qsched0/scan_in[17]),
against +68.6 and -0.4 ps (93 endpoints) in run 49. eco_hold.tcl inserted
274 hold buffers, placed them (at most 3.9 um of move) and routed 548 nets
again; the detailed router then stopped on::

    [ERROR DRT-1231] Pin req_cmd_q\[30\]$_DFF_P_/SE does not have access point

with 386 violations open at 90%. So no signoff run and no flat timing of
the top on the first database were made, and the first database's worst
paths at the top are not known beyond the flow's figure. That figure,
+60.1 ps, is near run 49's +68.6 ps in the same view, where run 45 (first
database, without the copies) had +145 ps at sign-off: the top's setup
fell on both databases with 1268408, so it is not the efficiency path's
swing alone that moved it, and a record written again would be needed in
any case.

Next
----

- The two paths that now set the top's setup cross the die as the
  efficiency path did, and they move with the partition's database:
  u_qsched3/bist_done to u_regs/bist_result (the result is read over the
  ring, so a register stage at the register block's input, with the done
  flag delayed with it, would leave a path that carries the bits alone; the
  BIST length that the bench measures may grow by a cycle), and
  u_sequencer/slot_odd to u_allocator1 (a slot-parity flip-flop in each
  allocator, toggling as the sequencer's does and loaded at the first
  release). Each needs the bench, and the first the BIST figure, and both
  need the top built again on both databases.
- Then the top on both databases against one record: both within the
  record's bounds, or the record written again from one (``signoff run
  --record``) with the other checked against it.
- Then one clean ``make signoff`` and ``make handoff`` on the release
  commit, and the release table of the README and the release note.
- Dropping the second mirroring step (cts_post.tcl) would remove the
  variance seen here, at the cost of new records at every level; ORFS's
  own detailed placement still runs the step, and a variance there has not
  been seen but is not ruled out.

Open
----

- No release 1.0.1: the top does not sign off on the second database
  (run 49), and no make signoff has passed on 1268408 or later.
- The tree stage's database is not fixed by the flow; its variance is the
  tool's (above).
- The order of the mirroring step's candidates was not logged; the cause
  rests on the trials and on the tool's source.
