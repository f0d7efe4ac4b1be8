#!/usr/bin/env python3
# ============================================================================
# cell_table.py : cells of each level by unit and by placement step
# ============================================================================
import argparse
import collections
import fnmatch
import json
import os
import re
import subprocess
import sys

ROOT      = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR   = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

LEVELS = ["mcs_qsched", "mcs_frontend", "mcs_top"]

# ============================================================================
# Synthesis settings of the flow
# ============================================================================
# The flow's corner (WC) with LVT and SLVT, its dont-use list, ABC target and
# drive, and its slang options.
STD_LIBS = [os.path.join(LIB_DIR, name) for name in [
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]]
DONT_USE  = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_ASAP7*"]
ABC_CLOCK = 1111
ABC_DRIVE = "BUFx2_ASAP7_75t_L"
ABC_LOAD  = 3.898

MACROS = {
    "mcs_qsched":   ["fakeregfile_64x64", "fakeram7_64x256"],
    "mcs_frontend": ["fakeram_256x64", "fakeram7_256x32"],
    "mcs_top":      ["fakeregfile_64x64", "fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32"],
}
BLACKBOXES = {"mcs_top": ["mcs_qsched", "mcs_frontend"]}

# ============================================================================
# Units
# ============================================================================
# Each cell of the hierarchical netlist goes to the first unit whose pattern
# matches the instance path of its module. The empty path is the level's own
# module.
UNITS = {
    "mcs_qsched": [
        ("queue entries",               ["u_sched.g_entry*"]),
        ("age matrix",                  ["u_sched.u_age*"]),
        ("bank machines",               ["u_sched.g_bank*"]),
        ("sub-channel timers",          ["u_sched.u_timers*"]),
        ("refresh",                     ["u_sched.u_refresh*"]),
        ("pick and nomination",         ["u_sched*"]),
        ("timing registers",            ["u_timing_regs*"]),
        ("SEC-DED encoder",             ["u_encoder*"]),
        ("BIST collars",                ["*.u_collar*"]),
        ("BIST controller",             ["u_bist*"]),
        ("configuration node",          ["u_cfg_node*"]),
        ("write path, sector intake and completion lane", ["", "u_*gate*", "u_payload_rf", "u_wdata_ram"]),
    ],
    "mcs_frontend": [
        ("BIST collars",                ["*.u_collar*"]),
        ("metadata lookup",             ["u_lookup*"]),
        ("miss table",                  ["u_miss*"]),
        ("admission and credits",       ["u_admit*"]),
        ("sector dispatch",             ["u_dispatch*"]),
        ("write-beat buffer",           ["u_beats*"]),
        ("BIST controller",             ["u_bist*"]),
        ("configuration node",          ["u_regs*"]),
        ("fill and port glue",          [""]),
    ],
    "mcs_top": [
        ("pair allocators",             ["u_allocator*"]),
        ("frequency-set sequencer",     ["u_sequencer*"]),
        ("top registers",               ["u_regs*"]),
        ("ring node and bridge",        ["u_ring_node*", "u_ring_bridge*"]),
        ("configuration chain root",    ["u_cfg_root*"]),
        ("reset synchronizers",         ["u_reset*"]),
        ("port registers and sector bus", [""]),
    ],
}

FLOP  = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC_DFF)")
GATE  = re.compile(r"^ICG")


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"cell_table.py: {command[0]} failed, see {log_path}")


def level_files(level):
    design = os.path.join(ROOT, "designs", f"{level}.json")
    if not os.path.exists(design):
        design = os.path.join(ROOT, "design.json")
    return [os.path.join(ROOT, name) for name in json.load(open(design))["files"]]


