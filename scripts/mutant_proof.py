#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py : proofs that surviving mutants do not change behaviour
# ============================================================================
# signoff still counts these mutants as survivors, because its own
# equivalence proof did not finish on them. A proof here passes only on the
# tool's own verdict line. A counterexample, an unproven cell, an error, a
# time-out or a changed line not found exactly once fails.
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT_S = 900

# ============================================================================
# Proofs
# ============================================================================
# A change writes a copy of one RTL file with one line replaced. As "mutant"
# the copy's module is renamed with _mutant, and "@CHANGED" in sources names
# it. A failing case may also give an rtl_change, whose copy is read in place
# of its RTL file.
BEATS_RTL = "      .enable    (beat_q_valid && (write_pointer == PTR_W'(slot))),"
BEATS_SLOT3 = ("      .enable    ((slot == 3) ? (write_pointer == PTR_W'(slot))"
               " : (beat_q_valid && (write_pointer == PTR_W'(slot)))),")
FORMAL_CLOCK = "tests/proofs/mcs_formal_clock.v"

# both beat-buffer proofs run the one miter, on the slot 3 mutant
BEATS_PROOF = {
    "method": "sby",
    "change": {"file": "rtl/mcs_fe_beats.sv", "as": "mutant", "rtl": BEATS_RTL, "text": BEATS_SLOT3},
    "reader": "read_slang",
    "prelude": [FORMAL_CLOCK],
    "sources": ["rtl/mcs_pkg.sv", "rtl/mcs_fe_beats.sv", "rtl/mcs_clock_gate.sv",
                "tb/models/asap7_icg.sv", "@CHANGED", "tests/proofs/mcs_fe_beats_miter.sv"],
    "top": "mcs_fe_beats_miter",
    "mode": "prove",
    "depth": 4,
    "engine": "smtbmc yices",
    "multiclock": True,
}

# The top's RTL with the front end whole. The queue schedulers and the SRAM
# macros are black boxes whose outputs are cut free ($anyseq), so nothing is
# assumed of them.
TOP_CUT = ["mcs_qsched", "fakeram7_256x32", "fakeram7_64x256", "fakeram_256x64",
           "fakeregfile_64x64"]
TOP_SOURCES = (["rtl/mcs_pkg.sv"]
               + sorted(os.path.relpath(path, ROOT)
                        for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv"))
                        if not path.endswith("mcs_pkg.sv"))
               + ["tb/models/asap7_icg.sv", "tb/models/mcs_sram_fault_pkg.sv"]
               + [f"tb/models/{name}.sv" for name in TOP_CUT[1:]]
               + ["tests/proofs/mcs_top_fe_env.sv"])
TOP_PROOF = {
    "method": "sby",
    "reader": "read_slang",
    "read_args": " ".join(f"--blackboxed-module {name}" for name in TOP_CUT),
    # the ring node's response assertion is a simulation check, not an obligation here
    "script": ["chformal -remove mcs_top_fe_env/*u_ring_node.response_held", "cutpoint -blackbox"],
    "prelude": [FORMAL_CLOCK],
    "sources": TOP_SOURCES,
    "top": "mcs_top_fe_env",
    "mode": "prove",
    "engine": "smtbmc yices",
    "multiclock": True,
}

