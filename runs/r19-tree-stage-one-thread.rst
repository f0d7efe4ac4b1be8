.. ============================================================================
.. r19-tree-stage-one-thread.rst : the queue scheduler's two tree databases,
..                                  found in the threads; a third make signoff
.. ============================================================================

r19 The queue scheduler's two tree databases, and make signoff with the tree stage on one thread
=================================================================================================

Run 40: a make signoff stopped at the tree stage
------------------------------------------------

Run 40 was ``make signoff NUM_CORES=4`` on commit 995bda2, on a new machine
in a build folder created empty for it. The queue scheduler's clock-tree
stage, 8 minutes in, wrote the second of its two databases of record r16::

    [INFO DPL-0022] HPWL after           271692.9 u

Both tops built on that database failed (runs 25 and 36), the second on
the setup record that the hold ECO of record r18 cannot change, so run 40
was stopped there, and its placement was kept for the trials below. It
gives no sign-off figure.

Runs 41 and 42: the tree stage run again on one placement
---------------------------------------------------------

flow/flow.mk runs the tree stage as ORFS's ``do-4_1_cts``: clock tree
synthesis, detailed placement, then cts_post.tcl (the SRAM clock copies,
setup and hold repair, detailed placement again). Each trial copied run
40's 3_place.odb and its SDC into a scratch work folder and ran the same
step with the same settings on the same commit, and compared the
database's MD5 and the last ``HPWL after`` line. Up to six trials ran at
once, beside run 40's routing stages.

The first database has ``HPWL after 271693.0 u`` (MD5 eefd66b9...), the
second 271692.9 u (d9da7381...).

====================================================== ====== ===== ======
Trial (mcs_qsched, run 41)                             Trials First Second
====================================================== ====== ===== ======
4 threads                                              3      1     2
4 threads, address randomization off (``setarch -R``)  3      1     2
1 thread                                               9      9     0
====================================================== ====== ===== ======

Run 40's own stage, on 4 threads, wrote the second. Within each outcome
the databases are equal byte for byte, and the logs of the two outcomes
differ in nothing but the last ``HPWL after`` line and the run times: the
tree, the repair iterations and every count are the same. A dump of every
instance's master, location and orientation from one database of each
outcome differs in two lines::

    sector_beat[201]  SDFHx1_ASAP7_75t_L  (112158, 99630)  MX   / R180
    sector_beat[207]  SDFHx1_ASAP7_75t_L  (112266, 98820)  MY   / R0

Two sector-beat flip-flops sit at the same place, mirrored the other way,
which is the detailed placer's mirroring step. Which way it goes depends
on the thread count's schedule, not on address randomization. Mirrored
pins move the routes, the partition's views, and so the top's placement and
repair: that is how two flip-flops moved the top's setup from +146 ps to
+61 ps (runs 33 and 36). The cause inside the tool is not found further
than this.

Run 42 repeated the front end's tree stage on run 40's front-end
placement: on 4 threads twice and on 1 thread once, all three wrote the
database of run 40's own stage (HPWL after 93363.4 u, 6e1218f4...).

The fix: flow/flow.mk now runs the tree stage on one thread at every level
(CTS_CORES, 1), on the front end's, the queue scheduler's and the top's.
The stage took 94 s on one thread against 83 to 100 s on four, since most
of it is single-threaded anyway. The first database is the one of runs
20, 26 and 32, on which release 1.0's top (run 33) passed.

Runs 43, 44 and 45: make signoff on 72ddd51
-------------------------------------------

Runs 43 to 45 are one ``make signoff NUM_CORES=4`` on commit 72ddd51 (the
tree stage on one thread, the top's hold ECO of record r18, and the flow,
RTL and constraints of release 1.0 otherwise), started at 21:06 on the
machine of run 40 in a build folder created empty for it, with signoff
1.6d. The three sign-off runs gave::

    SIGNOFF PASS mcs_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_qsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcs_top: 31 passed; not applicable: frozen, antenna, rebuilt

============================== ============ ============ ============
Figure (signoff)               mcs_frontend mcs_qsched   mcs_top
============================== ============ ============ ============
Run                            43           44           45
Setup slack, SS                +0.1646 ns   +0.0335 ns   +0.1452 ns
Hold slack, FF                 +0.0065 ns   +0.0052 ns   +0.0093 ns
Port-register skew, SS         17.7 ps      45.1 ps      25.7 ps
Clock slew                     34.0 ps      51.6 ps      31.9 ps
Utilization                    53.41%       51.45%       75.47%
Placed cells                   23,670       36,426       13,300
Wire length                    116,730 um   336,899 um   448,177 um
IR drop VDD / VSS              0.39/0.31%   0.89/0.88%   0.93/1.30%
Mutants, all / control         100/95%      96.7/100%    96.7/100%
============================== ============ ============ ============

The queue scheduler's tree stage, on one thread, wrote the first database
(HPWL after 271693.0 u, eefd66b9...), and runs 43 and 44 equal runs 31
and 32 in every figure above. The top's worst setup path is
u_regs/efficiency to u_allocator1/even_cmd_bank[1] at +145.2 ps (run 33:
+145.3 ps); the record passed on every figure, setup against +145.7 ps.
The hold ECO found the flow's timing on the extracted routes at -10.4 ps
of hold (its constraints add 20 ps of hold margin at the fabric and scan
inputs), inserted 52 buffers for the 10 ps margin and routed 104 nets
again, to 0 violations; signoff's worst hold at FF is then +9.3 ps, from
``ring_node_id[1]`` to the ring node, against run 33's +3.2 ps. The
placed cells of the top went from 13,248 to 13,300.

