.. ============================================================================
.. r24-assertion-start-and-clock-slew.rst : the ring node's assertion from a
..                                          random start, and the queue
..                                          scheduler's clock-pin slew
.. ============================================================================

r24 The ring node's assertion from a random start, and the queue scheduler's clock-pin slew
===========================================================================================

Record r23 left the front end's gate-level runs failing on the ring node's
assertion, which judged the response before the ring reset had acted. This
record mends the assertion (commit 844794c), signs off the front end, finds
the queue scheduler's layout of run 72 over the clock-pin slew limit at the
typical corner, tries two ECOs on its routed database that did not route,
and builds the top to GDS on that layout; its sign-off run was stopped at
landing. All runs of this record
ran on the machine of record r23 (15 cores, 47 GB), from the build folder
of runs 71 to 73.

The assertion from a random start
---------------------------------

Gate-level runs start every flop from a random value
(``+verilator+rand+reset+2``). The RTL bench obj of signoff's bench check,
run by hand with that option, shows the failure of run 71 on the RTL too:
``[9000] Assertion failed in mcs_tb.dut.u_ring_node.response_held`` at the
first ring_clk edge (start, seed 1). At that edge the handshake flops and
the ring reset synchronizer (two flops, no asynchronous set) hold arbitrary
values, and ring_rst reads 1 for certain only from the third edge.

Commit 844794c adds an assertion-only flag, response_judged, zero at time 0
by its declaration and set by ring_rst; the assertion judges only once it is
set. Synthesis removes it with the assertion (the flow's chformal -remove),
as it did response_before. Checks on 844794c:

- signoff --only design,bench on mcs_top: design 14 of 14, bench 16 of 16.
- The new bench obj from random starts (seeds 1, 3 and 5 each; start,
  core_reset, ring_reset, workload): BENCH PASS in all 12.
- The same bench with the ring bridge of 54d2932's parent (the fault of
  record r23, item 3): bench FAIL, ``core_reset: Assertion failed in
  mcs_tb.dut.u_ring_node.response_held``, 15 of 16 items. The assertion
  still catches the fault.

Runs 74 to 76: make signoff on 844794c
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on 844794c. Every stage of both
partitions was kept from runs 71 and 72 (their RTL is unchanged since
0562ad0); the top ran from synthesis.

- mcs_frontend (run 74): SIGNOFF PASS, 28 passed; gatesim 24 of 24. Setup
  +0.1646 ns, hold +0.0065 ns, 23,670 cells, the figures of run 63.
- mcs_qsched (run 75): SIGNOFF FAIL, 27 passed, failed clocks:

  ::

     fail slew/func/TT: 64.087 ps (at most 60),
       u_sched.g_entry[22].u_entry.row[0]$_DFF_P_/CLK; 8 of 5964 pins over

  Setup +0.0111 ns, hold +0.0076 ns, 5,469 um2 of cells, 352,216 um of
  wire. Run 72's sign-off run had been stopped before its clocks check.
- mcs_top (run 76): after the clock-tree stage +120.3 ps of setup and
  +8.1 ps of hold in the flow (1,674 hold buffers, 2 on the handshake
  branches); stopped in detailed route to free the cores for the ECO below.

The slow clock pins
-------------------

signoff holds register clock pins to 60 ps of slew at the typical corner
(ASAP7). In run 75, 16 pins read over 55 ps at TT, all on one leaf of each
of three queue entries' gated clocks (entries 22, 34 and 46; 69.5 ps at SS,
64.1 ps at TT at worst). Each entry clocks its registers through its clock
gate and a root BUFx12 with two leaf BUFx12; one leaf of entry 22 drives
18 registers spread over 27 x 12 um. The flow's slews at SS equal
signoff's to the femtosecond (the same extraction), and TT reads 0.922
times SS on these pins.

- The leaf buffers moved to SLVT (same layout, no routing) took 3 ps off
  at SS (69.5 to 66.5 ps): the leaf wire, not the driver, sets the slew.
