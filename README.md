# Pontedera-MCS

Pontedera-MCS is the LPDDR6 sub-channel scheduler of a phone SoC. It takes
64-byte requests from the fabric, splits them into 32-byte sectors over four
12-bit sub-channels, schedules them per bank with row hits first, and drives a
DFI-style command and 288-bit write-data port per sub-channel. It is built in
ASAP7 at 900 MHz from two hardened partitions, mcs_frontend (once) and
mcs_qsched (four times), and the top mcs_top, with ten SRAMs, memory BIST and
full scan.

![Placed top level](runs/mcs_top_placed.png)

**Status: not signed off.** The design is placed at every level; routing, GDS
and the full sign-off run are in progress and listed as open below.

## Targets and results

FIGURES_TABLE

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

The test command is `make ci`.
