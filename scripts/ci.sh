#!/usr/bin/env bash
# Checks of every landing; one line a check and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# step NAME COMMAND...: run one check, its output in NAME.log and its exit status in NAME.status
step() {
  local name=$1
  shift
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  echo $status >"$out/$name.status"
  return $status
}

# signoff ends --only and --early runs with SIGNOFF PARTIAL when all it ran passed or is listed open
signoff_partial() {
  timeout 3600 signoff run "$@" || true
}
signoff_step() {
  local name=$1
  shift
  step "$name" signoff_partial "$@"
  if ! tail -n 1 "$out/$name.log" | grep -q "^SIGNOFF PARTIAL"; then
    echo 1 >"$out/$name.status"
    return 1
  fi
}

# Side by side: the function checks of the three levels, and the lane's placement, the walk's placement
# and the top's synthesis, each followed by the checks that read it
step model python3 -m unittest tests/test_model.py &

# Proofs of two mutants that sign-off's mutants check leaves undecided at the top
step mutant_proofs scripts/mutant_proofs/run.sh "$out/mutant_proofs" &

# The walk's mutants take longest, so it gets the most threads
declare -A function_cores=([ard_lane]=3 [ard_walk]=5 [koshi_ard]=3)
for level in ard_lane ard_walk koshi_ard; do
  signoff_step "function_$level" signoff/$level.toml -j "${function_cores[$level]}" --only lock,design,bench,coverage,mutants \
    --out "$out/signoff_function_$level" &
done

(
  step lane_place make ard_lane-place NUM_CORES=3 || exit
  step lane_floorplan scripts/check_floorplan.sh build/ard_lane/results/3_place.odb flow/ard_lane/config.mk
  step lane_scan_chains env SCAN_CHECK_ODB=build/ard_lane/results/3_place.odb \
    SCAN_CHECK_LIST=build/ard_lane/results/scan_chains.tsv \
    openroad -exit -no_init -no_splash scripts/check_scan.tcl
  step lane_scan_shift scripts/scan_shift_sim.sh ard_lane build "$out/lane_scan_shift"

  # The floorplan check on a lane with one register file turned
  step lane_floorplan_bad_input scripts/check_floorplan_bad.sh
  signoff_step early_ard_lane signoff/ard_lane.toml --early build/ard_lane/results/3_place.odb \
    --out "$out/early_ard_lane"
) &

(
  step walk_place make ard_walk-place NUM_CORES=3 || exit
  signoff_step early_ard_walk signoff/ard_walk.toml --early build/ard_walk/results/3_place.odb \
    --out "$out/early_ard_walk"
) &

# The top's synthesis reads no partition database, so it needs no placement
(
  step top_synth make koshi_ard-synth NUM_CORES=4 || exit
  signoff_step early_koshi_ard signoff/koshi_ard.toml --early build/koshi_ard/results/1_2_yosys.v \
    --out "$out/early_koshi_ard"
) &
wait

# Results in a fixed order; a check that never ran counts as failed
passed=0
failed=0
for name in model mutant_proofs function_ard_lane function_ard_walk function_koshi_ard lane_place walk_place lane_floorplan \
    lane_scan_chains lane_scan_shift lane_floorplan_bad_input early_ard_lane early_ard_walk top_synth early_koshi_ard; do
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    if [ -f "$out/$name.status" ]; then
      echo "FAIL $name (log: $out/$name.log)"
      tail -n 40 "$out/$name.log" | sed 's/^/    /'
    else
      echo "FAIL $name (not run: a check before it failed)"
    fi
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
