.. ============================================================================
.. release.rst : release notes of Pontedera-MCS
.. ============================================================================

================================
Pontedera-MCS release 1.0 notes
================================

Release 1.0 is commit cc3a6a9; no release tag is kept in the repository,
so a release is named by its commit. Its design files are those of commit
0416946, and the commits after it change only documents and run records. Its figures come
from one ``make signoff NUM_CORES=4`` on that commit, from a build folder
created empty for it on a new machine: runs 31 (mcs_frontend), 32
(mcs_qsched) and 33 (mcs_top) of the run table, record r17. The run took
4 h 59 min and gave SIGNOFF PASS at every level with every own check passing.

1 Contents
==========

``make handoff RUN=33`` builds the hand-off views from that run under
``build/handoff/``, one folder a level, with ``MANIFEST.csv`` giving each
file's size, SHA-256, source and the sign-off verdict it rests on. It took
6 min 19 s.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - View
     - Format
     - Levels
   * - Layout
     - GDS
     - mcs_qsched, mcs_frontend, and mcs_top with the partitions merged
   * - Abstract
     - LEF
     - mcs_qsched, mcs_frontend, mcs_top
   * - Timing model
     - Liberty
     - each level at SS, FF and TT, each corner written in a session of its
       own
   * - Netlist
     - Verilog
     - each level's routed netlist
   * - Parasitics
     - SPEF
     - each level at each corner
   * - Constraints
     - SDC
     - each level, one file for each of func, bist and shift, read without
       an environment variable
   * - Flat timing
     - text
     - the whole block in func, bist and shift at SS and FF
   * - Scan-chain map
     - text
     - each chain port with its level, instance, clock and length
   * - Macros and BIST controllers
     - text
     - each macro with its partition, collar, controller, result bit and
       register over the ring
   * - IR drop
     - text
     - each level's static drop on both rails

The integration notes give the pins, clocks, resets, port budgets, modes,
power, the BIST and scan procedures and the refresh and reset bounds.

2 Figures
=========

The README's targets table gives every target of the requirements with its
figure and run; record r17 gives each level's sign-off figures. In short:
setup at SS +0.165, +0.033 and +0.145 ns (mcs_frontend, mcs_qsched,
mcs_top), hold at FF +0.0065, +0.0052 and +0.0032 ns, flat timing +44.8 ps
setup at SS and +0.7 ps hold at FF, port-register skew at most 45.1 ps,
IR drop at most 1.30% at the top and 2.18% top and partition together,
BIST 5,126 cycles on the final netlists.

3 Open items
============

- Hold at the scan inputs of u_qsched0 is thin: +0.7 ps in flat timing at FF.
- The beat-slot 3 mutant proof assumes the front end's inputs as the top's
  RTL drives them; that is not proved at the top (closed after 1.0,
  section 4).
- The clock-tree stage is not bit-repeatable, so a rebuild can differ in the
  last digits (record r16). A second build of release 1.0 failed (runs 34
  to 36, section 4).
- The SRAMs are abstract macros with typical-only views; power and IR are
  estimates.
- Refresh stops across a core reset (integration notes, section 8).

4 After 1.0
===========

- A second ``make signoff`` from an empty build folder on the release
  commit (runs 34 to 36, record r18) did not repeat runs 31 to 33. The
  queue scheduler's clock-tree stage wrote the other of its two databases,
  and the top built on it failed sign-off on hold (-2.9 ps at FF) and on
  the setup record (+61 ps against +146 ps). The hand-off views of run 33
  stay the signed-off ones. The item "not bit-repeatable" above is
  therefore worse than the last digits: a rebuild can fail.
- ``make proofs`` now proves the beat-slot 3 proof's assumptions on the
  top's RTL, in functional mode and after the power-up reset of the
  integration notes, section 2.2. That open item is closed.
- The top's final stage repairs hold on its extracted routes
  (flow/mcs_top/eco_hold.tcl). On run 36's database (run 39, record r18)
  signoff's hold went from -2.9 to +9.7 ps and flat timing passed in every
  mode (+2.6 ps of hold at FF); the setup record still fails, and no whole
  sign-off run or make signoff has run with it yet.
