# Pontedera-MCS

Pontedera-MCS is the LPDDR6 sub-channel scheduler of a phone SoC. It takes
64-byte requests from the fabric, splits them into 32-byte sectors over four
12-bit sub-channels, schedules them per bank with row hits first, and drives a
DFI-style command and 288-bit write-data port per sub-channel. It is built in
ASAP7 at 900 MHz from two hardened partitions, mcs_frontend (once) and
mcs_qsched (four times), and the top mcs_top, with ten SRAMs, memory BIST and
full scan.

![Routed top level with its five partitions, run 28](runs/mcs_top_routed_run28.png)

**Status: not signed off.** One `make signoff NUM_CORES=4` on commit 4b3bbc0,
from a build folder created empty for it (runs 23 to 25, record r16), took
4 h 51 min on 15 cores and exited with status 2. mcs_frontend (run 23) and
mcs_qsched (run 24) gave SIGNOFF PASS within their recorded figures. The top
(run 25) failed: port-register skew at sub-channel 2's write-data registers
was 74.2 ps against 55.6, hold missed by 8.9 ps at FF into the same
registers and by 2.6 ps at SS on a fill input, one pin was 19 ps over the
slew limit, and its wire length moved 2.2% from the record. Flat timing
failed with it (hold -16.7 ps at FF), and every other own check passed. The
top had passed in run 21 on the same flow. The queue scheduler's clock-tree
stage wrote another database in run 24 than in run 20 from the same inputs,
and three later reruns of that step gave run 20's database again, so a
clean run can rebuild a level a little differently. The top's branch
balance did not hold up under that change: eco_vt.tcl had moved 18 of its
clock buffers to SLVT, and one south branch routed 55 ps after its
estimate. Commit aee00d8 changes the flow at both causes (record r16). On
it the queue scheduler's final stage was run again, and its whole sign-off
run gave SIGNOFF PASS (run 26, setup +0.033 ns, port-register skew 45.1 ps).
The top built on those views stopped in detailed placement, on a buffer that
repair_design had put inside u_qsched3 (run 27). With a longer legalisation
reach (371a058) and the global-route step bringing every branch up to the
latest one (59036ed), the top was then built by hand from placement to GDS
(run 28). A sign-off run of part of its checks passed all eleven of them:
setup +0.146 ns, hold +0.0017 ns at FF, port-register skew 27.7 ps, worst
slew 309.9 ps and IR drop 0.93/1.30%. A second part passed LVS,
equivalence, crossings, gatesim and nine more checks. Its DRC, bench,
mutants, faults, record and the own checks have not been run, and no make
signoff has run on this flow yet. Commit 79f5b3d stops the stage hashes from taking
in a level's own finished results, which had made a warm rebuild start
again from the floorplan. The bench gained two cases
(commit 640de60) that catch three mutants that survived run 21's draws, checked by signoff's
bench, coverage, mutants and gatesim checks at each level and faults at the
top. CI passes lock, design, bench, coverage, mutants, the early checks of
every level, the queue scheduler's flow through global placement with its
target check, and the four-state check.

## Targets and results

The table gives each target of the requirements against the figure measured,
with the run that gave it (runs/runs.rst). SS is 0.63 V and 100 C with 5% OCV
and 30 ps of setup uncertainty, FF the fast corner. Figures of a whole
sign-off run are signoff's, on extracted parasitics.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, WNS >= 0 | mcs_qsched +0.037 ns, mcs_frontend +0.165 ns, mcs_top +0.111 ns; flat +0.058 ns | 24, 23, 25; make flat on them (r16) | met |
| Hold at FF | >= 0 | mcs_qsched +0.0052 ns, mcs_frontend +0.0065 ns (runs 24, 23); mcs_top -0.0089 ns into sub-channel 2's write-data registers and -0.0026 ns at SS on rdc_fill_data[4] (run 25), +0.0011 ns in run 21; flat -16.7 ps (run 25) | 24, 23, 25; make flat on them (r16) | missed at the top in run 25 |
| Register skew at ports | 5% of the period, 55.6 ps | mcs_qsched 38.0 ps, mcs_frontend 14.7 ps (runs 24, 23); mcs_top 74.2 ps at dfi2_wrdata (run 25), 27.2 ps in run 21 | 24, 23, 25 | missed at the top in run 25 |
| Throughput on row hits | 1,000 reads per 1,000 cycles | 1,000 | bench workload run, runs 19 to 21 | met |
| BIST length | at most 10,000 cycles | 5,126 in the bench and on the final netlists of all levels together | runs 19 to 21; make bist-gl on them (r15) | met |
| Utilization | 52% mcs_qsched, 53% mcs_frontend | 51.45%, 53.41% (signoff) | 20, 19 | met within 1 point |
| Channels between partitions | at most 12 um | 10.01 um widest | make checks on 21 | met |
| SLVT share | at most 35% of cells | 8.5% mcs_qsched, 5.8% mcs_frontend, 5.4% mcs_top | make checks on 20, 19, 21 | met |
| Routing layers and DRC | partitions M1 to M6, top M1 to M7, M8 and M9 power; clean GDS | no routing violation and no DRC marker outside the stock rules at any level; layers held by make checks | 19, 20, 21 | met |
| Scan chains | at most 400 flops, none across a partition | 20 of at most 299 (mcs_qsched), 16 of at most 332 (mcs_frontend), 104 of at most 282 at the top; all 31,280 flops on a chain, only the 452 clock-gate latches off | make scan and make checks on runs 19 to 21 | met |
| Static IR drop | 3% per rail, 2% top and 1% each partition | mcs_qsched 0.89%, mcs_frontend 0.39%, mcs_top VDD 0.93% and VSS 1.30%; at most 2.18% top and partition together | 20, 19, 21 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 100% (mcs_qsched), 96.7% and 95% (mcs_frontend), 96.7% and 95% (mcs_top) | 20, 19, 21 | met |
| Coverage | 90% of lines and branches | 100% and 100% at every level | 19 to 21 | met |
| Queue depth | 48 to 64 | 48 | r01 | set |
| Outline | about 5:1 | 700.24 x 135.6 um, 5.16 to 1 (specification, section 7.1) | 13, 17 | met |
| Placed cells | about 117,000 | 184,778 in the last pass; the plan's size is corrected in the specification, section 1.1, with the cells of each level by unit | 11, 10, 13 | plan corrected |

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
| `make proofs` | proofs that the three mutants which survive signoff's draws keep the behaviour: the queue scheduler's tRRD decrement (k-induction), the front end's miss_room bit 0 (equivalence) and its beat-slot 3 gate enable (k-induction, on two lemmas about the beat buffer and the dispatch); `make proofs-bad` passes only if each change in tests/cases/mutant_proof_cases.json is found different by a trace from reset |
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
an empty folder a CI run took 9 min 37 s on commit 14136b9 (10 passed,
0 failed) on an otherwise idle machine, and the queue scheduler's flow
through global placement (426 s) was its longest step.

The hand-off checks that the top's GDS holds both partitions' cells, and
writes each mode's SDC with write_sdc from the level's constraints on its
routed netlist, so the file needs no SIGNOFF_MODE and no helper script. Each
SDC is read back on its own with the netlist and Liberty, and must read
without a warning. MANIFEST.csv gives every file's size, SHA-256 and source,
the verdict and time of the sign-off runs that it rests on, whether it equals
the file that a sign-off run read, the commit (marked -dirty for a changed
tree) and N, the run of runs/runs.rst that the caller names.
