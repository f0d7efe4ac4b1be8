.. ============================================================================
.. r21-register-stages-and-both-trees.rst : register stages on the top's
..                                           die-crossing paths; the top on
..                                           both queue-scheduler databases
.. ============================================================================

r21 Register stages on the top's die-crossing paths, and the top on both tree databases
=======================================================================================

Record r20 left the top failing its setup record on both of the queue
scheduler's tree databases: its worst paths, u_qsched3/bist_done to
u_regs/bist_result (+69.1 ps) and u_sequencer/slot_odd to u_allocator1
(+84.0 ps), cross the die and move with the partition's database. This
record changes the RTL on those paths and on the next one that moved the
same way, builds the top on each database, and gives the sign-off record
that both meet.

RTL changes
-----------

Commit 4a0eee0:

- The register block registers the partitions' BIST busy, done and fail
  outputs before it judges the end of a run (u_regs/partition_busy_q,
  partition_done_q, macro_fail_q). BIST_DONE and BIST_RESULT are set one
  cycle later, with the fail flags of the same cycle as before, and
  BIST_CYCLES leaves out the start pulse's cycle, so it still reads 5,126
  (specification, section 5). scripts/bist_map.tcl follows a fail flag
  through the new register to its result bit.
- Each pair allocator keeps its own slot-parity flip-flop, with the reset
  and next state that the sequencer's parity had; the sequencer sends only
  the first-release pulse (slot_restart), which loads that flip-flop alone.
  Grants are unchanged in every cycle (specification, section 2.4).

signoff's bench passed 16 of 16 on it (bench_bist_cycles=5126), coverage 4
of 4, and the mutant draw 29 of 30 (96.7%), the survivor being the front
end's survivor 27 of earlier records.

Commit 3418b91: each partition reads its own copy of CTRL.BIST_MODE, one
cycle behind the register (rtl/mcs_top_mode_copy.sv, five instances
u_bist_mode_fe and u_bist_mode_qs0 to qs3). Run 58 (below) showed
u_regs/bist_mode to u_qsched3/bist_mode as the top's worst setup path at
global route once the two paths above were gone (+18.5 ps, u_qsched2
+29.2 ps, the next endpoint +123 ps): the collars use the mode as it
arrives, and their select is far inside each partition. A start is
accepted only while the mode is set and leaves the registers one cycle
after the command, so its pulse meets a set copy (specification,
section 5). The top's SDC holds each copy's output by case analysis in the
func and bist modes; read on run 59's floorplan in func mode, all six
outputs (the register and the five copies) held the value for
bist_mode = 0. The copies are one module each, since Yosys merged five
equal flip-flops of one module into one in a trial, (* keep *) on the
signal notwithstanding. signoff's bench passed 16 of 16 on 3418b91.

Runs 55 and 56: make signoff from an empty folder, stopped by memory
--------------------------------------------------------------------

``make signoff NUM_CORES=4`` on 4a0eee0 in a fresh clone with an empty
build folder started at 16:12. mcs_frontend gave SIGNOFF PASS (run 55),
equal to run 47 in every figure read (setup +0.165 ns, hold +0.0065 ns,
IR 0.39%). The queue scheduler's detailed router (run 56) was killed by the
kernel's out-of-memory handler 28 minutes in, at 16.4 GB, while a hold-ECO
trial (run 57, 13.9 GB) and the top of run 58 ran beside it on the same
47 GB machine; every later step then failed for want of its database, and
the run ended at 17:11 with exit 2. The cause is the load put beside it,
not the flow. Started again, such a run would have ended after the time
left in this session, so the make signoff of section "Runs 60 to 62"
reuses the partitions of runs 47 and 48 instead.

Run 57: the hold ECO's DRT-1231, trials on run 54's database
------------------------------------------------------------

On a copy of run 54's database (the top of 1268408 on the first
database), eco_hold.tcl was run as the flow runs it, on four threads:

- Routing again every net of the cells within a micron of a new buffer
  (2,879 nets) stopped as run 54 did, 90% through the first pass, on
  DRT-1231 at req_cmd_q[30]$_DFF_P_/SE. That flip-flop had no new buffer
  within 5 um, its SE net (a 14-pin scan-enable branch) kept its wires,
  and every signal pin of the database had a preferred access point.
