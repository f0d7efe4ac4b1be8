.. ============================================================================
.. r26-levels-from-an-empty-build-folder.rst : every level of fe11366 again,
..                                             from an empty build folder
.. ============================================================================

r26 Every level of fe11366 again, from an empty build folder
=============================================================

Record r25 left the top of fe11366 (run 85) built to GDS, its sign-off run
stopped in drc. The machine of that record kept no build folder, so this
record builds every level of fe11366 again from an empty build folder and
runs sign-off and the own checks on them. Commit fe11366 holds the design
files of this record's landing; later commits change records and documents
only. All runs ran on one machine of 15 cores and 47 GB, with rumur from the
Debian package, build/ linked to a new empty folder under /var/cache.

The steps are those of ``make signoff``, run one by one so that routing
could take the cores that the other steps left free: no single ``make
signoff`` ran. Each partition's flow was ``make flow-LEVEL``, with the
detailed router on 11 threads for mcs_qsched and on 4 for mcs_frontend
(``ROUTE_CORES``, 8 in ``make signoff``, is no input of a stage). The top's
flow ran through global route as ``make -f flow/top.mk VIEW_STAGE=6_final
top-grt`` on its default 8 threads, its detailed route as ``make -f
flow/flow.mk LEVEL=mcs_top NUM_CORES=8 ROUTE_CORES=14
MCS_VIEW_ROOT=$PWD/build VIEW_STAGE=6_final flow-route``, and its final
stage as ``make -f flow/top.mk VIEW_STAGE=6_final top-final``. The
detailed router's result does not follow its thread count: the queue
scheduler's 6_final.odb has the MD5 of run 82's, routed on 8 threads, and
the top's first pass left the violations of run 85.

Two ways of starting a level's stages again found on the way, neither a
fault of the build that ``make signoff`` runs:

- ``TOP_CORES=12`` sets the top's NUM_CORES, which the flow's variable
  table gives to every stage, so a run with it started again from the
  top's synthesis. It was stopped during synthesis.
- ``VIEW_STAGE=6_final`` reaches the flow's variables from the command
  line of the top's make targets, so a call of flow.mk without it hashes
  otherwise and starts again from synthesis too. One was stopped in global
  placement; the call above names it, and its synthesis, floorplan and
  global placement ran again with the same outputs, so the later stages
  were kept.

Run 86: mcs_frontend
--------------------

``make flow-mcs_frontend ROUTE_CORES=4`` from the empty folder, 21:23 to
22:13 (detailed route 20 min 15 s), then ``make signoff-mcs_frontend
SIGNOFF_FLAGS=--record`` (3 jobs, 45 min): SIGNOFF PASS, 28 passed. Every
figure equals runs 63, 74, 79 and 83: setup +0.1646 ns, hold +0.0065 ns,
23,670 placed cells, 53.41%, 116,730 um of wire, IR drop 0.39%,
14.18 mW, mutants 100% and 95%, lines and branches 100%, BIST 5,126
cycles, gatesim 24 of 24; drc on 36 of the die's 110 windows with no
marker outside the stock rules. runs/signoff.csv did not change with
``--record``.

Run 87: mcs_qsched
------------------

``make flow-mcs_qsched ROUTE_CORES=11`` from the empty folder, 21:23 to
00:31. The tree stage on one thread split the same 93 leaves as run 82;
global route gave setup +0.025 ps and hold +10.0 ps, as in run 82. Detailed
route: 17,815 violations after the first pass (run 82: 17,815), 0 at the
end, 2 h 34 min 52 s on 11 threads (run 82: 2 h 40 min on 8, while the
front end's route used 4 other threads for its first 20 minutes).
eco_vt.tcl moved 105 cells to SLVT in one round and swapped no driver for
slew. MD5 of 6_final.odb b4505458..., that of run 82 (of 6_final.gds
50e007b2...; the stream's file differs from run 82's, the database does
not).

``make signoff-mcs_qsched SIGNOFF_FLAGS=--record`` (3 jobs, 58 min, while
the top was built): SIGNOFF PASS, 28 passed, every figure equal to run 84:
clock-pin slew at TT 36.3 ps at worst (at most 60 ps), setup +0.0077 ns,
hold +0.0073 ns, port skew 23.1 ps, 36,697 placed cells, 51.74%,
353,686 um of wire, IR drop 0.89%, 19.50 mW, mutants 96.7% and 100%,
lines and branches 100%, gatesim 24 of 24, drc on 36 of the die's 165
windows with no marker outside the stock rules. runs/signoff.csv did not
change with ``--record``.

Own checks on runs 86 and 87
----------------------------

``make -f flow/checks.mk checks-level checks-level-bad`` for both
partitions: FLOORPLAN PASS (SLVT 8.0% and 5.8% of the cells, 20 chains of
at most 299 flops and 16 of at most 332), and each bad case fails its
check. ``make scan-qsched``, ``make scan-frontend`` and ``make scan-bad``
pass (5,964 of 5,964 scan flops in 20 chains; 5,310 in 16). make xcheck,
make proofs, make proofs-bad and make model passed at the start of the
record.

Run 88: mcs_top
---------------

The top's flow from synthesis on the partitions' views of runs 86 and 87,
from 00:40. Every figure so far is that of run 85: after the clock-tree
stage setup +124.2 ps and hold +8.9 ps in the flow (1,374 hold buffers);
after global routing no overflow, setup +103.6 ps and hold +9.2 ps (506
more hold buffers); detailed route 8,842 violations after its first pass,
0 at the end, 39 min 11 s on 14 threads. On the extracted routes
eco_vt.tcl swapped one driver for slew, eco_skew.tcl moved 18 chain
buffers, and eco_hold.tcl added 75 hold buffers and routed 150 nets again.

At landing (03:10) eco_hold.tcl's detailed route of those nets was in
its second pass, 70% through (8 threads); it was stopped there, so run 88
has no GDS and no sign-off run, and the top is not signed off on fe11366.

Times of this record, for planning a build from an empty folder on this
machine: the front end's flow 50 min; the queue scheduler's 3 h 8 min, of
which its detailed route 2 h 35 min; the top's flow through global route
about 40 min on 8 threads, its detailed route 39 min on 14 threads, and its
final stage over 30 min before it was stopped; the partitions' sign-off runs 45 and 58 min on 3
jobs each. With the top's sign-off run (about two hours on 8 jobs, record
r25) after them, the chain from an empty folder to the top's verdict is
longer than six hours.

Open at the end of this record: the top's GDS and sign-off run on fe11366;
make checks and make scan on the top, make maps, make flat, make bist-gl,
their bad cases and make handoff on them; a single ``make signoff`` from an
empty build folder on a commit of release 1.0.1.
