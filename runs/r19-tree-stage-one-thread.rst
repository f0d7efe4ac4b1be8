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

=================================== ====== ======================= ==========================
Trial (mcs_qsched, run 41)          Trials First (271693.0 u,       Second (271692.9 u,
                                           eefd66b9...)            d9da7381...)
=================================== ====== ======================= ==========================
4 threads                           3      1                       2
4 threads, address randomization    3      1                       2
off (``setarch -R``)
1 thread                            9      9                       0
=================================== ====== ======================= ==========================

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