Own checks of the same make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks ran on runs 43 to 45 after the sign-off runs: xcheck,
proofs (with the two top proofs of record r18) and proofs-bad, model,
scan and scan-bad, checks, maps, flat and bist-gl passed, and flat-bad
and bist-gl-bad failed as they should. The run ended at 01:57, after
4 h 51 min, with status 0. ``make handoff RUN=45`` then built every
hand-off view in 5 min 36 s: 66 files (895 MB) in MANIFEST.csv, each with
commit 72ddd51 and run 45.

Flat timing (make flat)::

    FLAT PASS func SS: setup WNS 44.8 ps TNS 0.0 ps, hold WNS 22.1 ps TNS 0.0 ps
    FLAT PASS func FF: setup WNS 357.4 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps
    FLAT PASS bist SS: setup WNS 44.8 ps TNS 0.0 ps, hold WNS 22.1 ps TNS 0.0 ps
    FLAT PASS bist FF: setup WNS 357.4 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps
    FLAT PASS shift SS: setup WNS 383.4 ps TNS 0.0 ps, hold WNS 22.1 ps TNS 0.0 ps
    FLAT PASS shift FF: setup WNS 695.3 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps

At FF the worst hold by class is +5.3 ps inside each queue scheduler
(``wr_data[139]`` to the scan input of ``g_entry[24].u_entry.row[13]``, the
partition's own worst hold of +5.2 ps), +8.6 ps inside the front end,
+9.3 ps at the top's registers and +8.9 ps across the boundaries. Runs 31
to 33 had +0.7 ps from ``scan_in[17]`` into u_qsched0; every path has
+5.3 ps or more now, so the thin hold at the scan inputs is closed. That
the top's hold ECO did it is inferred, not shown: its constraints hold
20 ps of hold margin at the scan inputs, and the path's own slack was not
reported. The five
worst setup paths at FF and SS start at the fabric inputs (``fab_req_valid``
to ``req_valid_q``, +357.4 ps at FF).

The five worst paths of the flat run (make flat, func; slack in ps, then
logic depth, class, start and end):

======= ====== ===== ================= ==========================================================
Check   Slack  Depth Class             Start -> end
======= ====== ===== ================= ==========================================================
setup   +44.8  10    reg-reg u_qsched0 u_sched.g_entry[15].u_entry.candidate -> u_sched.port_row_n[1]
SS      +44.8  10    reg-reg u_qsched1 the same path in u_qsched1
        +44.8  10    reg-reg u_qsched2 the same path in u_qsched2
        +44.8  10    reg-reg u_qsched3 the same path in u_qsched3
        +48.8  10    reg-reg u_qsched0 u_sched.g_entry[44].u_entry.candidate -> u_sched.port_row_n[8]
hold    +5.3   0     reg-reg u_qsched1 wr_data[139] -> u_sched.g_entry[24].u_entry.row[13] (scan input)
FF      +5.3   0     reg-reg u_qsched2 the same path in u_qsched2
        +5.3   0     reg-reg u_qsched0 the same path in u_qsched0
        +5.3   0     reg-reg u_qsched3 the same path in u_qsched3
        +8.3   0     reg-reg u_qsched0 u_sched.u_age.arrived_first[954] -> arrived_first[643] (scan input)
======= ====== ===== ================= ==========================================================

By level at SS, setup is +145.2 ps at the top (u_regs/efficiency to
u_allocator1), +164.6 ps in the front end and +178.0 ps across the
boundaries. Next to try: on the setup paths, the pick from an entry's
candidate bit to the port row register is ten cells deep, and a
placement weight on that net group is the first step; on the hold paths,
which are scan links with no logic, a scan order that keeps a link inside
one register branch before any buffer.

BIST on the final netlists of all three levels together (make bist-gl),
over the register ring: 5,126 cycles, equal to the RTL bench; all ten
macros pass in the clean run, and a stuck read bit in u_frontend's tag RAM
(bit 19, word 173) and in u_qsched3's write-data RAM (bit 201, word 42)
each fails its own macro alone (result words 0x002 and 0x200). make scan
shifted every chain of every level: 31,280 of 31,280 flip-flops on
chains, the 452 clock-gate latches off them with their reason.

Run 46: the top's tree stage on eight threads and on one
--------------------------------------------------------

The top's tree stage ran on eight threads (TOP_CORES) up to this record.
Run 46 repeated it on the placement of run 45 (below), twice on eight
threads and once on one, at low priority beside that run::

    run 45's own stage, 1 thread   HPWL after 436268.1 u   6d9a4c93...
    trial, 1 thread                HPWL after 436268.1 u   6d9a4c93...
    trial, 8 threads               HPWL after 436267.7 u   763536cd...
    trial, 8 threads               HPWL after 436267.7 u   99973a09...

The two eight-thread databases differ from each other in the orientation
of three cells (among them ``_1783_``, an inverter, and the PHY write-data
flip-flop ``dfi3_wrdata[138]``), and from the one-thread database in five.
So the top's tree stage was not repeatable either, and on one thread it
is. Run 33's top was therefore one of several outcomes on its inputs, and
run 45's top is not the same database.

Open
----

- One make signoff on 72ddd51 has passed; a second one on the same commit
  has not run yet. The tree stage is the only stage pinned to one thread.
  The others run on four or eight threads and repeated here (runs 43 and
  44 equal runs 31 and 32 in every figure), which does not show that they
  always will.
- The top's setup of +145.2 ps rests on a path across the die
  (u_regs/efficiency to u_allocator1), which moved to +61 ps in run 36 on
  the second tree database of the queue scheduler.
- The SRAMs are abstract macros with typical-only views.