PROOFS = {
    # bit 2 of the constant '0 inverted: the count goes from 0 to 4 instead of
    # staying at 0, and u_rrd's ready tests for READY_AT (4) or less
    "qsched_rrd_decrement": {
        "about": "mcs_qsched survivor, rtl/mcs_qs_timer.sv:20 in u_sched.u_timers.u_rrd, bit 2 of '0 inverted",
        "method": "sby",
        "change": {
            "file": "rtl/mcs_qs_timer.sv",
            "as": "mutant",
            "rtl": "assign decremented = (count == '0) ? '0 : count - 1'b1;",
            "text": "assign decremented = (count == '0) ? WIDTH'(4) : count - 1'b1;",
        },
        "reader": "read_verilog -sv -formal",
        "sources": ["rtl/mcs_qs_timer.sv", "@CHANGED", "tests/proofs/mcs_qs_timer_miter.sv"],
        "top": "mcs_qs_timer_miter",
        "mode": "prove",
        "depth": 3,
        "engine": "smtbmc yices",
    },
    # MISS_READY_MAX is 12 - 6 - 1 = 5, which is odd, so clearing bit 0 of
    # the sum never moves it across the bound
    "frontend_miss_room": {
        "about": "mcs_top survivor, rtl/mcs_fe_admit.sv:98 in u_frontend.u_admit, bit 0 of the miss_room sum stuck at 0",
        "method": "equiv",
        "change": {
            "file": "rtl/mcs_fe_admit.sv",
            "as": "copy",
            "rtl": "assign miss_room  = ({1'b0, used_count} + {{MISS_W{1'b0}}, alloc_last}) <= (MISS_W+1)'(MISS_READY_MAX);",
            "text": "assign miss_room  = (({1'b0, used_count} + {{MISS_W{1'b0}}, alloc_last}) & ~(MISS_W+1)'(1)) <= (MISS_W+1)'(MISS_READY_MAX);",
        },
        "packages": ["rtl/mcs_pkg.sv"],
        "module": "mcs_fe_admit",
    },
    # lemma: once beat 0 of a write has left, the dispatch takes beat 1 in the
    # first cycle that it is ready
    "frontend_dispatch_pairs": {
        "about": "lemma on the mcs_fe_dispatch RTL, beat 1 is popped whenever it is ready",
        "method": "sby",
        "reader": "read_slang",
        "prelude": [FORMAL_CLOCK],
        "sources": ["rtl/mcs_pkg.sv", "rtl/mcs_fe_dispatch.sv", "rtl/mcs_clock_gate.sv",
                    "tb/models/asap7_icg.sv", "tests/proofs/mcs_fe_dispatch_pairs.sv"],
        "top": "mcs_fe_dispatch_pairs",
        "mode": "prove",
        "depth": 4,
        "engine": "smtbmc yices",
        "multiclock": True,
    },
    # lemma: the beat buffer never takes a beat with all 8 slots stored
    "frontend_beat_margin": dict(BEATS_PROOF, **{
        "about": "lemma on the mcs_fe_beats RTL, no beat enters a full buffer",
        "defines": ["MARGIN_ONLY"],
    }),
    # the buffer fills to 8 with read_pointer at 3, but the dispatch rule
    # above pops it in that cycle, so slot 3 is never reloaded while stored
    "frontend_beat_slot3": dict(BEATS_PROOF, **{
        "about": "mcs_frontend survivor, rtl/mcs_fe_beats.sv:70 in u_beats.g_slot[3], beat_q_valid stuck at 1 in the gate enable",
        "defines": ["CROSS_INVARIANTS", "PAIRED_POPS"],
    }),
    # the slot 3 proof's assumptions, proved on the top's RTL: beats arrive
    # two cycles after wdat_ready and not after a reset cycle, beat_pop only
    # with beat_ready, and the dispatch rule of PAIRED_POPS (a step is half a
    # clock cycle under multiclock)
    "top_beat_surroundings": dict(TOP_PROOF, **{
        "about": "assumptions of frontend_beat_slot3, on the mcs_top RTL",
        "defines": ["ENV_BEATS"],
        "depth": 8,
    }),
    # and its start: with rst_n low for 16 cycles at power-up, the beat buffer
    # is in reset with no beat arriving at cycles 8 and 9
    "top_beat_reset": dict(TOP_PROOF, **{
        "about": "power-up reset of frontend_beat_slot3, on the mcs_top RTL",
        "defines": ["RESET_START"],
        "depth": 24,
    }),
}


class ProofError(Exception):
    pass


def write_change(change, folder):
    with open(os.path.join(ROOT, change["file"])) as handle:
        source = handle.read()
    found = source.count(change["rtl"])
    if found != 1:
        raise ProofError(f"the changed line is found {found} times in {change['file']}")
    text = source.replace(change["rtl"], change["text"])
    base = os.path.basename(change["file"])
    if change["as"] == "mutant":
        module = os.path.splitext(base)[0]
        text, count = re.subn(rf"\bmodule\s+{module}\b", f"module {module}_mutant", text)
        if count != 1:
            raise ProofError(f"module {module} not found once in {change['file']}")
        path = os.path.join(folder, "mutant_" + base)
    else:
        path = os.path.join(folder, change["as"] + "_" + base)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def source_paths(proof, changed, rtl_change, rtl_changed):
    paths = []
    for source in proof["sources"]:
        if source == "@CHANGED":
            paths.append(changed)
        elif rtl_change and source == rtl_change["file"]:
            paths.append(rtl_changed)
        else:
            paths.append(os.path.join(ROOT, source))
    return paths


def run(command, folder, log_name):
    try:
        result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise ProofError(f"time-out after {TIMEOUT_S} s")
    log = os.path.join(folder, log_name)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout, log


