#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py : proofs that surviving mutants do not change behaviour
# ============================================================================
# signoff still counts these mutants as survivors, because its own
# equivalence proof did not finish on them. A proof here passes only on the
# tool's own verdict line. A counterexample, an unproven cell, an error, a
# time-out or a mutant line not found exactly once fails.
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT_S = 600

PROOFS = {
    # mcs_qsched survivor 4: bit 2 of the constant '0 inverted in the tRRD
    # timer's decrement, so that the count goes from 0 to 4 instead of
    # staying at 0. u_rrd leaves count open and its ready flag tests for
    # READY_AT (4) or less, so ready never differs.
    "qsched_rrd_decrement": {
        "level": "mcs_qsched",
        "survivor": "rtl/mcs_qs_timer.sv:20, u_sched.u_timers.u_rrd.decremented, bit 2 of '0 inverted",
        "method": "induction",
        "file": "rtl/mcs_qs_timer.sv",
        "module": "mcs_qs_timer",
        "rtl": "assign decremented = (count == '0) ? '0 : count - 1'b1;",
        "mutant": "assign decremented = (count == '0) ? WIDTH'(4) : count - 1'b1;",
        "miter": "tests/proofs/mcs_qs_timer_miter.sv",
        "top": "mcs_qs_timer_miter",
        "depth": 3,
    },
    # mcs_top survivor 27 (the front end's admission logic): bit 0 of the
    # miss-table sum stuck at 0 before the compare with MISS_READY_MAX. That
    # bound is 12 - 6 - 1 = 5, which is odd, so clearing bit 0 of the sum
    # never moves it across the bound.
    "frontend_miss_room": {
        "level": "mcs_top",
        "survivor": "rtl/mcs_fe_admit.sv:98, u_frontend.u_admit.miss_room, bit 0 of the sum stuck at 0",
        "method": "equiv",
        "file": "rtl/mcs_fe_admit.sv",
        "module": "mcs_fe_admit",
        "packages": ["rtl/mcs_pkg.sv"],
        "rtl": "assign miss_room  = ({1'b0, used_count} + {{MISS_W{1'b0}}, alloc_last}) <= (MISS_W+1)'(MISS_READY_MAX);",
        "mutant": "assign miss_room  = (({1'b0, used_count} + {{MISS_W{1'b0}}, alloc_last}) & ~(MISS_W+1)'(1)) <= (MISS_W+1)'(MISS_READY_MAX);",
    },
}


class ProofError(Exception):
    pass


def write_mutant(proof, mutant_text, folder):
    with open(os.path.join(ROOT, proof["file"])) as handle:
        source = handle.read()
    found = source.count(proof["rtl"])
    if found != 1:
        raise ProofError(f"the RTL line of the mutant is found {found} times in {proof['file']}")
    mutant = source.replace(proof["rtl"], mutant_text)
    path = os.path.join(folder, "mutant_" + os.path.basename(proof["file"]))
    with open(path, "w") as handle:
        handle.write(mutant)
    return path


