#!/usr/bin/env bash
# ============================================================================
# tree_trial.sh : a level's clock-tree stage run again on its placement
# ============================================================================
# Usage: flow/tree_trial.sh LEVEL BUILD_ROOT TRIAL_ROOT [NAME=VALUE ...]
#
# Copies the level's build folder from BUILD_ROOT into TRIAL_ROOT without
# its tree, routing and final stages, runs the flow's tree stage there
# (flow-cts-trial: ORFS's do-4_1_cts with the flow's settings and thread
# count) with NAME=VALUE added to the environment, and prints the MD5 of the
# database that the stage wrote and its mirroring step's last "HPWL after"
# line. Record r20 gives the trials run with it.
set -euo pipefail
cd "$(dirname "$0")/.."

if [[ $# -lt 3 ]]; then
  echo "usage: $0 LEVEL BUILD_ROOT TRIAL_ROOT [NAME=VALUE ...]" >&2
  exit 2
fi
level=$1
source_root=$2
trial_root=$3
shift 3

results=asap7/${level}/base
if [[ ! -f ${source_root}/${level}/results/${results}/3_place.odb ]]; then
  echo "tree_trial.sh: no placement ${source_root}/${level}/results/${results}/3_place.odb" >&2
  exit 1
fi

rm -rf "${trial_root}"
mkdir -p "${trial_root}"
cp -a "${source_root}/${level}" "${trial_root}/"
level_root=${trial_root}/${level}
rm -f "${level_root}"/stamps/{cts,grt,route,final}.*
rm -f "${level_root}"/results/${results}/{4_,5_,6_}*
rm -rf "${level_root}"/views

env "$@" make --no-print-directory -f flow/flow.mk LEVEL="${level}" BUILD_ROOT="${trial_root}" flow-cts-trial \
  > "${trial_root}/trial.log" 2>&1

database=${level_root}/results/${results}/4_1_cts.odb
hpwl=$(grep -h "HPWL after" "${level_root}/logs/${results}/4_1_cts.log" | tail -n 1)
if [[ -z ${hpwl} ]]; then
  echo "tree_trial.sh: no HPWL line in the tree stage's log" >&2
  exit 1
fi
echo "$(md5sum < "${database}" | cut -c1-32) ${hpwl}"
