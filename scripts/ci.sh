#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
rm -rf "${OUT}"
mkdir -p "${OUT}"

# ============================================================================
# Steps
# ============================================================================
# Each step writes its log and a status file; the summary counts them.
step() {
  local name=$1
  shift
  local start=${SECONDS}
  if "$@" > "${OUT}/${name}.log" 2>&1; then
    echo pass > "${OUT}/${name}.status"
  else
    echo fail > "${OUT}/${name}.status"
  fi
  echo "$(cat "${OUT}/${name}.status")  ${name} ($((SECONDS - start)) s)"
}

# signoff's verdict line decides; SIGNOFF OPEN also exits 0 but is a failure here
signoff_run() {
  signoff run "$@"
  local verdict
  verdict=$(tail -n 1 "${SIGNOFF_LOG}")
  [[ ${verdict} == "SIGNOFF PASS"* || ${verdict} == "SIGNOFF PARTIAL"* ]]
}

verdict_of() {
  local name=$1
  shift
  SIGNOFF_LOG="${OUT}/${name}.log" signoff_run "$@"
}

FE_ODB=build/mcs_frontend/results/asap7/mcs_frontend/base/1_2_yosys.v
QS_ODB=build/mcs_qsched/results/asap7/mcs_qsched/base/3_3_place_gp.odb
TOP_NETLIST=build/mcs_top/results/asap7/mcs_top/base/1_2_yosys.v

# ============================================================================
# Three lanes side by side, on 6 + 4 + 4 threads
# ============================================================================
# Function of the whole design, the four-state reset check, the mutant proofs
(
  step top-function verdict_of top-function signoff/mcs_top.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci-top-function -j 6
  step xcheck make xcheck
  step proofs make proofs
  step proofs-bad make proofs-bad
) &
top_lane=$!

# Partitions' function checks, front end and top synthesis and early runs
(
  step qsched-function verdict_of qsched-function signoff/mcs_qsched.toml \
    --only lock,design,bench,coverage --out build/signoff/ci-qsched-function -j 4
  step frontend-function verdict_of frontend-function signoff/mcs_frontend.toml \
    --only lock,design,bench,coverage --out build/signoff/ci-frontend-function -j 4
  step frontend-synth make -f flow/flow.mk LEVEL=mcs_frontend NUM_CORES=4 flow-synth
  step frontend-early verdict_of frontend-early signoff/mcs_frontend.toml \
    --early "${FE_ODB}" --out build/signoff/ci-frontend-early -j 4
  step top-netlist make -f flow/top.mk TOP_CORES=4 top-netlist
  step top-early verdict_of top-early signoff/mcs_top.toml \
    --early "${TOP_NETLIST}" --out build/signoff/ci-top-early -j 4
) &
partition_lane=$!

# Queue scheduler through global placement, then its early sign-off
step qsched-flow make -f flow/flow.mk LEVEL=mcs_qsched NUM_CORES=4 flow-ci
step qsched-early verdict_of qsched-early signoff/mcs_qsched.toml \
  --early "${QS_ODB}" --out build/signoff/ci-qsched-early -j 4

wait "${top_lane}" "${partition_lane}"

# ============================================================================
# Summary
# ============================================================================
passed=$(grep -l '^pass' "${OUT}"/*.status | wc -l)
failed=$(grep -l '^fail' "${OUT}"/*.status | wc -l)
for status in "${OUT}"/*.status; do
  if grep -q '^fail' "${status}"; then
    name=$(basename "${status}" .status)
    echo "---- ${name} (last lines of ${OUT}/${name}.log)"
    tail -n 15 "${OUT}/${name}.log"
  fi
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
