.. ============================================================================
.. r25-gated-clock-leaves.rst : the queue entries' gated clock leaves split
..                              in the tree stage, and the levels again
.. ============================================================================

r25 The queue entries' gated clock leaves split in the tree stage, and the levels again
=======================================================================================

Record r24 left the queue scheduler's layout of run 72 over the clock-pin
slew limit at the typical corner (64.1 ps against 60 ps, 8 pins). This
record finds why the tree builder makes those leaves, splits them in the
clock-tree stage (commit fe11366), builds the queue scheduler again from
that stage and the top after it, and runs sign-off on them. All runs of
this record ran on the machine of record r24 (15 cores, 47 GB), from the
build folder of runs 79 to 81.

The entries' leaves
-------------------

Each of the 48 queue entries clocks its 27 registers from its clock gate
(entry_clk). A read of run 72's routed database with its extraction, leaf
by leaf at SS:

==================================== ========= =============== =========
Leaf net                             Registers Spread (um)     Slew (ps)
==================================== ========= =============== =========
clknet_1_0__leaf ... entry[22]       17        26.6 x 11.9     69.5
clknet_1_1__leaf ... entry[46]       16        25.5 x 30.5     67.0
clknet_1_0__leaf ... entry[34]       17        20.8 x 22.4     64.7
clknet_1_0__leaf ... entry[5]        17        14.5 x 20.0     55.5
worst leaf of the ungated tree       20        18.8 x 11.6     33.9
==================================== ========= =============== =========

The tree builder builds each gated net as an H-tree of its own and stops
dividing it once a branch holds 15 sinks or fewer (``CTS-0032 Stop
criterion found. Max number of sinks is 15``), so every entry gets two
leaves, of 16 or 17 registers and of 10 or 11, wherever placement put
the entry's logic. The sink-clustering settings do not reach these nets:
tree-stage trials on run 72's placement with sizes and diameters 16/24,
14/20 and 20/20 (in place of 20/30) built the same entry leaves (the
estimate of the slowest entry pin on the placement stayed at 49.4 ps in
each). The flow's ungated leaves, clustered at up to 20 registers within
30 um, all stay under 34 ps at SS.

The split
---------

Commit fe11366 gives the queue scheduler a tree hook of its own
(flow/mcs_qsched/cts_post.tcl): it runs the hook of every level and then
splits each leaf behind a clock gate with more than 12 registers spread
over more than 20 um of half-perimeter, or spread over more than 40 um.
The sinks are parted in two groups by two-means on their places, the leaf
buffer moves to the centre of one group, and a new buffer of the same
cell, on the same input net, drives the other from its centre; both halves
keep the leaf's depth in the tree. The detailed placer then legalizes the
buffers (largest move 3.2 um). Nothing else of the flow changed, and the
front end and the top keep the common hook.

Run 82: the queue scheduler from its clock-tree stage to GDS
------------------------------------------------------------

``make -f flow/flow.mk LEVEL=mcs_qsched flow-all`` on fe11366. Synthesis,
floorplan and placement were kept from run 72 (their inputs are unchanged);
the tree stage on one thread built run 72's tree again (the same setup and
hold figures before the hook's new part) and then split 93 leaves: 80 of
the entries' leaves, and 13 leaves of the beat, output and stage registers'
gated clocks, which are clustered but spread over more than 20 um. Of the
splits, 12 left 4 registers with the leaf buffer and took 13 to the new
one, the outlying registers of the entry forming the smaller group.

- Tree stage: 1,450 hold buffers (the same repair as run 72), then after
  the split setup -5.0 ps and hold -2.6 ps on placement estimates.
- Global route: no overflow on any layer, 423,947 um of wire (run 72:
  417,488 um); repair inserted 10 buffers and 220 hold buffers (run 72:
  171), setup +0.025 ps and hold +10.0 ps on the global routes.
- Detailed route: 17,815 violations after the first pass (run 72: 17,025),
  0 after the ninth pass, 2 h 40 min on 8 threads (run 72: 2 h 27 min).
- eco_vt.tcl on the extracted routes: 105 cells to SLVT in one round,
  setup from +3.3 ps to +10.1 ps, hold +0.14 ps in the script's view; no
  driver swapped for slew.
- MD5 of 6_final.odb b4505458..., of 6_final.gds 2f42d5c3....

The same read of the routed database as above, leaf by leaf at SS: the
slowest register clock pin of any leaf is 41.0 ps (entry 12, a leaf of 16
registers within 9.9 x 10.0 um that was not split), against 69.5 ps in
run 72; no register pin is over 55 ps.

.. image:: mcs_qsched_routed_run82.png

Runs 83 and 84: the partitions' sign-off runs on fe11366
--------------------------------------------------------