def run(command, folder, log_name):
    log = os.path.join(folder, log_name)
    try:
        result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise ProofError(f"time-out after {TIMEOUT_S} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout, log


def prove_induction(proof, mutant_path, folder):
    # the mutant module gets a name of its own beside the RTL one
    with open(mutant_path) as handle:
        text = handle.read()
    renamed, count = re.subn(rf"\bmodule\s+{proof['module']}\b",
                             f"module {proof['module']}_mutant", text)
    if count != 1:
        raise ProofError(f"module {proof['module']} not found once in the mutant copy")
    with open(mutant_path, "w") as handle:
        handle.write(renamed)
    rtl = os.path.join(ROOT, proof["file"])
    miter = os.path.join(ROOT, proof["miter"])
    sby = os.path.join(folder, "proof.sby")
    with open(sby, "w") as handle:
        handle.write("\n".join([
            "[options]",
            "mode prove",
            f"depth {proof['depth']}",
            "",
            "[engines]",
            "smtbmc yices",
            "",
            "[script]",
            f"read_verilog -sv -formal {os.path.basename(rtl)}",
            f"read_verilog -sv -formal {os.path.basename(mutant_path)}",
            f"read_verilog -sv -formal {os.path.basename(miter)}",
            f"prep -top {proof['top']}",
            "",
            "[files]",
            rtl,
            mutant_path,
            miter,
            "",
        ]))
    shutil.rmtree(os.path.join(folder, "proof"), ignore_errors=True)
    code, output, log = run(["sby", "-f", "proof.sby"], folder, "sby.log")
    if code == 0 and "successful proof by k-induction" in output:
        return "proved", log
    # only a trace from reset shows a difference; an induction step alone
    # that fails shows a weak invariant
    if code == 2 and "DONE (FAIL" in output and "counterexample trace [basecase]" in output:
        return "different", log
    raise ProofError(f"sby ended with status {code} and no verdict, see {log}")


def prove_equiv(proof, mutant_path, folder):
    packages = " ".join(os.path.join(ROOT, p) for p in proof.get("packages", []))
    rtl = os.path.join(ROOT, proof["file"])
    module = proof["module"]
    script = os.path.join(folder, "equiv.ys")
    with open(script, "w") as handle:
        handle.write("\n".join([
            f"read_slang {packages} {rtl} --top {module}",
            "proc; memory; opt_clean",
            f"rename {module} gold",
            "design -stash gold",
            f"read_slang {packages} {mutant_path} --top {module}",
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
    code, output, log = run(["yosys", "-l", "equiv.log", "-q", "equiv.ys"], folder, "yosys.log")
    with open(os.path.join(folder, "equiv.log")) as handle:
        text = handle.read()
    if code == 0 and "Equivalence successfully proven!" in text:
        return "proved", log
    if code != 0 and re.search(r"ERROR: Found \d+ unproven \$equiv cells", text):
        return "different", log
    raise ProofError(f"yosys ended with status {code} and no verdict, see {folder}/equiv.log")


def attempt(proof, mutant_text, folder):
    os.makedirs(folder, exist_ok=True)
    mutant_path = write_mutant(proof, mutant_text, folder)
    if proof["method"] == "induction":
        return prove_induction(proof, mutant_path, folder)
    if proof["method"] == "equiv":
        return prove_equiv(proof, mutant_path, folder)
    raise ProofError(f"unknown method {proof['method']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/proofs")
    parser.add_argument("--bad", action="store_true",
                        help="run the failing cases of tests/cases/mutant_proof_cases.json")
    args = parser.parse_args()
    out = os.path.join(ROOT, args.out)

    # each run: label, proof, mutant text, folder and the verdict it needs
    runs = []
    if args.bad:
        with open(os.path.join(ROOT, "tests/cases/mutant_proof_cases.json")) as handle:
            cases = json.load(handle)["cases"]
        if not cases:
            print("PROOF FAIL no failing cases listed")
            return 1
        for case in cases:
            runs.append((f"{case['name']} ({case['why']})", PROOFS[case["proof"]], case["mutant"],
                         os.path.join(out, "bad", case["name"]), "different"))
    else:
        for name, proof in PROOFS.items():
            runs.append((f"{name} ({proof['level']}: {proof['survivor']})", proof, proof["mutant"],
                         os.path.join(out, name), "proved"))

    failures = 0
    for label, proof, mutant_text, folder, needed in runs:
        try:
            verdict, log = attempt(proof, mutant_text, folder)
        except ProofError as error:
            print(f"PROOF FAIL {label}: {error}")
            failures += 1
            continue
        if verdict != needed:
            print(f"PROOF FAIL {label}: {verdict}, where {needed} was needed ({log})")
            failures += 1
        elif needed == "proved":
            print(f"PROOF PASS {label}: equal to the RTL ({log})")
        else:
            print(f"PROOF CAUGHT {label}: different from the RTL, as it must be ({log})")
    print(f"{'PROOFS FAIL' if failures else 'PROOFS PASS'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
