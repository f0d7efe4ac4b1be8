# Pontedera-MCS

Pontedera-MCS is the LPDDR6 sub-channel scheduler of a phone SoC. It takes
64-byte requests from the fabric, splits them into 32-byte sectors over four
12-bit sub-channels, schedules them per bank with row hits first, and drives a
DFI-style command and 288-bit write-data port per sub-channel. It is built in
ASAP7 at 900 MHz from two hardened partitions, mcs_frontend (once) and
mcs_qsched (four times), and the top mcs_top, with ten SRAMs, memory BIST and
full scan.

![Routed top level with its five partitions, run 85](runs/mcs_top_routed_run85.png)

**Status: release 1.0.1 is not released. On commit fe11366 both partitions sign off, built again from an empty build folder (runs 86 and 87, record r26); the top's build on them (run 88) was stopped in its final stage, so the top is not signed off on fe11366.**

The design files are those of commit fe11366. Against release 1.0 they
mend three faults at the ports and in the clock crossings: QSTATUS bit 7
(all banks closed) reads the bank machines, CTRL.START stays set until a
core reset, and the ring bridge holds a raised acknowledge and its response
through a core reset until the request falls (specification, section 4.6).
The queue scheduler's clock-tree stage splits the queue entries' gated
clock leaves (specification, section 8.1).

- mcs_frontend: SIGNOFF PASS (run 86, record r26), gatesim 24 of 24.
- mcs_qsched: SIGNOFF PASS (run 87, record r26), gatesim 24 of 24,
  clock-pin slew 36.3 ps at TT (at most 60 ps).
- mcs_top: built from synthesis on those partitions (run 88); every figure of its
  flow through its hold ECO equals run 85's. It was stopped in the hold
  ECO's route, so it has no GDS and no sign-off run. The last top that signed off is run 45 (commit
  72ddd51), which holds neither the ring bridge's nor CTRL.START's mend.
- Own checks on runs 86 and 87: make xcheck, make proofs, make proofs-bad and make
  model pass; for both partitions the target checks with their bad cases,
  make scan-qsched, make scan-frontend and make scan-bad pass. make checks
  and make scan on the top, make maps, make flat, make bist-gl, their bad
  cases and make handoff have not run on them.
- What still moves with the build: in run 85, whose flow run 88
  repeats, the top's worst setup paths are u_regs/bist_start into
  u_qsched3 and u_qsched2 (+0.168 and +0.174 ns at SS) and fabric
  write-data inputs (+0.174 ns). The fabric inputs' hold
  need in the flow's view (57 to 72 ps, with its extra 20 ps of minimum
  input delay) lies on the step between two and three hold cells (record
  r22), so a change of their placement can add a third cell to a
  write-data input and lower its setup slack.

## Releases

No release tag is kept in the repository: a release is named by its commit.

| Release | Commit | Runs that signed it off | Date | What changed |
|---|---|---|---|---|
| 1.0 | cc3a6a9 (design files of 0416946) | 31 to 33 (record r17); a second clean build of it (runs 34 to 36, record r18) failed at the top on hold and on the setup record | 2026-12-22 | first release |
| 1.0.1 | not released | none yet: on fe11366 both partitions signed off from an empty build folder (runs 86 and 87, record r26) and the top's build on them was stopped before its GDS (run 88); before the mends, d8d6659 passed at the top on the second tree database only (run 66, record r22) | | candidate: the mends of QSTATUS bit 7, CTRL.START and the ring response under a core reset (0562ad0, 54d2932) and the ring node's assertion (844794c), the queue scheduler's split gated clock leaves (fe11366), register stages on the top's die-crossing paths (1268408, 4a0eee0, 3418b91), hold cells of the handshake registers (d8d6659), tree stage on one thread (72ddd51), the top's hold ECO |

Open: the top's GDS and sign-off run on fe11366 (run 88), so no level set
has passed together since runs 43 to 45, and no make signoff from an empty
build folder has passed on a commit of release 1.0.1. make checks and make
scan on the top, make maps, make flat, make bist-gl, their bad cases and
make handoff have not run on runs 86 to 88. The fabric write-data inputs carry two or three hold cells
depending on the build (record r22). The files
flow/mcs_qsched/tree_first.orient and tree_second.orient give the two
clock-tree databases of the queue scheduler's placement at 520ee74 and
earlier; the mended RTL gives another placement, so they no longer apply,
and the build and CI do not use them. The hold ECO's DRT-1231 of run 54 did
not come back on 4a0eee0 or 3418b91, and no change tried cured it (run 57).
The SRAMs are abstract macros with typical-only views, so power and IR are
estimates. Refresh stops across a core reset (integration notes, section 8).
signoff counts the survivors of its mutant draws, which make proofs shows to
be equal in behaviour. The bench's runs take 62 s together, above the 40 s
that signoff advises.

## Targets and results

