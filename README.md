# Pontedera-MCS

Pontedera-MCS is the LPDDR6 sub-channel scheduler of a phone SoC. It takes
64-byte requests from the fabric, splits them into 32-byte sectors over four
12-bit sub-channels, schedules them per bank with row hits first, and drives a
DFI-style command and 288-bit write-data port per sub-channel. It is built in
ASAP7 at 900 MHz from two hardened partitions, mcs_frontend (once) and
mcs_qsched (four times), and the top mcs_top, with ten SRAMs, memory BIST and
full scan.

![Routed top level with its five partitions, run 45](runs/mcs_top_routed_run45.png)

**Status: every level signed off by one make signoff from a clean
checkout.** One `make signoff NUM_CORES=4` on commit 72ddd51, from a build
folder created empty for it on a new machine (runs 43 to 45, record r19),
took 4 h 51 min on 15 cores and exited with status 0: mcs_frontend (run 43),
mcs_qsched (run 44) and mcs_top (run 45) each gave SIGNOFF PASS, every own
check passed, and flat timing passed in func, bist and shift at SS and FF.
The figures below are those of runs 43 to 45 and of the own checks on
them. `make handoff RUN=45` then built every hand-off view in 5 min 36 s
(66 files in MANIFEST.csv). signoff/pending lists nothing.

Release 1.0 is commit cc3a6a9 (tag release-1.0), signed off by runs 31 to
33 (record r17). A second clean build of it (runs 34 to 36, record r18)
failed at the top, because the clock-tree stage wrote one of several
databases from the same inputs when it ran on more than one thread: at the
queue scheduler two sector-beat flip-flops mirrored one way or the other,
and the top built on the other database lost 85 ps of setup. Since 72ddd51
the tree stage runs on one thread at every level: there the queue
scheduler's stage wrote the same database in 9 of 9 trials and the top's in
2 of 2, where on several threads each had more than one outcome (runs 41,
42 and 46). The top's final stage
also repairs hold on its extracted routes (flow/mcs_top/eco_hold.tcl), and
`make proofs` proves the beat-slot 3 proof's assumptions on the top's RTL.

Open: one clean build on 72ddd51 has passed, not yet two; the stages
other than the tree stage run on several threads and were seen to repeat
(runs 31 and 43, 32 and 44 agree in every figure), which is not a proof
that they always do. The SRAMs are abstract macros with typical-only
views, so power and IR are estimates. Refresh stops across a core reset
(integration notes, section 8). signoff counts the three survivors of its
mutant draws, which make proofs shows to be equal in behaviour.

## Targets and results

The table gives each target of the requirements against the figure measured,
with the run that gave it (runs/runs.rst). SS is 0.63 V and 100 C with 5% OCV
and 30 ps of setup uncertainty, FF the fast corner. Figures of a whole
sign-off run are signoff's, on extracted parasitics.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, WNS >= 0 | mcs_qsched +0.033 ns, mcs_frontend +0.165 ns, mcs_top +0.145 ns; flat +0.045 ns | 44, 43, 45; make flat on them | met |
| Hold at FF | >= 0 | mcs_qsched +0.0052 ns, mcs_frontend +0.0065 ns, mcs_top +0.0093 ns; flat +0.0053 ns, on a scan link inside each mcs_qsched, and +0.0089 ns across the boundaries | 44, 43, 45; make flat on them | met |
| Register skew at ports | 5% of the period, 55.6 ps | mcs_qsched 45.1 ps, mcs_frontend 17.7 ps, mcs_top 25.7 ps | 44, 43, 45 | met |
| Throughput on row hits | 1,000 reads per 1,000 cycles | 1,000 | bench workload run, runs 43 to 45 | met |
| BIST length | at most 10,000 cycles | 5,126 in the bench and on the final netlists of all levels together, where a stuck bit in each partition fails its macro alone | runs 43 to 45; make bist-gl on them | met |
| Utilization | 52% mcs_qsched, 53% mcs_frontend | 51.45%, 53.41% (signoff) | 44, 43 | met within 1 point |
| Channels between partitions | at most 12 um | 10.01 um widest | make checks on 45 | met |
| SLVT share | at most 35% of cells | 8.5% mcs_qsched, 5.8% mcs_frontend, 5.8% mcs_top | make checks on 44, 43, 45 | met |
| Routing layers and DRC | partitions M1 to M6, top M1 to M7, M8 and M9 power; clean GDS | no routing violation and no DRC marker outside the stock rules at any level; layers held by make checks | 43, 44, 45 | met |
| Scan chains | at most 400 flops, none across a partition | 20 of at most 299 (mcs_qsched), 16 of at most 332 (mcs_frontend), 104 of at most 282 at the top; all 31,280 flops on a chain, only the 452 clock-gate latches off | make scan and make checks on runs 43 to 45 | met |
| Static IR drop | 3% per rail, 2% top and 1% each partition | mcs_qsched 0.89%, mcs_frontend 0.39%, mcs_top VDD 0.93% and VSS 1.30%; at most 2.17% top and partition together (VSS at u_qsched3) | 44, 43, 45 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 100% (mcs_qsched), 100% and 95% (mcs_frontend), 96.7% and 100% (mcs_top); the three survivors of the draws proved equal in behaviour by make proofs | 44, 43, 45 | met |
| Coverage | 90% of lines and branches | 100% and 100% at every level | 43 to 45 | met |
| Queue depth | 48 to 64 | 48 | r01 | set |
| Outline | about 5:1 | 700.24 x 135.6 um, 5.16 to 1 (specification, section 7.1) | 45 | met |
| Placed cells | about 117,000 | 182,674 (23,670 mcs_frontend, 4 x 36,426 mcs_qsched, 13,300 at the top); the plan's size is corrected in the specification, section 1.1, with the cells of each level by unit | 43, 44, 45 | plan corrected |

The run records under runs/ give the causes and fixes behind each figure.

## RTL freeze

The RTL is frozen at commit 958c572. At the freeze the outlines are
143.3 x 102.6 um (mcs_qsched), 91.04 x 102.6 um (mcs_frontend) and
700.24 x 135.6 um (mcs_top), and they are goals of each level's sign-off
configuration. After the freeze an RTL change needs a reason from a report, a
review or a failing test, given in its commit message. The one change since
is commit 2ef2932, which makes a dropped refresh visible in
QSTATUS.REFRESH_DROPPED (design review, C2).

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
| `make handoff RUN=N` | GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, IR reports and one SDC per mode of every level, the maps and the flat timing reports, under build/handoff with MANIFEST.csv |

The test command is `make ci`. CI calls .ci/run, which links build/ to a new
empty folder under /var/cache/pontedera/ci-build for every run and first
removes the folders of earlier runs that have ended, so no run starts from
old results. CI runs in three lanes side by side on 6 + 4 + 4 threads: the
top's function checks, the partitions' function and early checks, and the
queue scheduler's flow through global placement with its early check. From
an empty folder a CI run took 9 min 25 s on commit d2d29c1 (12 passed,
0 failed), in a fresh clone with an empty HOME and nothing else running;
on commit ec84083 it took 11 min 14 s.

The hand-off checks that the top's GDS holds both partitions' cells, and
writes each mode's SDC with write_sdc from the level's constraints on its
routed netlist, so the file needs no SIGNOFF_MODE and no helper script. Each
SDC is read back on its own with the netlist and Liberty, and must read
without a warning. MANIFEST.csv gives every file's size, SHA-256 and source,
the verdict and time of the sign-off runs that it rests on, whether it equals
the file that a sign-off run read, the commit (marked -dirty for a changed
tree) and N, the run of runs/runs.rst that the caller names.
