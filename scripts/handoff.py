#!/usr/bin/env python3
# ============================================================================
# handoff.py : gather, GDS merge check and manifest of the hand-off
# ============================================================================

import argparse
import csv
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

LEVELS = ["mcs_qsched", "mcs_frontend", "mcs_top"]
CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}
MODES = ["func", "bist", "shift"]
SUPPLIES = ["VDD", "VSS"]


# ============================================================================
# Views
# ============================================================================
# (view name, file in the build, file in the hand-off folder, sign-off runs
# that it rests on)
def views(build):
    table = []
    for level in LEVELS:
        results = f"{build}/{level}/results/asap7/{level}/base"
        signoff = f"{build}/signoff/{level}"
        table.append((f"{level} GDS", f"{results}/6_final.gds", f"{level}/{level}.gds", [level]))
        table.append((f"{level} LEF abstract", f"{build}/{level}/views/{level}.lef", f"{level}/{level}.lef", [level]))
        for corner, view in CORNERS.items():
            table.append((f"{level} Liberty {corner}", f"{build}/{level}/views/{level}_{view}.lib",
                          f"{level}/{level}_{corner}.lib", [level]))
        table.append((f"{level} netlist", f"{results}/6_final.v", f"{level}/{level}.v", [level]))
        for corner in CORNERS:
            table.append((f"{level} SPEF {corner}", f"{signoff}/parasitics/{corner}.spef",
                          f"{level}/{level}_{corner}.spef", [level]))
        for supply in SUPPLIES:
            table.append((f"{level} IR report {supply}", f"{signoff}/ir/{supply}.log",
                          f"{level}/ir/{supply}.rpt", [level]))
            table.append((f"{level} IR voltage map {supply}", f"{signoff}/ir/{supply}.voltage.csv",
                          f"{level}/ir/{supply}.voltage.csv", [level]))

    for name in ["scan_map.csv", "scan_map.rst", "bist_map.csv", "bist_map.rst"]:
        table.append((f"map {name}", f"{build}/maps/{name}", f"maps/{name}", LEVELS))

    table.append(("flat timing result", f"{build}/flat/result.txt", "flat/result.txt", LEVELS))
    table.append(("flat clock report", f"{build}/flat/clocks.txt", "flat/clocks.txt", LEVELS))
    for mode in MODES:
        for corner in ["SS", "FF"]:
            for suffix in ["rpt", "paths.rpt"]:
                table.append((f"flat timing {mode} {corner} {suffix}", f"{build}/flat/{mode}_{corner}.{suffix}",
                              f"flat/{mode}_{corner}.{suffix}", LEVELS))
    return table


def gather(args):
    table = views(args.build)
    missing = [(name, source) for name, source, _, _ in table if not os.path.isfile(source)]
    for name, source in missing:
        print(f"handoff: {name} has not been built ({source})")
    if missing:
        return 1

    sources = {}
    for name, source, target, runs in table:
        path = os.path.join(args.out, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(source, path)
        sources[target] = {"source": source, "runs": runs}
    with open(os.path.join(args.out, "sources.json"), "w") as handle:
        json.dump(sources, handle, indent=1)
    print(f"handoff: {len(table)} views copied to {args.out}")
    return 0


# ============================================================================
# GDS merge check
# ============================================================================
# The top's flow merges the partitions' GDS into its own. Each partition's
# structure in the top must equal the partition's own top structure, or the
# top carries an outline where the partition's cells should be.
def structure_counts(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return {"instances": cell.child_instances(), "shapes": shapes,
            "children": cell.child_cells(), "box": str(cell.bbox())}


def check_gds(args):
    import klayout.db as db

    top = db.Layout()
    top.read(args.top)
    failed = 0
    for entry in args.partitions:
        name, path = entry.split("=", 1)
        own = db.Layout()
        own.read(path)
        own_counts = structure_counts(own, own.top_cells()[0])
        cell = top.cell(name)
        if cell is None:
            print(f"HANDOFF GDS FAIL {name}: no structure in {args.top}")
            failed += 1
            continue
        merged_counts = structure_counts(top, cell)
        if merged_counts != own_counts:
            print(f"HANDOFF GDS FAIL {name}: top {merged_counts}, own {own_counts}")
            failed += 1
        else:
            print(f"HANDOFF GDS PASS {name}: {own_counts['instances']} instances and "
                  f"{own_counts['shapes']} shapes, as in its own GDS")
    return 1 if failed else 0


# ============================================================================
# Manifest
# ============================================================================
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def source_commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"]).returncode != 0
    return head + ("-dirty" if changed else "")


def signoff_runs(build):
    runs = {}
    for level in LEVELS:
        path = f"{build}/signoff/{level}/report.json"
        with open(path) as handle:
            report = json.load(handle)
        runs[level] = {"verdict": report["verdict"], "time": stamp(os.path.getmtime(path)),
                       "inputs": report.get("inputs", {})}
    return runs


def manifest(args):
    with open(os.path.join(args.out, "sources.json")) as handle:
        sources = json.load(handle)
    for path in args.generated:
        target = os.path.relpath(path, args.out)
        level = target.split("/")[0]
        sources[target] = {"source": f"{args.generator} on constraints/{level}/{level}.sdc", "runs": [level]}

    runs = signoff_runs(args.build)
    commit = source_commit()
    rows = []
    for target in sorted(sources):
        entry = sources[target]
        path = os.path.join(args.out, target)
        digest = sha256(path)
        source = entry["source"]
        made = stamp(os.path.getmtime(source if os.path.isfile(source) else path))

        # A sign-off run judged this file when it is one of the run's inputs.
        judged = ""
        key = os.path.normpath(source)
        for level in LEVELS:
            if key in runs[level]["inputs"]:
                judged = "same" if runs[level]["inputs"][key] == digest else "differs"

        signoff = "; ".join(f"{level} {runs[level]['verdict']} {runs[level]['time']}" for level in entry["runs"])
        rows.append([target, os.path.getsize(path), digest, source, made, signoff, judged, commit, args.run])

    with open(os.path.join(args.out, "MANIFEST.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256", "source", "source_modified", "signoff_runs",
                         "signoff_input", "commit", "run"])
        writer.writerows(rows)
    os.remove(os.path.join(args.out, "sources.json"))
    total = sum(row[1] for row in rows)
    print(f"handoff: MANIFEST.csv lists {len(rows)} files, {total / 1e6:.1f} MB, commit {commit}, run {args.run}")
    return 0


# ============================================================================
# Command line
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("gather")
    command.add_argument("--build", default="build")
    command.add_argument("--out", required=True)

    command = commands.add_parser("gds")
    command.add_argument("--top", required=True)
    command.add_argument("partitions", nargs="+", help="NAME=GDS")

    command = commands.add_parser("manifest")
    command.add_argument("--build", default="build")
    command.add_argument("--out", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--generator", required=True)
    command.add_argument("generated", nargs="*")

    args = parser.parse_args()
    return {"gather": gather, "gds": check_gds, "manifest": manifest}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
