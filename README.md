# Pontedera-MCS

Pontedera-MCS is the LPDDR6 sub-channel scheduler of a phone SoC. It takes
64-byte requests from the fabric, splits them into 32-byte sectors over four
12-bit sub-channels, schedules them per bank with row hits first, and drives a
DFI-style command and 288-bit write-data port per sub-channel. It is built in
ASAP7 at 900 MHz from two hardened partitions, mcs_frontend (once) and
mcs_qsched (four times), and the top mcs_top, with ten SRAMs, memory BIST and
full scan.

![Placed top level, run 4](runs/mcs_top_placed_run4.png)

**Status: not signed off.** Every level is placed at full size on its
floorplan. The front end is routed to GDS, the queue scheduler has its clock
tree, and no level has had a whole sign-off run yet. CI passes lock, design,
bench, mutants (29 of 30 and 19 of 20 caught, run r08), the early constraint
checks of every level and the flow of the queue scheduler through global
placement. The figures below come from the
runs in runs/runs.rst, made on commits 91cebe0 to ccb6938.

## Targets and results

The table gives each target of the requirements against the figure measured
so far, with the run that gave it (runs/runs.rst). SS is 0.63 V and 100 C with
5% OCV and 30 ps of setup uncertainty.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, WNS >= 0 | mcs_qsched -0.008 ns after the clock tree; mcs_frontend +0.014 ns at global route; mcs_top +0.126 ns at placement | 6, 7, 5 | open until routed and signed off |
| Hold at FF | >= 0 | mcs_qsched +0.005 ns after the clock tree; mcs_frontend +0.005 ns at global route | 6, 7 | open until routed and signed off |
| Throughput on row hits | 1,000 reads per 1,000 cycles | 1,000 | bench workload run (r03) | met on RTL |
| BIST length | at most 10,000 cycles | 5,126 | bench bist run (r03) | met on RTL |
| Utilization | 52% mcs_qsched, 53% mcs_frontend | 53.08% after the clock tree, 52.25% at global route | 6, 7 | measured at the stage named |
| Channels between partitions | at most 12 um | 10 um at the pair channels, 6 um beside the front end | 5 | met |
| SLVT share | at most 35% of cells | 8.8% mcs_qsched, 6.3% mcs_frontend, 6.8% mcs_top | 6, 7, 5 | met |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | set in the flow, held by the floorplan check | CI | met at placement |
| Scan chains | at most 400 flops, none across a partition | 20 chains of at most 294 (mcs_qsched), 16 (mcs_frontend), 8 (mcs_top) | 2, 3 | met at placement; shift simulation open |
| Queue depth | 48 to 64 | 48 | r01 | set |
| Outline | about 5:1 | about 700 x 129.6 um, 5.4:1 | 5 | open (review C5) |
| Static IR drop | 3% per rail, 2% top and 1% each partition | not run | | open |
| Placed cells | about 117,000 | 36,080 x 4 + 22,815 + 10,206 = 177,341 | 6, 7, 5 | over the plan; nothing added to reach a size |

The items still open are listed in signoff/pending and in runs/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level bench, reference model, SRAM simulation models |
| model/ | Murphi models of the protocol (`make model`) |
| constraints/ | SDC of each level; one file serves the func, bist and shift modes |
| flow/ | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| signoff/ | sign-off configuration of each level, locked limits, open items |
| doc/ | specification, interface specification, design review, integration notes, models |
| runs/ | run table, run records and layout pictures |
| scripts/, tests/ | the project's own checks and their test inputs |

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
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make model` | the Murphi models, outside CI |
| `make signoff` | every level from a clean checkout, then `signoff run` on each and the own checks |
| `make handoff` | the hand-off views of every level under build/handoff (stops at the first view not yet built) |

The test command is `make ci`.