- Catching the error, destroying the wires of every net of that cell and
  running detailed_route again in the same session went through, but its
  first pass began with the 386 violations left by the stopped one, and
  64 passes ended at 386 (138 shorts, 133 spacing, the rest end-of-line and
  cut spacing, on nets such as scan_in[6] and clknet_0_ring_clk that the
  ECO had not touched). Neither change was kept: eco_hold.tcl is unchanged.

On the databases of 4a0eee0 and 3418b91 the hold ECO routed clean with
no DRT-1231 (runs 58 and 59), so the item stays open for the case where
it comes back: a fresh session for the second attempt, or routing every
wire again from the guides, are the next trials.

Run 58: the top of 4a0eee0 on the first database
------------------------------------------------

Built in the second build folder with
``MCS_TREE_ORIENT_mcs_qsched=flow/mcs_qsched/tree_first.orient`` on run
53's partition views (every partition stage kept). The flow's setup at SS
was +109.2 ps after placement, +9.6 ps after the tree, +18.5 ps at global
route and +15.6 ps on the extracted routes before the hold ECO, where hold
was -15.3 ps; the ECO added 446 hold buffers and routed with no violation.
At global route (OpenSTA on the global routes, slow corner) the worst
endpoints were u_qsched3/bist_mode +18.5 ps and u_qsched2/bist_mode
+29.2 ps, then u_allocator1/even_cmd_row[1] +123.1 ps: so 3418b91. Its
sign-off run was stopped for that commit.

Run 59: the top of 3418b91 on the first database
------------------------------------------------

Built as run 58, in the second build folder on run 53's partition views,
then ``signoff run signoff/mcs_top.toml --record`` on it (8 cores). The
flow's setup at SS: +288.2 ps after placement, +216.6 ps after the tree,
+145.5 ps at global route, +222.6 ps on the extracted routes; hold -9.5 ps
there, and the hold ECO added 95 buffers and routed with no violation and
no DRT-1231.

