.. ============================================================================
.. r22-handshake-hold-and-both-trees.rst : hold cells on the fabric inputs,
..                                          and the top on both tree databases
.. ============================================================================

r22 Hold cells on the fabric inputs, and the top on both tree databases
=======================================================================

Record r21 left the top signing off against the record on the second
queue-scheduler tree database only: on it, fab_req_valid to req_valid_q
was the worst setup path (+0.144 ns) behind three hold cells, while on the
first database the worst path was a write-data input at +0.177 ns, 31.7 ps
off the record. This record finds why the flow's hold repair put three
cells there, changes the top's clock-tree stage at that cause (commit
d8d6659), and builds and signs off the top on both databases.

All runs of this record ran on one machine of 15 cores and 47 GB (an AMD
EPYC), another than that of records r19 to r21, with rumur from the Debian
package.

Runs 63 to 65: make signoff from an empty build folder on ce4fd38
-----------------------------------------------------------------

``make signoff NUM_CORES=4`` in a fresh clone of ce4fd38 (design files of
3418b91) with build/ linked to an empty folder, started at 22:02:

- mcs_frontend (run 63): SIGNOFF PASS, 29 passed, every figure equal to runs 43,
  55 and 60 (setup +0.1646 ns, hold +0.0065 ns, 23,670 cells).
- mcs_qsched (run 64): its clock-tree stage, on one thread, wrote the second
  database (``HPWL after 271692.9 u``, MD5 d9da7381...), the database of
  runs 24, 35 and 40, where the one-thread trials of record r19 on the
  other machine wrote the first. SIGNOFF PASS, 29 passed, equal to runs 48 and 61 (setup
  +0.0325 ns, hold +0.0065 ns, 36,445 cells, 336,628 um of wire).
- mcs_top (run 65): stopped at 00:38 in its detailed route, after the cause below
  was found, to free the cores for runs 66 to 69. No top sign-off, own
  check or hand-off ran in this run.

The fabric inputs' hold cells
-----------------------------

Read on the clock-tree stage's database of run 65's top (4_cts.odb, with
the flow's constraints and placement parasitics, the clock wires on M5 as
the flow sets them):

- Every timed fabric input path (fab_req_valid, fab_wdat_valid, 256 of
  fab_wdat_data and the 47 read bits of fab_req_cmd: 305 paths) carries
  hold cells (HB4xp67, 35 ps at FF and 80 ps at SS each): 290 paths two,
  15 paths three (fab_req_valid and 14 write-data bits). The 69
  read-completion fill inputs carry two each.
- With the hold cells of the fabric inputs taken out (a scratch session
  on that database), the four inputs read miss hold by 46.9 to 62.0 ps in
  the flow's view at FF (fab_req_cmd[3], fab_wdat_valid,
  fab_wdat_data[10], fab_wdat_data[229]). On fab_wdat_data[229] the input
  delay counts from the reference register's early clock arrival
  (301.3 ps) and the capture from the register's late one (342.8 ps),
  with no reconvergence credit between the two: 41.5 ps of on-chip
  variation and skew together. To that come 8 ps of uncertainty, 5 ps of
  library hold time, the flow's 20 ps of extra input margin and its
  10 ps hold margin. Two cells (70 ps) cover most paths and the worst need
  three, so the worst setup paths of the tops of runs 59 and 62 are
  write-data inputs with three cells (+0.176 to +0.179 ns at sign-off).
- fab_req_valid reaches req_valid_q through an AND3 that also takes the
  registered fab_req_ready (through an inverter) and the reset. Without
  hold cells it misses by about 42 ps (-7.7 ps with the D pin's cell
  alone, whose delay is 34.5 ps), so two cells on its own branch are
  enough. Its third cell, hold12471, sits after the AND3, on the D pin.
  fab_req_ready to req_valid_q, a register-to-register path on another
  clock branch, misses by 5.5 ps without that cell.
- The flow's hold repair (repair_timing) takes each failing endpoint's
  worst path and walks it from its start, putting a hold cell after every
  driver whose loads still miss the margin. At the AND3's output the D
  pin's slack is the worse of both paths, so the walk of the fabric input's
  path put the third cell on the shared output as soon as the ready
  register's path missed, whatever the input's own path needed. That path
  then had three cells and the AND3, and at +0.144 ns it became the top's
  worst setup path (run 62). In the build of run 59 it was not among
  the 15 worst paths; that build's hold cells were not read.