``make -j 4 -k signoff-levels SIGNOFF_FLAGS=--record`` on fe11366; every
stage of both partitions was kept (the front end's from runs 71 and 74, the
queue scheduler's from run 82), and the top ran from synthesis (run 85).

- mcs_frontend (run 83): SIGNOFF PASS, 28 passed; the figures of runs 74
  and 79 (setup +0.1646 ns, hold +0.0065 ns, 23,670 placed cells, 53.41%,
  port skew 17.7 ps, IR drop 0.39%, mutants 100% and 95%).
- mcs_qsched (run 84): SIGNOFF PASS, 28 passed. Clock-pin slew at TT
  36.3 ps at worst (at most 60 ps; 0 of 5,964 pins over), on
  u_sched.g_entry[12].u_entry.col[0]. Setup +0.0077 ns, hold +0.0073 ns,
  port skew 23.1 ps at SS (at most 55.6 ps), 36,697 placed cells, 5,495
  um2 of cells, 51.74% utilization, 353,686 um of wire, IR drop 0.89%,
  19.50 mW (run 80: 19.45 mW; clock tree 2.97 mW), mutants 96.7% and 100%,
  lines and branches 100%, gatesim 24 of 24, no DRC marker outside the
  stock rules.

runs/signoff.csv holds the figures of runs 83 and 84 (``--record``).

CI
--

.ci/run in a fresh clone of fe11366 with an empty HOME, while run 82's
detailed route used 8 other cores: 12 passed, 0 failed, 24 min 17 s.

Own checks on fe11366
---------------------

Run on their own while the top was built: ``make -f flow/checks.mk
checks-level checks-level-bad`` for mcs_qsched and mcs_frontend on runs
84 and 83 pass (utilization 51.74% and 53.41%, SLVT 8.0% and 5.8% of the
cells, 20 chains of at most 299 flops and 16 of at most 332, and each bad
case failing its check). CI ran make xcheck, make proofs and make
proofs-bad. make model passes: the three models hold every invariant
(2,429,946, 2,818,871 and 4,473,096 states), and each of the 20 variants
with one rule taken out is caught with its counterexample.

Run 85: the top on fe11366
--------------------------

The top's flow from synthesis on the partitions' views of runs 82 and 83
(``make -j 4 -k signoff-levels``, above). After the clock-tree stage
setup +124.2 ps and hold +8.9 ps in the flow (1,374 hold buffers); after
global routing no overflow, setup +103.6 ps and hold +9.2 ps (506 more
hold buffers). Detailed route: 8,842 violations after its first pass (run
81: 9,158), 0 at the end, 55 minutes on 8 threads. On the extracted routes
eco_vt.tcl swapped one driver for slew (setup +140.4 ps, hold -26.3 ps in
the script's view), eco_skew.tcl moved 18 chain buffers (setup +167.7 ps),
and eco_hold.tcl added 75 hold buffers and routed 150 nets again, clean
(run 81: 34 chain buffers, 170 hold buffers, 340 nets). 13,533 cells at the
top. MD5 of 6_final.odb 43371118..., of 6_final.gds 46c62659....

.. image:: mcs_top_routed_run85.png

Its sign-off run (``--record``, 8 jobs) passed lock, size, structure,
design, equiv, crossings, grid, bench (16 of 16), parasitics, electrical,
placement, slack (45 of 45), corners, rtl, exceptions, clocks (24 of 24),
constrained, power, sdc, coverage, macros, gatesim (24 of 24), routing,
mutants, ir and lvs. signoff's timing reports of that run give setup
+0.1678 ns at SS (func and bist) and hold +0.0097 ns at FF; its IR run
0.93% on VDD and 9.10 mV (1.30%) on VSS. It was stopped at landing in drc,
about 70 of its windows done 40 minutes in, so drc, levels, goals and
record did not run: it wrote no report.json, runs/signoff.csv holds no
figure of it, and the top is not signed off on fe11366.

Own checks on run 85's netlists, each run on its own: make scan PASS (20,
16 and 104 chains; 31,312 of 31,312 scan flops at the top, the longest
332), make scan-bad PASS, make checks PASS (channels 10.01 um at most,
SLVT 4.6% at the top, 104 chains of at most 286 flops, every case of
tests/cases failing its check), make maps PASS (10 macros). make bist-gl
was stopped at landing while Verilator built its RTL model; make flat,
flat-bad and bist-gl-bad, which follow the top's whole sign-off run, and
make handoff did not run.

Open at the end of this record: the top's drc, levels, goals and record
on run 85 (a sign-off run of the top alone, about two hours at 8 jobs);
make flat, make bist-gl, their bad cases and make handoff on it; a make
signoff from an empty build folder on a commit of release 1.0.1.