# ============================================================================
# SymbiYosys
# ============================================================================
def prove_sby(proof, changed, rtl_change, rtl_changed, folder, settings):
    prelude = [os.path.join(ROOT, path) for path in proof.get("prelude", [])]
    sources = source_paths(proof, changed, rtl_change, rtl_changed)
    defines = " ".join(f"-D {name}" for name in proof.get("defines", []))
    names = " ".join(os.path.basename(path) for path in sources)
    if proof["reader"] == "read_slang":
        reads = [f"read_slang {defines} {proof.get('read_args', '')} {names} --top {proof['top']}"]
    else:
        reads = [f"{proof['reader']} {defines} {os.path.basename(path)}" for path in sources]
    lines = ["[options]", f"mode {settings['mode']}", f"depth {settings['depth']}"]
    if proof.get("multiclock"):
        lines.append("multiclock on")
    lines += ["", "[engines]", settings["engine"], "", "[script]"]
    lines += [f"read_verilog -formal {os.path.basename(path)}" for path in prelude]
    lines += reads
    lines += [f"prep -top {proof['top']}"] + proof.get("script", [])
    lines += ["", "[files]"] + prelude + sources + [""]
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write("\n".join(lines))

    shutil.rmtree(os.path.join(folder, "proof"), ignore_errors=True)
    code, output, log = run(["sby", "-f", "proof.sby"], folder, "sby.log")
    if settings["mode"] == "prove" and code == 0 and "successful proof by k-induction" in output:
        return "proved", log
    # only a trace from reset shows a difference; a failed induction step
    # alone shows a weak invariant
    if code == 2 and "DONE (FAIL" in output:
        if settings["mode"] == "bmc" and "counterexample trace" in output:
            return "different", log
        if "counterexample trace [basecase]" in output:
            return "different", log
    raise ProofError(f"sby ended with status {code} and no verdict, see {log}")


# ============================================================================
# Yosys equivalence
# ============================================================================
def prove_equiv(proof, changed, folder):
    packages = " ".join(os.path.join(ROOT, path) for path in proof.get("packages", []))
    rtl = os.path.join(ROOT, proof["change"]["file"])
    module = proof["module"]
    with open(os.path.join(folder, "equiv.ys"), "w") as handle:
        handle.write("\n".join([
            f"read_slang {packages} {rtl} --top {module}",
            "proc; memory; opt_clean",
            f"rename {module} gold",
            "design -stash gold",
            f"read_slang {packages} {changed} --top {module}",
            "proc; memory; opt_clean",
            f"rename {module} gate",
            "design -stash gate",
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "equiv_make gold gate equiv",
            "hierarchy -top equiv",
            "equiv_simple -seq 5",
            "equiv_induct -seq 5",
            "equiv_status -assert",
            "",
        ]))
    code, _, log = run(["yosys", "-l", "equiv.log", "-q", "equiv.ys"], folder, "yosys.log")
    with open(os.path.join(folder, "equiv.log")) as handle:
        text = handle.read()
    if code == 0 and "Equivalence successfully proven!" in text:
        return "proved", log
    if code != 0 and re.search(r"ERROR: Found \d+ unproven \$equiv cells", text):
        return "different", log
    raise ProofError(f"yosys ended with status {code} and no verdict, see {folder}/equiv.log")


def attempt(proof, change, rtl_change, settings, folder):
    os.makedirs(folder, exist_ok=True)
    changed = write_change(change, folder) if change else None
    rtl_changed = write_change(rtl_change, folder) if rtl_change else None
    if proof["method"] == "sby":
        return prove_sby(proof, changed, rtl_change, rtl_changed, folder, settings)
    if proof["method"] == "equiv":
        return prove_equiv(proof, changed, folder)
    raise ProofError(f"unknown method {proof['method']}")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="proofs of the surviving mutants")
    parser.add_argument("--out", default="build/proofs")
    parser.add_argument("--bad", action="store_true",
                        help="run the failing cases of tests/cases/mutant_proof_cases.json")
    args = parser.parse_args()
    out = os.path.join(ROOT, args.out)

    # each run: label, proof, changes, settings, folder and the verdict it needs
    runs = []
    if args.bad:
        with open(os.path.join(ROOT, "tests/cases/mutant_proof_cases.json")) as handle:
            cases = json.load(handle)["cases"]
        if not cases:
            print("PROOF FAIL no failing cases listed")
            return 1
        for case in cases:
            proof = PROOFS[case["proof"]]
            change = proof.get("change")
            if "change" in case:
                change = dict(change, **case["change"])
            rtl_change = case.get("rtl_change")
            if rtl_change:
                rtl_change = dict(rtl_change, **{"as": "rtl"})
            settings = {key: case.get(key, proof.get(key)) for key in ("mode", "depth", "engine")}
            runs.append((f"{case['name']} ({case['why']})", proof, change, rtl_change, settings,
                         os.path.join(out, "bad", case["name"]), "different"))
    else:
        for name, proof in PROOFS.items():
            settings = {key: proof.get(key) for key in ("mode", "depth", "engine")}
            runs.append((f"{name} ({proof['about']})", proof, proof.get("change"), None, settings,
                         os.path.join(out, name), "proved"))

    failures = 0
    for label, proof, change, rtl_change, settings, folder, needed in runs:
        try:
            verdict, log = attempt(proof, change, rtl_change, settings, folder)
        except ProofError as error:
            print(f"PROOF FAIL {label}: {error}")
            failures += 1
            continue
        if verdict != needed:
            print(f"PROOF FAIL {label}: {verdict}, where {needed} was needed ({log})")
            failures += 1
        elif needed == "proved":
            print(f"PROOF PASS {label}: proved ({log})")
        else:
            print(f"PROOF CAUGHT {label}: different from the RTL, as it must be ({log})")
    print(f"{'PROOFS FAIL' if failures else 'PROOFS PASS'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