Commit d8d6659 puts one hold cell on the ready register's branch into
each handshake gate (req_valid_q from fab_req_ready, wdat_valid_q from
fab_wdat_ready) in flow/mcs_top/cts_post.tcl, ahead of the repair. The
script stops with an error where the gate or its input from the ready
register is not found. On run 64's second database, at the clock-tree
stage (run 66):

    fabric input paths with 2 / 3 hold cells         291 / 14 (all write-data bits)
    fab_req_valid to req_valid_q                     2 cells, +237.6 ps setup (estimate)
    fab_wdat_valid to wdat_valid_q                   2 cells, +248.5 ps
    worst setup (flow, after the stage's repair)     +178.9 ps (before: +158.4 ps)

Run 66: the top on the second database, with the change
-------------------------------------------------------

The top at d8d6659 in a copy of runs 63 to 65's build folder (its partitions and
the top's stages up to placement kept; ``make -f flow/top.mk top-final``
from the clock-tree stage on), then ``signoff run signoff/mcs_top.toml
--record``, the partition sign-off runs 63 and 64 copied beside it.

- Flow: after the clock-tree stage +178.9 ps of setup and +8.0 ps of hold
  (placement parasitics); after global route +111.1 and +10.0 ps; on the
  extracted routes +180.2 ps and -10.1 ps, and the hold ECO added 187
  buffers and routed clean.
- signoff: SIGNOFF PASS, 30 passed (record not applicable: this run wrote
  it). Setup +0.1527 ns at SS, hold +0.0100 ns at FF, 14,032 placed cells,
  445,895 um of wire, clock skew 45.3 ps, IR drop 1.29%, no DRC or router
  violation, mutants 96.7% and 100%. The record it wrote is the committed
  runs/signoff.csv: against the record of release 1.0 its setup moved by
  +6.9 ps, its cell area by +2.5% and its synthesized cells by +1.6%.

Five worst setup paths at SS (func) and hold paths at FF::

    +0.1527 fab_wdat_data[230] -> wdat_data_q[230]
    +0.1590 fab_wdat_data[232] -> wdat_data_q[232]
    +0.1591 fab_wdat_data[247] -> wdat_data_q[247]
    +0.1604 fab_wdat_data[245] -> wdat_data_q[245]
    +0.1614 fab_wdat_data[239] -> wdat_data_q[239]

    +0.0100 dfi0_wrdata[266] -> dfi0_wrdata[265]   (scan links)
    +0.0100 dfi2_wrdata[112] -> dfi2_wrdata[111]
    +0.0101 dfi0_wrdata[202] -> dfi0_wrdata[201]
    +0.0101 dfi0_wrdata[41] -> dfi0_wrdata[38]
    +0.0101 dfi1_wrdata[178] -> dfi1_wrdata[180]

fab_req_valid is no longer among them. The worst path, fab_wdat_data[230],
has three hold cells: two from the clock-tree stage's repair and a third
(hold14248) from the hold ECO on the extracted routes, and its input delay
counts from a register on clk_south_3. So the write-data inputs still set
the top's setup through the number of hold cells on each (two or three),
which follows a few picoseconds of each build's clock arrivals: +0.1527 ns
here, +0.176 to +0.179 ns in runs 59 and 62.
Counted on each top's final database (6_final.odb, the flow's final
constraints), the timed fabric inputs with two and three hold cells are
210 and 95 in run 66 (14 with three after the clock-tree stage) and 285
and 20 in run 69 (none with three after that stage): the hold ECO on the
extracted routes, which keeps the flow's extra 20 ps of input margin, adds
most of the third cells.

``make flat`` on run 66 and the partition runs 63 and 64: FLAT PASS in
every mode and corner; func and bist at SS setup +33.6 ps and hold
+23.4 ps, at FF hold +6.6 ps; shift at SS setup +408.5 ps. These equal the
flat figures of runs 60 to 62 (record r21).

``make maps`` and then ``make handoff RUN=66`` in the same folder built
every hand-off view in 6 min 37 s: 66 files, 904 MB, MANIFEST.csv naming
run 66 and commit d8d6659 marked -dirty, since the folder's
runs/signoff.csv held the record that run 66 had just written (the one
committed after it). These views are not a release's: the top on the
first database had not signed off against the same record.

Runs 67 to 69: the first database, with the change
--------------------------------------------------

In a second clone at d8d6659 (its build folder seen at the same path), the
queue scheduler's stages up to placement copied from run 64, and the
clock-tree stage and the rest run again with
``MCS_TREE_ORIENT_mcs_qsched=flow/mcs_qsched/tree_first.orient``; the
front end's build copied from run 63; then ``make signoff-levels``.

- mcs_frontend (run 67): SIGNOFF PASS, 29 passed, equal to run 63.
- mcs_qsched (run 68): the orientation step set sector_beat[201] to MX
  and [207] to MY, which gave the first database (MD5 eefd66b9..., as in
  record r20). SIGNOFF PASS, 29 passed: setup +0.0335 ns, hold
  +0.0052 ns, 36,426 cells, 336,899 um of wire, equal to runs 44 and 53.
