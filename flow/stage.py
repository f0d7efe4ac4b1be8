#!/usr/bin/env python3
# ============================================================================
# stage.py : rerun a flow stage when its inputs' content changes
# ============================================================================
# A stage's hash covers the outputs of the stage before it, the ORFS
# variables of its stage, and the content of every file they name. File
# dates play no part, and a stage that is run again with the same outputs
# leaves the later stages as they are.

import argparse
import fcntl
import hashlib
import os
import shlex
import subprocess
import sys

import yaml


# settings that name no input of a stage
IGNORED = {"WORK_HOME", "DESIGN_CONFIG", "CHECK_STAGE", "REPORT_STAGE", "PICTURE_STAGE", "ROUTE_CORES",
           "SIGNOFF_FLAGS", "SIGNOFF_JOBS", "TOP_SIGNOFF_JOBS"}

# variables that name files the flow writes, whose content is no input
OUTPUTS = {"GDS_FINAL_FILE", "GDS_MERGED_FILE"}


def orfs_variables(orfs, objects_dir):
    # Other make targets of the level write vars.sh too, with their own
    # command-line settings, so it is written and read under a lock.
    os.makedirs(objects_dir, exist_ok=True)
    with open(os.path.join(objects_dir, "vars.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        subprocess.run(shlex.split(orfs) + ["vars"], check=True, stdout=subprocess.DEVNULL)
        with open(os.path.join(objects_dir, "vars.sh")) as handle:
            lines = handle.readlines()
    values = {}
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    for line in lines:
        if not line.startswith("export "):
            continue
        name, _, value = line[len("export "):].rstrip("\n").partition("=")
        value = value.strip('"').replace("${FLOW_HOME}", flow_home)
        values[name] = value
    return values


def stage_of_variables(flow_home):
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as handle:
        table = yaml.safe_load(handle)
    return {name: entry.get("stages") for name, entry in table.items() if isinstance(entry, dict)}


# a file that the level's own flow wrote, such as clock_period.txt, which
# comes in through the stage before
def inside(path, folder):
    return os.path.realpath(path).startswith(os.path.realpath(folder) + os.sep)


def file_digest(path, digest):
    digest.update(path.encode())
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--work", required=True, help="build folder of the level")
    parser.add_argument("--orfs", required=True, help="ORFS make command line")
    parser.add_argument("--orfs-stage", help="ORFS stage whose variables count")
    parser.add_argument("--objects", help="ORFS objects folder of the level")
    parser.add_argument("--after", help="stage whose hash this one includes")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    arguments = sys.argv[1:]
    split = arguments.index("--") if "--" in arguments else len(arguments)
    options = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]

    stamp_dir = os.path.join(options.work, "stamps")
    os.makedirs(stamp_dir, exist_ok=True)
    stamp = os.path.join(stamp_dir, options.stage + ".sha256")
    digest = hashlib.sha256()
    listing = []

    # previous stage, by its outputs where it has any
    if options.after:
        previous = os.path.join(stamp_dir, options.after + ".outputs")
        if not os.path.exists(previous):
            previous = os.path.join(stamp_dir, options.after + ".sha256")
        if not os.path.exists(previous):
            sys.exit(f"stage {options.stage}: stage {options.after} has not run")
        with open(previous) as handle:
            digest.update(handle.read().encode())

    # ORFS variables and the files they name
    named_files = set()
    if options.orfs_stage:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        values = orfs_variables(options.orfs, options.objects)
        stages = stage_of_variables(flow_home)
        for name in sorted(values):
            wanted = stages.get(name)
            if wanted and options.orfs_stage not in wanted and "All stages" not in wanted:
                continue
            # the project's own settings come in through --files, and the
            # report and check targets' settings are no input of a stage
            if name.endswith("_DIR") or name.startswith("MCS_") or name in IGNORED:
                continue
            # The flow lists the level's results that exist so far, so a
            # level with a finished run would hash otherwise than an empty
            # one and run again from its floorplan.
            if name.startswith("RESULTS_"):
                continue
            digest.update(f"{name}={values[name]}\n".encode())
            listing.append(f"{name}={values[name]}")
            if name in OUTPUTS:
                continue
            for word in values[name].split():
                if os.path.isfile(word) and not inside(word, options.work):
                    named_files.add(os.path.abspath(word))
        for path in sorted(named_files):
            file_digest(path, digest)

    for path in options.files:
        file_digest(path, digest)
    listing.extend(sorted(named_files | set(options.files)))

    wanted_hash = digest.hexdigest()
    outputs_present = all(os.path.exists(path) for path in options.outputs)
    if os.path.exists(stamp) and outputs_present:
        with open(stamp) as handle:
            if handle.read().strip() == wanted_hash:
                print(f"stage {options.stage}: inputs unchanged, kept")
                return

    # run
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {options.stage}: running")
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    with open(stamp, "w") as handle:
        handle.write(wanted_hash + "\n")
    if options.outputs:
        produced = hashlib.sha256()
        for path in options.outputs:
            file_digest(path, produced)
        with open(stamp.replace(".sha256", ".outputs"), "w") as handle:
            handle.write(produced.hexdigest() + "\n")
    with open(stamp.replace(".sha256", ".inputs"), "w") as handle:
        handle.write("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