# ============================================================================
# Hierarchical synthesis
# ============================================================================
def synthesize(level, work):
    macro_libs = [os.path.join(LIB_DIR, f"{name}.lib") for name in MACROS[level]]
    libs = STD_LIBS + macro_libs
    lib_args = " ".join(f"-liberty {lib}" for lib in libs)
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)

    slang = ["-D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions",
             f"--top {level} --unroll-limit=100000"]
    slang += level_files(level)
    slang.append(os.path.join(FLOW_HOME, "platforms", "asap7", "yoSys", "cells_clkgate_L.v"))
    slang += [f"--blackboxed-module {name}" for name in MACROS[level] + BLACKBOXES.get(level, [])]

    constraint = os.path.join(work, "abc.constr")
    with open(constraint, "w") as out:
        out.write(f"set_driving_cell {ABC_DRIVE}\nset_load {ABC_LOAD}\n")

    netlist = os.path.join(work, "netlist.json")
    if os.path.exists(netlist):
        os.remove(netlist)

    script = os.path.join(work, "synth.ys")
    with open(script, "w") as out:
        out.write(f"""
read_liberty -overwrite -setattr liberty_cell -lib {' '.join(libs)}
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {' '.join(libs)}
read_slang {' '.join(slang)}
setattr -unset init
hierarchy -check -top {level}

synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine -noabc -extra-map {FLOW_HOME}/platforms/common/lcu_kogge_stone.v
synth -top {level} -run fine: -noabc -extra-map {FLOW_HOME}/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:$print
opt -purge

techmap -map {FLOW_HOME}/platforms/asap7/yoSys/cells_latch_L.v
dfflibmap {lib_args} {dont_use}
opt
setundef -zero
abc -script {FLOW_HOME}/scripts/abc_speed.script {lib_args} {dont_use} -constr {constraint} -D {ABC_CLOCK}
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

write_json {netlist}
""")
    run(["yosys", "-q", "-l", os.path.join(work, "synth.log"), "-s", script],
        os.path.join(work, "yosys.out"))


def unit_counts(level, work):
    """Flops, clock gates and logic of each unit, from the hierarchical netlist."""
    modules = json.load(open(os.path.join(work, "netlist.json")))["modules"]
    designed = {name for name, body in modules.items()
                if not {"blackbox", "whitebox"} & set(body.get("attributes", {}))}
    counts  = collections.defaultdict(collections.Counter)
    modules_of = collections.defaultdict(collections.Counter)

    def unit_of(path):
        for unit, patterns in UNITS[level]:
            if any(fnmatch.fnmatchcase(path, pattern) for pattern in patterns):
                return unit
        sys.exit(f"cell_table.py: no unit for {level} instance {path}")

    def visit(module, path):
        unit = unit_of(path)
        modules_of[unit][module_name(module)] += 1
        for name, cell in modules[module]["cells"].items():
            cell_type = cell["type"]
            if cell_type in designed:
                child = name.lstrip("\\")
                visit(cell_type, f"{path}.{child}" if path else child)
            elif cell_type in MACROS[level] or cell_type in BLACKBOXES.get(level, []):
                continue
            elif FLOP.match(cell_type):
                counts[unit]["flops"] += 1
            elif GATE.match(cell_type):
                counts[unit]["gates"] += 1
            else:
                counts[unit]["logic"] += 1

    visit(level, "")
    return {"counts": counts, "modules": modules_of}



# ============================================================================
# Placement and routing additions
# ============================================================================
# Instances of the routed database that the synthesized database lacks, by
# the name prefix that OpenROAD and the project's hooks give them. Taps,
# edge cells, fillers and decaps are placed but not counted as cells.
ADDED = [
    ("port buffers",                        r"^(input|output)\d+$"),
    ("repair buffers",                      r"^(place|wire|max_length|max_cap|load_slew|fanout|rebuffer|split|clone|gate_clone)\d+$"),
    ("clock-tree buffers",                  r"^(clkbuf_|delaybuf_|clkload)"),
    ("clock trunk and delay stages",        r"^clk_(north|south|root|tap|trunk)_?"),
    ("hold and delay cells",                r"^hold\d+$"),
    ("scan and port buffers of the hooks",  r"(^scan_(in|out|en)_buffer|_port_buffer$)"),
]
TIE    = re.compile(r"^TIE(HI|LO)")
SPACER = {"CORE_SPACER": "fillers and decaps", "CORE_WELLTAP": "taps and edge cells"}

DUMP_TCL = """
read_db $::env(CELLS_ODB)
set out [open $::env(CELLS_DUMP) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $out "[$inst getName]\\t[$master getName]\\t[$master getType]"
}
close $out
"""


