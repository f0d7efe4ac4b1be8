#!/usr/bin/env python3
# ============================================================================
# bist_gl_report.py : per-macro BIST results of the netlist runs
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--figure", required=True, help="file holding the RTL bench's bist_cycles")
parser.add_argument("--netlists", nargs="+", required=True)
parser.add_argument("--runs", nargs="+", required=True, help="NAME=LOG")
parser.add_argument("--checksums", help="md5sum of the netlists as compiled")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

MACRO_LINE = re.compile(r"^BIST GL macro (\d+) (\S+) (\S+) result (\S+) partition (\S+) expected (\S+)$")
INSTANCE   = re.compile(r"^\s*(fakeram\w*|fakeregfile\w*)\s+\\?(\S+)\s*\(")
CONTROLLER = re.compile(r"^\s*\w+_ASAP7_75t_\w+\s+\\?((?:\w+\.)*u_bist_ctrl)\.")

problems = []

# ============================================================================
# Netlists
# ============================================================================
# The macro instances and the BIST controller of each partition level
levels = {}
for path in arguments.netlists:
    module = None
    for line in open(path):
        if line.startswith("module "):
            module = line.split()[1].split("(")[0]
            levels[module] = {"macros": {}, "controllers": set()}
            continue
        match = INSTANCE.match(line)
        if match and module:
            levels[module]["macros"][match.group(2)] = match.group(1)
        match = CONTROLLER.match(line)
        if match and module:
            levels[module]["controllers"].add(match.group(1))


def level_of(partition):
    return "mcs_frontend" if partition == "u_frontend" else "mcs_qsched"


def macro_instance(partition, wrapper):
    level = levels.get(level_of(partition))
    if level is None:
        problems.append(f"no {level_of(partition)} netlist")
        return "?", "?", "?"
    found = [(name, master) for name, master in level["macros"].items() if f"{wrapper}." in name]
    if len(found) != 1:
        problems.append(f"{len(found)} macros of {wrapper} in {level_of(partition)}")
        return "?", "?", "?"
    controllers = sorted(level["controllers"])
    if len(controllers) != 1:
        problems.append(f"{len(controllers)} BIST controllers in {level_of(partition)}")
    controller = "/".join([partition, controllers[0]]) if len(controllers) == 1 else "?"
    return f"{partition}/{found[0][0]}", found[0][1], controller


# ============================================================================
# Runs
# ============================================================================
figure = open(arguments.figure).read().strip()
if not figure.isdigit():
    problems.append(f"no RTL figure in {arguments.figure}")

runs = []
for entry in arguments.runs:
    name, path = entry.split("=", 1)
    try:
        lines = open(path).read().splitlines()
    except OSError:
        problems.append(f"run {name}: no log {path}")
        lines = []
    macros = {}
    cycles = None
    fault = "none"
    for line in lines:
        match = MACRO_LINE.match(line)
        if match:
            macros[int(match.group(1))] = match.groups()[1:]
        elif line.startswith("FIGURE bist_cycles "):
            cycles = line.split()[-1]
        elif line.startswith("BIST GL fault "):
            fault = line[len("BIST GL fault "):]
    passed = "BIST GL PASS" in lines and not any(line.startswith("BIST GL FAIL") for line in lines)
    if sorted(macros) != list(range(10)):
        problems.append(f"run {name}: {len(macros)} of 10 macro lines")
    for k, (_, wrapper, result, partition, expected) in sorted(macros.items()):
        if not result == partition == expected:
            problems.append(f"run {name}: {wrapper} of bit {k} reads {result}, partition {partition}, "
                            f"expected {expected}")
    if cycles is None:
        problems.append(f"run {name}: no bist_cycles figure")
    if not passed:
        problems.append(f"run {name} failed, see {path}")
    runs.append((name, fault, cycles, passed, macros))

# ============================================================================
# Report
# ============================================================================
rows = []
for k in range(10):
    partition, wrapper = next((run[4][k][0], run[4][k][1]) for run in runs if k in run[4]) \
        if any(k in run[4] for run in runs) else ("?", "?")
    instance, master, controller = macro_instance(partition, wrapper)
    verdicts = [run[4][k][2] if k in run[4] else "missing" for run in runs]
    rows.append([str(k), instance, master, partition, controller] + verdicts)

header = ["Bit", "Instance", "Master", "Partition", "Controller"] + [run[0] for run in runs]


def table(head, body):
    widths = [max(len(row[column]) for row in body + [head]) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return "\n".join(lines + [rule]) + "\n"


run_rows = [[name, fault, str(cycles), "pass" if passed else "fail"] for name, fault, cycles, passed, _ in runs]

with open(arguments.output, "w") as report:
    report.write("Netlists, as compiled\n\n")
    if arguments.checksums:
        for line in open(arguments.checksums):
            report.write(f"  {line.rstrip()}\n")
    else:
        for path in arguments.netlists:
            report.write(f"  {path}\n")
    report.write(f"\nRTL bench figure: bist_cycles {figure}\n\n")
    report.write(table(["Run", "Stuck read bit", "BIST_CYCLES", "Run result"], run_rows))
    report.write("\nPass or fail of each macro, read over the ring\n\n")
    report.write(table(header, rows))
    for problem in problems:
        report.write(f"\nBIST GL FAIL {problem}")
    report.write("\nBIST GL FAIL\n" if problems else "\nBIST GL PASS\n")

print(open(arguments.output).read(), end="")
sys.exit(1 if problems else 0)