- Since commit 72ddd51 the clock-tree stage runs on one thread at every
  level (record r19). On several threads it wrote one of several databases
  from the same placement, at the queue scheduler and at the top; on one
  thread it wrote the same database on every trial. One ``make signoff
  NUM_CORES=4`` on 72ddd51 from an empty build folder (runs 43 to 45) then
  gave SIGNOFF PASS at every level, with every own check passing, in
  4 h 51 min. The partitions equal runs 31 and 32 in every figure; the top has
  setup +145.2 ps at SS and hold +9.3 ps at FF, and flat timing has hold
  +5.3 ps at FF, so the thin hold at the scan inputs of u_qsched0 (+0.7 ps
  in runs 31 to 33) is closed: the worst path across a boundary has
  +8.9 ps. ``make handoff RUN=45`` then built every hand-off view from
  that run in 5 min 36 s (66 files, 895 MB, MANIFEST.csv naming commit
  72ddd51 and run 45).

5 Release 1.0.1, not released
=============================

Release 1.0.1 was to be the commit whose clean ``make signoff`` signs off
every level with the top independent of the queue scheduler's tree
database. It is not released: runs 47 to 49 (record r20), one
``make signoff NUM_CORES=4`` on commit 1268408 from an empty build folder,
gave SIGNOFF PASS at mcs_frontend and mcs_qsched and SIGNOFF FAIL at
mcs_top on the setup record (+0.069 ns against +0.146 ns, within
0.022 ns), so no ``make handoff`` was run from it, and the hand-off views
of release 1.0 (run 33) stay the signed-off ones.

- The tree stage's database follows the size of the process's
  environment, not the CPU's features or the thread count alone: on one
  placement and one thread, environments of different sizes gave either
  database, and masking the CPU features gave the same database as an
  environment of the same size (run 52). The cause is in the detailed
  placer's mirroring step, which orders nets of equal length by their
  memory addresses; the flow cannot set it. ``MCS_TREE_ORIENT_mcs_qsched``
  builds either database on purpose.
- Since 1268408 each pair allocator grants on its own copy of
  CTRL.EFFICIENCY, one cycle behind the register (specification, section
  2.4). On the second database that took the efficiency path out of the
  top's worst setup (+62.5 to +69.1 ps); the worst paths are now
  u_qsched3/bist_done to u_regs/bist_result and u_sequencer/slot_odd to
  u_allocator1, which also cross the die. The top on the first database
  (run 54) reached +60.1 ps in the flow's own timing and stopped in the
  hold ECO's routing (DRT-1231), so neither database's top signs off
  against the record on this commit.
- Commits 4a0eee0 and 3418b91 put register stages on the next paths that
  crossed the die (record r21): the partitions' BIST flags are registered
  at the register block, each allocator keeps its own slot parity, and
  each partition reads its own copy of CTRL.BIST_MODE (specification,
  sections 2.4 and 5). On 3418b91, ``make signoff NUM_CORES=4`` in the
  build folder of runs 47 to 49, whose partition stages it kept (the
  second tree database), gave SIGNOFF PASS at every level (runs 60 to 62),
  the top at +0.144 ns of setup against the unchanged record. The top on
  the first database (run 59) has +0.177 ns, 31.7 ps off that record, and
  failed levels in its folder, whose partition reports predate the top's
  RTL change. The two tops differ by three hold buffers on one input path
  (fab_req_valid to req_valid_q), no longer by a partition's path.
- A ``make signoff`` from an empty build folder on 4a0eee0 (runs 55 and
  56) stopped when the queue scheduler's detailed router was killed for
  memory with other runs beside it. Release 1.0.1 therefore stays
  unreleased, and the hand-off views of release 1.0 (run 33) stay the
  signed-off ones.
- Record r22: on a new machine (15 cores, 47 GB), ``make signoff
  NUM_CORES=4`` from an empty build folder on ce4fd38 (runs 63 to 65)
  gave SIGNOFF PASS at both partitions, equal to runs 60 and 61, and was
  stopped in the top's detailed route. The top's worst setup path of run
  62, fab_req_valid to req_valid_q, had a third hold cell after the gate
  that it shares with the registered fab_req_ready, put there by the
  hold repair for the ready register's own path. Commit d8d6659 mends
  that path on its own branch ahead of the repair. The top at d8d6659 on
  the second database (run 66) gave SIGNOFF PASS with setup +0.153 ns and
  wrote the sign-off record now in runs/signoff.csv. The top on the first database (run 69) failed only the record, on cell area (2.6% below run 66, from fewer hold cells); its setup, +0.172 ns, lay within the bound.