- mcs_top (run 69), after the clock-tree stage: every timed fabric input
  path has two hold cells (fab_req_valid and fab_wdat_valid included), and
  none three; the flow's worst setup +216.6 ps, hold +7.9 ps; after global
  route +145.5 ps and +10.0 ps; on the extracted routes +224.9 ps and
  -7.4 ps, and the hold ECO added 80 buffers and routed clean.

  signoff against run 66's record: SIGNOFF FAIL, 30 passed, failed only
  record (19 of 20 items): cell area 1,901.3 um2 against the recorded
  1,951.6 um2, outside the 2% bound (39 um2). Setup +0.1723 ns at SS is
  19.6 ps from the recorded +0.1527 ns, inside the 22.2 ps bound; hold
  +0.0087 ns at FF, 13,324 placed cells, 452,360 um of wire, clock skew
  41.1 ps, IR 1.29%, no DRC or router violation, mutants 96.7% and 100%.
  The 50 um2 are hold cells: run 66 ended with 95 fabric inputs on three
  cells and 187 ECO buffers, run 69 with 20 and 80. ``make flat`` on run
  69 was stopped unfinished at this record's landing.

  Five worst setup paths at SS (func) and hold paths at FF::

      +0.1723 fab_wdat_data[246] -> wdat_data_q[246]
      +0.1739 fab_wdat_data[217] -> wdat_data_q[217]
      +0.1746 fab_wdat_data[233] -> wdat_data_q[233]
      +0.1748 fab_wdat_data[228] -> wdat_data_q[228]
      +0.1755 fab_wdat_data[245] -> wdat_data_q[245]

      +0.0087 u_cfg_root/return_data[25] -> u_cfg_root/access_rdata[25]
      +0.0096 u_cfg_root/return_data[26] -> u_cfg_root/access_rdata[26]
      +0.0100 dfi2_wrdata[117] -> dfi2_wrdata[116]   (scan link)
      +0.0100 dfi2_wrdata[154] -> dfi2_wrdata[153]
      +0.0101 dfi0_wrdata[257] -> dfi0_wrdata[258]

The next cause: the fabric inputs' hold margin
----------------------------------------------

On run 66's clock-tree database, with the fabric inputs' hold cells taken
out and hold repaired again (repair_timing -hold, margin 10 ps, as the
flow does), the count of hold cells per fabric input was (scratch
session, not a flow run):

    the flow's constraints (inputs' minimum delay -20 ps)   2 cells: 290   3 cells: 15
    the same with the fabric inputs' minimum delay at 0     1 cell: 60     2 cells: 245   3 cells: 0

(the 49 reserved command bits, which reach no register, are left out.) The flow's extra 20 ps on the fabric inputs' minimum delay puts
their hold need (57 to 72 ps in the flow's view) on the step between two
and three cells of 35 ps. Without it the need is 37 to 52 ps, under two
cells on every path, and the worst input path has two cells whatever the
build. The extra margin was set for the read-completion fill inputs (runs
21 and 25, +1.1 and -2.6 ps at sign-off), which keep it. That change, and
whether the hold ECO then adds a third cell, has not been built through
routing yet.

Run 70 is that change tried in the flow, uncommitted: d8d6659 with the
fabric inputs' line taken out of the flow-only minimum input delays of
constraints/mcs_top/mcs_top_flow.sdc (the fill inputs and the scan inputs
keep theirs), in a copy of run 66's build folder, through the top's
clock-tree stage only (its placement kept). After the stage's repair, on
the second database:

    fabric input paths with 1 / 2 / 3 hold cells     67 / 238 / 0
    worst fabric input setup (estimate)               +250.0 ps (run 66: +194.5 ps)
    the flow's worst setup and hold                   +178.9 ps, +7.1 ps (run 66: +178.9, +8.0 ps)
    hold cells inserted by the stage's repair        1,433 (run 66: 1,514)

Its routing was stopped unfinished at this record's landing; it was not
signed off.

CI
--

``.ci/run`` in a fresh clone with an empty HOME: on d8d6659 12 passed,
0 failed, 11 min 16 s; on fbb9651 (this record's first landing, with the
new runs/signoff.csv) 12 passed, 0 failed, 11 min 41 s.

Still open
----------

- The top on both tree databases against one record: run 69 fails the
  record of run 66 on cell area (-2.6%, hold cells), with setup inside
  its bound.
- The fabric inputs' hold cells still number two or three with the build,
  and with them the top's worst setup path moves by about 25 ps (+0.153 ns
  in run 66, +0.176 to +0.179 ns in runs 59 and 62), above the record's
  bound of 2% of the period (22.2 ps). The next step is the fabric
  inputs' extra minimum-delay margin in the flow's constraints (above;
  run 70 took the three-cell paths away at the clock-tree stage), built
  through sign-off on both databases, then a new record and both tops
  against it.
- No make signoff from an empty build folder has run on d8d6659; the hand-off
  of run 66 is a trial, not a release. Release 1.0.1 stays unreleased.