The table gives each target of the requirements against the figure measured,
with the run that gave it (runs/runs.rst). The partitions' figures are
those of runs 86 (mcs_frontend) and 87 (mcs_qsched) on commit fe11366,
which signed off and equal those of runs 83 and 84; the top's, the flat
timing's and the figures that need the whole chip are still those of runs
43 to 45 on commit 72ddd51, the last build that signed off at every level.
SS is 0.63 V and 100 C with 5% OCV and 30 ps of setup uncertainty, FF the
fast corner. Figures of a whole sign-off run are signoff's, on extracted
parasitics.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, WNS >= 0 | mcs_qsched +0.0077 ns, mcs_frontend +0.165 ns; mcs_top +0.145 ns and flat +0.045 ns on runs 43 to 45 | 87, 86; 45 and make flat on 43 to 45 | met |
| Hold at FF | >= 0 | mcs_qsched +0.0073 ns, mcs_frontend +0.0065 ns; mcs_top +0.0093 ns, flat +0.0053 ns on a scan link inside each mcs_qsched and +0.0089 ns across the boundaries, on runs 43 to 45 | 87, 86; 45 and make flat on 43 to 45 | met |
| Register skew at ports | 5% of the period, 55.6 ps | mcs_qsched 23.1 ps, mcs_frontend 17.7 ps; mcs_top 25.7 ps | 87, 86; 45 | met |
| Throughput on row hits | 1,000 reads per 1,000 cycles | 1,000 | bench workload run, runs 86 and 87 (and 43 to 45) | met |
| BIST length | at most 10,000 cycles | 5,126 in the bench (runs 86 and 87); on the final netlists of all levels together, where a stuck bit in each partition fails its macro alone, 5,126 on runs 43 to 45 | 86, 87; make bist-gl on 43 to 45 | met |
| Utilization | 52% mcs_qsched, 53% mcs_frontend | 51.74%, 53.41% (signoff) | 87, 86 | met within 1 point |
| Channels between partitions | at most 12 um | 10.01 um widest | make checks on 45 | met |
| SLVT share | at most 35% of cells | 8.0% mcs_qsched, 5.8% mcs_frontend (runs 87 and 86); 5.8% mcs_top (run 45) | checks-level on 87, 86; make checks on 45 | met |
| Routing layers and DRC | partitions M1 to M6, top M1 to M7, M8 and M9 power; clean GDS | no routing violation and no DRC marker outside the stock rules at any level; layers held by the target checks | 87, 86; 45 | met |
| Scan chains | at most 400 flops, none across a partition | 20 of at most 299 (mcs_qsched, run 87), 16 of at most 332 (mcs_frontend, run 86); at the top (runs 43 to 45) 104 of at most 282, all 31,280 flops on a chain, only the 452 clock-gate latches off | checks-level on 87, 86; make scan and make checks on 43 to 45 | met |
| Static IR drop | 3% per rail, 2% top and 1% each partition | mcs_qsched 0.89%, mcs_frontend 0.39%; mcs_top VDD 0.93% and VSS 1.30%, at most 2.17% top and partition together (VSS at u_qsched3) on run 45 | 87, 86; 45 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 100% (mcs_qsched), 100% and 95% (mcs_frontend), 96.7% and 100% (mcs_top, run 45); the three survivors of the draws proved equal in behaviour by make proofs | 87, 86; 45 | met |
| Coverage | 90% of lines and branches | 100% and 100% at every level | 87, 86; 45 | met |
| Queue depth | 48 to 64 | 48 | r01 | set |
| Outline | about 5:1 | 700.24 x 135.6 um, 5.16 to 1 (specification, section 7.1) | 45 | met |
| Placed cells | about 117,000 | 36,697 per mcs_qsched (run 87) and 23,670 mcs_frontend (run 86); 182,674 in all on runs 43 to 45 (4 x 36,426 mcs_qsched, 13,300 at the top); the plan's size is corrected in the specification, section 1.1, with the cells of each level by unit | 87, 86; 43 to 45 | plan corrected |

The run records under runs/ give the causes and fixes behind each figure.

## RTL freeze