- Run 77, in a copy of the build folder: a script split each leaf with a
  pin over 60 ps at SS, a second buffer of the same cell on the same input
  net taking the sinks away from the first (5 of 16, 15 of 17 and 7 of 17),
  placed at their centre with every other cell locked (largest move
  1.4 um), and rerouted the touched nets, after eco_vt.tcl's swaps. The
  detailed router stopped 18 minutes in with ``DRT-1231 Pin
  u_sched.g_entry[25].u_entry.candidate$_SDFF_PP0_/SE does not have access
  point``, a register 25 um from the nearest split leaf.
- Run 78, in the build folder, the same split ahead of eco_vt.tcl on the
  filled database, with its own extraction: the detailed router's first
  pass grew to 1,686,597 violations by 90% and was stopped.

Neither ECO landed, and the flow is as in run 72. A new layout of the
queue scheduler with short clock leaves needs its clock-tree stage and
detailed route again (2 h 27 min in run 72), and the top after it; that did
not fit into this session. The queue scheduler's clocks check stays open.

Runs 79 to 81: make signoff on 844794c again
--------------------------------------------

The queue scheduler's build folder was put back to its state after run 72
(a copy taken before the ECOs, MD5 of 6_final.odb 92ea440a... as before),
and every stage of it was kept. ``make signoff SIGNOFF_FLAGS=--record``
then ran the two partitions' sign-off runs again and the top from its
detailed route (its stages up to global route were kept from run 76).

- mcs_frontend (run 79): SIGNOFF PASS, 28 passed, the figures of run 74.
- mcs_qsched (run 80): SIGNOFF FAIL on clocks alone, the figures of run
  75: setup +0.0111 ns, hold +0.0076 ns, 36,550 placed cells, 51.55%
  utilization, port skew 21.0 ps, IR drop 0.89%, mutants 96.7% and 100%,
  coverage 100%, clock-pin slew 64.1 ps at TT.
- mcs_top (run 81): the flow after the clock-tree stage +120.3 ps of
  setup and +8.1 ps of hold; on the extracted routes +118.4 ps and
  -31.97 ps, -22.6 ps after eco_skew.tcl (34 chain buffers), and the hold
  ECO added 170 buffers and routed clean (340 nets). Its sign-off run
  passed lock, size, structure, design, equiv, grid, bench (16 of 16),
  placement, crossings, rtl, parasitics, electrical, slack (45 of 45),
  corners, macros, gatesim (24 of 24), clocks, power, exceptions,
  constrained, sdc, coverage, routing, ir, lvs and mutants; it was stopped
  at landing 56 minutes in, in drc, so drc, levels, goals and record did
  not run, it wrote no report.json and runs/signoff.csv holds no figure of
  it (the rows of mcs_frontend and mcs_qsched there are runs 79 and 80).

Own checks on 844794c, each run on its own (make signoff's own sequence
was not waited for): make xcheck PASS, make proofs 7 of 7 proved, make
proofs-bad PASS (every bad case caught), make model PASS, make checks PASS
(utilization 51.55% and 53.41%, channels 10.01 um at most, SLVT 7.9%, 5.8%
and 4.6%, scan chains of at most 299, 332 and 286 flops, and every case of
tests/cases failing it). make maps PASS, make scan PASS (20, 16 and
104 chains; 31,312 of 31,312 scan flops at the top, the longest 332), make
scan-bad PASS. make bist-gl was stopped at landing in its build, and
make flat, flat-bad and bist-gl-bad, which follow the top's whole sign-off
run, did not run. make handoff did not run. CI was not run in this
record.

Open at the end of this record: the queue scheduler's clock-pin slew at TT
(a clock-tree stage that bounds the leaves' spread, or the split above run
before detailed routing, then the top again); the top's drc, levels, goals
and record on run 81 or its successor; make flat, bist-gl, flat-bad,
bist-gl-bad and handoff on the mended RTL; CI on 844794c and later.