signoff gave SIGNOFF FAIL on one check, levels: the partitions' sign-off
reports in that folder (runs 53 and 47) were written before the top's RTL
changed, and signoff takes a change of any design file as a change of the
level ("build/signoff/mcs_qsched/report.json says PASS, but changed since:
rtl/mcs_top_allocator.sv, ..."). The partitions' own files are unchanged
since, and their sign-off runs again in runs 60 and 61 passed, but in this
folder they were not run again, so run 59 is not signed off. Its 29 other
checks passed. Its figures: setup +0.1775 ns at SS, hold +0.0100 ns at FF,
13,342 placed cells, 452,439 um of wire, clock skew 42.1 ps, clock slew
37.5 ps, IR drop 1.30%, mutants 96.7% and 100%.

The record that this run wrote was not kept: against the record in
runs/signoff.csv (unchanged since record r19), every figure of run 59 lies
within the bound but setup, +0.1775 ns against +0.1457 ns, 31.7 ps off
where 22.2 ps is allowed; and a record written from run 59 would put run 62
(+0.1438 ns) 33.7 ps off. This comparison is read from the two reports'
figures; no sign-off run compared run 59 with the kept record.

Flat timing on run 59 (make flat in its folder): func and bist at SS setup
+44.8 ps and hold +22.1 ps, at FF hold +5.3 ps; shift at SS setup
+362.8 ps. Every mode and corner gave FLAT PASS.

Runs 60 to 62: make signoff on 3418b91, on the second database
--------------------------------------------------------------

``make signoff NUM_CORES=4`` on 3418b91 in the folder of runs 47 to 49,
its checkout bound at /work/run in a mount namespace. Every partition stage
was kept (the partitions' files are those of 1268408), so the queue
scheduler is run 48's second database; the top was built again from
synthesis. This is not a run from an empty folder.

- Run 60, mcs_frontend: SIGNOFF PASS, 29 passed, figures equal to run 47
  (setup +0.1646 ns, hold +0.0065 ns, IR 0.39%).
- Run 61, mcs_qsched: SIGNOFF PASS, 29 passed, equal to run 48 (setup
  +0.0325 ns, hold +0.0065 ns, 36,445 cells, 336,628 um).
- Run 62, mcs_top: SIGNOFF PASS, 31 passed, record 20 of 20. Setup
  +0.1438 ns at SS, hold +0.0100 ns at FF, 13,731 placed cells,
  445,728 um of wire, clock skew 41.1 ps, clock slew 39.0 ps, IR drop
  1.29%, mutants 96.7% and 100%. The flow had +151.9 ps of setup and
  -5.0 ps of hold on the extracted routes; the hold ECO added 82 buffers
  and routed clean.

The own checks of this make signoff ran after run 62 in the Makefile's
order. Read in its log at 21:15: make xcheck passed (XCHECK PASS), make
proofs and proofs-bad passed (PROOFS PASS, every listed change caught), the
models ran, make scan passed at every level (the top: 104 chains, 31,308 of
31,308 scan flops, longest 332) and scan-bad failed as it must, make checks
gave FLOORPLAN PASS on every level with each failing case failing, make
maps wrote all 10 macros, and make flat gave FLAT PASS in every mode and
corner: func and bist at SS setup +33.6 ps and hold +23.4 ps, at FF hold
+6.6 ps; shift at SS setup +417.3 ps. make bist-gl, flat-bad and
bist-gl-bad were still running when this record was written, so the make
signoff's exit status is not given here, and no ``make handoff`` was run
from it.

Worst paths of both tops
------------------------

Five worst setup paths at SS in func mode (signoff's timing/func/SS/setup.rpt)::

    run 59, first database            run 62, second database
    +0.1775 fab_wdat_data[109] -> wdat_data_q[109]   +0.1438 fab_req_valid -> req_valid_q
    +0.1781 fab_wdat_data[149] -> wdat_data_q[149]   +0.1758 fab_wdat_data[68] -> wdat_data_q[68]
    +0.1781 fab_wdat_data[247] -> wdat_data_q[247]   +0.1770 fab_wdat_data[141] -> wdat_data_q[141]
    +0.1788 fab_wdat_data[103] -> wdat_data_q[103]   +0.1775 fab_wdat_data[229] -> wdat_data_q[229]
    +0.1788 fab_wdat_data[136] -> wdat_data_q[136]   +0.1775 fab_wdat_data[59] -> wdat_data_q[59]

Five worst hold paths at FF in func mode (timing/func/FF/hold.rpt), all
scan links between DFI write-data registers::

    run 59                                          run 62
    +0.0100 dfi2_wrdata[117] -> dfi2_wrdata[116]    +0.0100 dfi0_wrdata[257] -> dfi0_wrdata[256]
    +0.0100 dfi2_wrdata[173] -> dfi2_wrdata[172]    +0.0100 dfi0_wrdata[261] -> dfi0_wrdata[260]
    +0.0100 dfi3_wrdata[258] -> dfi3_wrdata[259]    +0.0100 dfi1_wrdata[148] -> dfi1_wrdata[149]
    +0.0101 dfi0_wrdata[91] -> dfi0_wrdata[89]      +0.0101 dfi0_wrdata[59] -> dfi0_wrdata[60]
    +0.0101 dfi2_wrdata[163] -> dfi2_wrdata[162]    +0.0101 dfi3_wrdata[195] -> dfi3_wrdata[196]

No path into or out of a partition is among the five worst setup paths
of either top any more: both are set by the fabric's input ports, with
0.55 ns of input delay in the top's constraints. On both
databases the write-data inputs give +0.176 to +0.179 ns. The one path
that still differs is fab_req_valid to req_valid_q on the second
database: the flow's hold repair put three hold buffers (HB4xp67, 82, 87
and 83 ps at SS) on it around the input buffer and an AND3, and they
take the path to +0.1438 ns; on the first database it is not among the 15
worst paths of the report. Why the hold repair needed them on one build
and not the other was not traced.

Still open
----------

- The top does not give SIGNOFF PASS on both tree databases against one
  record: run 62 passes against the kept record, run 59 lies 31.7 ps
  above it in setup (and fails levels in its folder). The difference is
  the hold buffers on fab_req_valid to req_valid_q, a top-level input
  path; the next step is at that cause, in the hold repair of the input
  ports (a hold budget on the port, or the register's clock branch) so
  that neither build strings buffers on it, then both tops again.
- No make signoff from an empty build folder passed on this commit: runs
  55 and 56 stopped on memory, and runs 60 to 62 reuse the partitions of
  runs 47 and 48. Release 1.0.1 stays unreleased.
- The hold ECO's DRT-1231 (run 57) did not come back on 4a0eee0 or
  3418b91, but no change to eco_hold.tcl cured it on run 54's database.