def dump_instances(database, dump, work):
    script = os.path.join(work, "dump.tcl")
    with open(script, "w") as out:
        out.write(DUMP_TCL)
    if os.path.exists(dump):
        os.remove(dump)
    env = dict(os.environ, CELLS_ODB=database, CELLS_DUMP=dump)
    with open(dump + ".log", "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", script],
                                cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(dump):
        sys.exit(f"cell_table.py: openroad could not read {database}, see {dump}.log")
    instances = {}
    for line in open(dump):
        name, master, kind = line.rstrip("\n").split("\t")
        instances[name] = (master, kind)
    return instances


def placed_counts(level, databases, work):
    synthesized = dump_instances(os.path.join(databases, "1_synth.odb"), os.path.join(work, "synth.tsv"), work)
    routed      = dump_instances(os.path.join(databases, "6_final.odb"), os.path.join(work, "final.tsv"), work)
    counts = collections.Counter()

    synthesized_cells = [name for name, (master, kind) in synthesized.items() if kind != "BLOCK"]
    counts["synthesized cells"] = len(synthesized_cells)
    counts["removed at floorplan"] = -sum(1 for name in synthesized_cells if name not in routed)

    for name, (master, kind) in routed.items():
        if kind == "BLOCK":
            continue
        if kind in SPACER:
            counts[SPACER[kind]] += 1
            continue
        if kind == "CORE" and name in synthesized:
            continue
        if kind == "CORE" and master.startswith("INV"):
            counts["inverters"] += 1
        if TIE.match(master):
            if name not in synthesized:
                counts["tie cells"] += 1
            continue
        if master.startswith("ICG"):
            counts["clock gates"] += 1
            continue
        if kind != "CORE":
            sys.exit(f"cell_table.py: {level} instance {name} of {master} is of type {kind}")
        leaf = name.split("/")[-1]
        for label, pattern in ADDED:
            if re.search(pattern, leaf):
                counts[label] += 1
                break
        else:
            sys.exit(f"cell_table.py: {level} instance {name} of {master} belongs to no class")

    counts["placed cells"] = sum(1 for master, kind in routed.values()
                                 if kind == "CORE" or TIE.match(master))
    added = sum(counts[label] for label, pattern in ADDED) + counts["tie cells"] + counts["clock gates"]
    if counts["synthesized cells"] + counts["removed at floorplan"] + added != counts["placed cells"]:
        sys.exit(f"cell_table.py: {level} additions do not add up to the placed cells")
    return counts


# ============================================================================
# Tables
# ============================================================================
# slang gives every instance a module of its own, named MODULE$PATH.
def module_name(cell_type):
    return cell_type.lstrip("\\").split("$")[0]


def number(value):
    return f"{value:,}"


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def unit_table(units, flat, runs):
    rows = []
    block = collections.Counter()
    copies = {"mcs_qsched": 4, "mcs_frontend": 1, "mcs_top": 1}
    for level in LEVELS:
        level_total = collections.Counter()
        for unit, patterns in UNITS[level]:
            count = units[level]["counts"].get(unit)
            if not count:
                continue
            modules = ", ".join(f"{name} × {times}" if times > 1 else name
                                for name, times in sorted(units[level]["modules"][unit].items()))
            total = count["flops"] + count["gates"] + count["logic"]
            rows.append([level, unit, modules or "\\", number(count["flops"]), number(count["gates"]),
                         number(count["logic"]), number(total)])
            level_total.update(count)
        total = level_total["flops"] + level_total["gates"] + level_total["logic"]
        rows.append([level, "**total**", "\\", number(level_total["flops"]), number(level_total["gates"]),
                     number(level_total["logic"]), f"**{number(total)}**"])
        rows.append([level, f"flat synthesis of the flow ({runs[level]})", "\\", "\\", "\\", "\\",
                     f"{number(flat[level])} ({(total - flat[level]) / flat[level]:+.1%})"])
        for key in ("flops", "gates", "logic"):
            block[key] += copies[level] * level_total[key]
    total = block["flops"] + block["gates"] + block["logic"]
    flat_block = sum(copies[level] * flat[level] for level in LEVELS)
    rows.append(["block", "4 × mcs_qsched, mcs_frontend and mcs_top", "\\", number(block["flops"]),
                 number(block["gates"]), number(block["logic"]), f"**{number(total)}**"])
    rows.append(["block", "flat synthesis of the flow", "\\", "\\", "\\", "\\",
                 f"{number(flat_block)} ({(total - flat_block) / flat_block:+.1%})"])
    return list_table([12, 22, 26, 9, 8, 9, 14],
                      ["Level", "Unit", "RTL modules", "Flops", "Clock gates", "Logic", "Cells"], rows)


