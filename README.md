# Pontedera-MCS

Pontedera-MCS is the LPDDR6 sub-channel scheduler of a phone SoC. It takes
64-byte requests from the fabric, splits them into 32-byte sectors over four
12-bit sub-channels, schedules them per bank with row hits first, and drives a
DFI-style command and 288-bit write-data port per sub-channel. It is built in
ASAP7 at 900 MHz from two hardened partitions, mcs_frontend (once) and
mcs_qsched (four times), and the top mcs_top, with ten SRAMs, memory BIST and
full scan.

![Routed top level with its five partitions, run 13](runs/mcs_top_routed_run13.png)

**Status: not signed off.** Every level is routed to GDS on the RTL frozen at
commit 958c572 and has had a whole sign-off run. mcs_frontend gives SIGNOFF
PASS (run 10). mcs_qsched gives SIGNOFF OPEN with two misses, the
port-register skew behind one clock gate and two pins 0.7% over the slew limit
at FF (run 11). mcs_top failed its first whole run on structure and crossings,
for want of entries that it now has and with which both pass, on two
sector-bus pins over the slew limit at SS, and on a VSS drop of 2.16% against
2% (run 13). Flat timing passes at SS in every mode and misses hold by 3.5 ps
at FF on one port path, the scan shift simulation passes at every level, and
the four-state check passes. The remaining misses stand in signoff/pending
with their figures and causes. CI passes lock, design, bench, coverage,
mutants, the early checks of every level, the queue scheduler's flow through
global placement with its target check, and the four-state check.

## Targets and results

The table gives each target of the requirements against the figure measured
in this pass, with the run that gave it (runs/runs.rst). SS is 0.63 V and
100 C with 5% OCV and 30 ps of setup uncertainty, FF the fast corner. Figures
of a whole sign-off run are signoff's, on extracted parasitics.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, WNS >= 0 | mcs_qsched +0.005 ns, mcs_frontend +0.178 ns, mcs_top +0.111 ns; flat +0.081 ns | 11, 10, 13, make flat (r11) | met |
| Hold at FF | >= 0 | mcs_qsched +0.001 ns, mcs_frontend +0.005 ns, mcs_top +0.0004 ns; flat -0.0035 ns on one port path | 11, 10, 13, make flat (r11) | met per level; flat open |
| Register skew at ports | 5% of the period, 55.6 ps | mcs_qsched 66 ps, mcs_frontend 44 ps, mcs_top 35 ps | 11, 10, 13 | open at mcs_qsched |
| Throughput on row hits | 1,000 reads per 1,000 cycles | 1,000 | bench workload run, runs 10, 11, 13 | met |
| BIST length | at most 10,000 cycles | 5,126 | bench bist run, runs 10, 11, 13 | met |
| Utilization | 52% mcs_qsched, 53% mcs_frontend | 51.88%, 52.97% on the routed databases | 11, 10 | met within 1 point |
| Channels between partitions | at most 12 um | 10.01 um widest | 13 (make checks) | met |
| SLVT share | at most 35% of cells | 8.3% mcs_qsched, 6.0% mcs_frontend, 5.5% mcs_top | 11, 10, 13 | met |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | held by signoff's routing check and make checks | 10, 11, 13 | met |
| Scan chains | at most 400 flops, none across a partition | 20 of at most 299 (mcs_qsched), 16 of at most 332 (mcs_frontend), 104 at the top; shift simulation of all 31,272 scan flops passes | 10, 11, 13 (make scan) | met |
| Static IR drop | 3% per rail, 2% top and 1% each partition | mcs_qsched 0.89%, mcs_frontend 0.39%, mcs_top VDD 1.70%, VSS 2.16% | 11, 10, 13 | open at the top (VSS) |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 100% (mcs_qsched), 90% and 85% (mcs_frontend), 96.7% and 95% (mcs_top) | 11, 10, 13 | met |
| Coverage | 90% of lines and branches | 100% and 100% in both partitions, 100% and 100% at the top, one reasoned exclusion | 10, 11, 13 | met |
| Queue depth | 48 to 64 | 48 | r01 | set |
| Outline | about 5:1 | 700.24 x 135.6 um, 5.2 to 1 | 13 | open (review C5) |
| Placed cells | about 117,000 | 37,048 x 4 + 23,256 + 13,330 = 184,778, taps and repair included | 11, 10, 13 | over the plan; nothing added to reach a size |

The items still open are listed in signoff/pending, with their figures, and
in the run records under runs/.

## RTL freeze

The RTL is frozen at commit 958c572. At the freeze the outlines are
143.3 x 102.6 um (mcs_qsched), 91.04 x 102.6 um (mcs_frontend) and
700.24 x 135.6 um (mcs_top), and they are goals of each level's sign-off
configuration. After the freeze an RTL change needs a reason from a report, a
review or a failing test, given in its commit message.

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
read_slang, Verilator, Icarus Verilog, OpenROAD and sta, and for `make model`
the Debian package rumur. Layout pictures need ImageMagick's `convert`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (called by .ci/run), ends with "N passed, N failed" |
| `make place` | both partitions through placement |
| `make xcheck` | four-state check that no control output is unknown after reset (Icarus) |
| `make model` | the Murphi models, outside CI |
| `make scan` | shift simulation through every chain of each level's final netlist, the top flat with both partitions; `make scan-bad` must fail on a netlist with two scan inputs swapped |
| `make checks` | target check of every routed level (utilization, channels, SLVT share, layers, orientation, pin sides, chains), each with the cases in tests/cases that must fail it |
| `make maps` | scan-chain map and map of SRAMs to BIST controllers, under build/maps |
| `make flat` | flat timing and clock report across the levels from their sign-off runs, func, bist and shift at SS and FF, under build/flat |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then every own check |
| `make handoff RUN=N` | GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, IR reports and one SDC per mode of every level, the maps and the flat timing reports, under build/handoff with MANIFEST.csv |

The test command is `make ci`. CI calls .ci/run, which links build/ to a new
empty folder under /var/cache/pontedera/ci-build for every run and first
removes the folders of earlier runs that have ended, so no run starts from
old results. From an empty folder a CI run takes 30 minutes on about ten
cores, above the 20 minutes aimed at, of which the queue scheduler's flow
through global placement takes 15.

The hand-off checks that the top's GDS holds both partitions' cells, and
writes each mode's SDC with write_sdc from the level's constraints on its
routed netlist, so the file needs no SIGNOFF_MODE and no helper script. Each
SDC is read back on its own with the netlist and Liberty, and must read
without a warning. MANIFEST.csv gives every file's size, SHA-256 and source,
the verdict and time of the sign-off runs that it rests on, whether it equals
the file that a sign-off run read, the commit (marked -dirty for a changed
tree) and N, the run of runs/runs.rst that the caller names.