The RTL is frozen at commit 958c572. At the freeze the outlines are
143.3 x 102.6 um (mcs_qsched), 91.04 x 102.6 um (mcs_frontend) and
700.24 x 135.6 um (mcs_top), and they are goals of each level's sign-off
configuration. After the freeze an RTL change needs a reason from a report, a
review or a failing test, given in its commit message. Changes since:
commit 2ef2932 makes a dropped refresh visible in QSTATUS.REFRESH_DROPPED
(design review, C2), and commit 1268408 gives each pair allocator its own
copy of CTRL.EFFICIENCY, one cycle behind the register, after the top's
setup report of run 36 (record r18) put u_regs/efficiency to u_allocator1
at +61 ps on the queue scheduler's second tree database. Commits 4a0eee0
and 3418b91 put register stages on the next three such paths (the BIST
flags into the register block, the slot parity, CTRL.BIST_MODE into each
partition), after the setup reports of run 49 (record r20) and of run 58
at global route (record r21). Commits 0562ad0 and 54d2932 mend QSTATUS bit 7,
CTRL.START and the ring response under a core reset, after directed tests at
the ports and a review of the clock crossings (record r23). Commit 844794c
changes only an assertion-only flag of the ring node, after the gate-level
runs of run 71 (record r24).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level bench, reference model, SRAM simulation models |
| model/ | Murphi models of the protocol (`make model`) |
| constraints/ | SDC of each level; one file serves the func, bist and shift modes |
| flow/ | OpenROAD-flow-scripts settings, the project's Tcl hooks, make fragments |
| signoff/ | sign-off configuration of each level, locked limits, open items |
| doc/ | specification, interface specification, design review, integration notes, models |
| runs/ | run table, run records, sign-off record and layout pictures |
| scripts/, tests/ | the project's own checks, their test inputs and failing cases |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
every check that it makes is its own, and the project neither copies nor
wraps it. Beside it: OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD and sta, SymbiYosys with the
Yices solver for `make proofs`, and for `make model` the Debian package rumur.
Layout pictures need ImageMagick's `convert`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (called by .ci/run), ends with "N passed, N failed" |
| `make place` | both partitions through placement |
| `make xcheck` | four-state check that no control output is unknown after reset (Icarus) |
| `make model` | the Murphi models, outside CI |
| `make proofs` | proofs that the three mutants which survive signoff's draws keep the behaviour: the queue scheduler's tRRD decrement (k-induction), the front end's miss_room bit 0 (equivalence) and its beat-slot 3 gate enable (k-induction, on two lemmas about the beat buffer and the dispatch, and on two proofs on the top's RTL that its assumptions about the front end's surroundings and power-up reset hold); `make proofs-bad` passes only if each change in tests/cases/mutant_proof_cases.json is found different by a trace from reset |
| `make scan` | shift simulation through every chain of each level's final netlist, the top flat with both partitions, and the list of sequential cells on no chain with their reasons; `make scan-bad` must fail on a netlist with two scan inputs swapped and on one with a flop taken off its chain |
| `make bist-gl` | BIST over the register ring on the final netlists of all levels together, a clean run and one stuck bit in each partition; `bist-gl-bad` must fail |
| `make cells` | cells of each level by unit and by placement step, into doc/cells.rst |
| `make checks` | target check of every routed level (utilization, channels, SLVT share, layers, orientation, pin sides, chains), each with the cases in tests/cases that must fail it |
| `make maps` | scan-chain map and map of SRAMs to BIST controllers, under build/maps |
| `make flat` | flat timing and clock report across the levels from their sign-off runs, func, bist and shift at SS and FF, under build/flat |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then every own check |
| `flow/tree_trial.sh LEVEL BUILD_ROOT TRIAL_ROOT [NAME=VALUE ...]` | the level's clock-tree stage again on its placement in a scratch folder, with the variables added to the environment; prints the database's MD5 and HPWL (record r20) |
| `make signoff MCS_TREE_ORIENT_mcs_qsched=flow/mcs_qsched/tree_first.orient` | at 520ee74 and earlier, the same with the queue scheduler built on its first tree database (tree_second.orient: the second); the files do not apply to later placements |
| `make signoff SIGNOFF_FLAGS=--record` | the same, with each sign-off run writing its figures to runs/signoff.csv after a change of the design |
| `make handoff RUN=N` | GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, IR reports and one SDC per mode of every level, the maps and the flat timing reports, under build/handoff with MANIFEST.csv |

The test command is `make ci`. CI calls .ci/run, which links build/ to a new
empty folder under /var/cache/pontedera/ci-build for every run and first
removes the folders of earlier runs that have ended, so no run starts from
old results. CI runs in three lanes side by side on 6 + 4 + 4 threads: the
top's function checks, the partitions' function and early checks, and the
queue scheduler's flow through global placement with its early check. From
an empty folder a CI run took 24 min 17 s on commit fe11366 (12 passed,
0 failed), in a fresh clone with an empty HOME while a partition's detailed
route used eight other cores (record r25); on commit d8d6659 it took
11 min 16 s.

The hand-off checks that the top's GDS holds both partitions' cells, and
writes each mode's SDC with write_sdc from the level's constraints on its
routed netlist, so the file needs no SIGNOFF_MODE and no helper script. Each
SDC is read back on its own with the netlist and Liberty, and must read
without a warning. MANIFEST.csv gives every file's size, SHA-256 and source,
the verdict and time of the sign-off runs that it rests on, whether it equals
the file that a sign-off run read, the commit (marked -dirty for a changed
tree) and N, the run of runs/runs.rst that the caller names.