def placed_table(placed):
    labels = ["synthesized cells", "removed at floorplan"] + [label for label, pattern in ADDED] + \
             ["tie cells", "clock gates", "inverters", "placed cells", "taps and edge cells", "fillers and decaps"]
    text = {
        "synthesized cells":    "cells of the flat synthesis",
        "removed at floorplan": "synthesis buffers and tie cells removed before placement",
        "tie cells":            "tie cells, one for each tied pin",
        "clock gates":          "clock gates",
        "inverters":            "of the additions, inverters",
        "placed cells":         "**placed cells**",
        "taps and edge cells":  "taps and row-end cells, not counted",
        "fillers and decaps":   "fillers and decaps, not counted",
    }
    copies = {"mcs_qsched": 4, "mcs_frontend": 1, "mcs_top": 1}
    rows = []
    for label in labels:
        values = [placed[level].get(label, 0) for level in LEVELS]
        block = sum(copies[level] * value for level, value in zip(LEVELS, values))
        if label in ("inverters", "clock gates") and not any(values):
            continue
        cells = [number(value) for value in values] + [number(block)]
        if label == "placed cells":
            cells = [f"**{cell}**" for cell in cells]
        rows.append([text.get(label, label)] + cells)
    return list_table([40, 15, 15, 15, 15],
                      ["Step", "mcs_qsched, each", "mcs_frontend", "mcs_top, own", "Block"], rows)


def write_tables(path, units, flat, placed, runs, commit):
    lines = [
        ".. " + "=" * 76,
        ".. cells.rst : cells of each level by unit and by placement step",
        ".. " + "=" * 76,
        ".. Generated by scripts/cell_table.py (make cells). Do not edit.",
        "",
        f"The table below counts the cells of each unit in a synthesis of the RTL at",
        f"commit {commit} that keeps the hierarchy, with the flow's libraries, dont-use",
        "list and ABC settings. The flat synthesis of each level's routed run is given",
        "for comparison, and the block counts four queue schedulers.",
        "",
    ]
    lines += unit_table(units, flat, runs)
    lines += [
        "The table below follows each level from the flow's flat synthesis to its",
        "routed database (" + ", ".join(f"{level} {runs[level]}" for level in LEVELS) + "),",
        "with the cells added or removed by instance name and master. Taps, row-end",
        "cells, fillers and decaps are placed but not counted as cells.",
        "",
    ]
    lines += placed_table(placed)
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--databases", default="build/LEVEL/results/asap7/LEVEL/base",
                        help="folder of each level's 1_synth.odb and 6_final.odb, LEVEL replaced")
    parser.add_argument("--runs", nargs=3, default=["current", "current", "current"],
                        help="run of the routed database of mcs_qsched, mcs_frontend and mcs_top")
    parser.add_argument("--work", default="build/cells")
    parser.add_argument("--output", default="doc/cells.rst")
    parser.add_argument("--reuse", action="store_true", help="count the netlists of an earlier run")
    args = parser.parse_args()

    runs = {level: f"run {run}" if run.isdigit() else run for level, run in zip(LEVELS, args.runs)}
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"], cwd=ROOT,
                            capture_output=True, text=True).stdout.strip() or "unknown"

    units, flat, placed = {}, {}, {}
    for level in LEVELS:
        work = os.path.join(ROOT, args.work, level)
        os.makedirs(work, exist_ok=True)
        if not args.reuse:
            synthesize(level, work)
        units[level] = unit_counts(level, work)
        databases = os.path.join(ROOT, args.databases.replace("LEVEL", level))
        placed[level] = placed_counts(level, databases, work)
        flat[level] = placed[level]["synthesized cells"]

    write_tables(os.path.join(ROOT, args.output), units, flat, placed, runs, commit)


if __name__ == "__main__":
    main()
