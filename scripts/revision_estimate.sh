#!/usr/bin/env bash
# Hold and transition revision, estimated on the signed-off databases: revision_estimate.sh [LEVEL [ODB]]
set -uo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)

fail() {
  echo "ESTIMATE FAIL $*"
  exit 1
}

[ $# -le 2 ] || fail "usage: $0 [LEVEL [ODB]]"
levels=${1:-"ard_lane ard_walk koshi_ard"}
for level in $levels; do
  case $level in
    ard_lane | ard_walk | koshi_ard) ;;
    *) fail "$level is not a level of koshi-ard" ;;
  esac
done
command -v openroad >/dev/null || fail "no openroad on the path"
command -v make >/dev/null || fail "no make on the path"
[ -n "${FLOW_HOME:-}" ] && [ -f "$FLOW_HOME/Makefile" ] || fail "FLOW_HOME does not hold the flow's Makefile"

# Revision and budgets
hold_step=5
slew_limit=110
base_slew_limit=150
clock_slew_limit=110
setup_margin=30
swap_samples=40

# Three sessions at once on three threads each
threads=3
parallel=3
sessions="fast_func fast_shift slow_func slow_shift typ_func typ_shift"

# Liberty of a corner, as the flow lists it
libraries() {
  make --no-print-directory -C "$2" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/flow/$1/config.mk" \
    WORK_HOME="$2/orfs" "print-${3^^}_LIB_FILES" | sed -n "s/^${3^^}_LIB_FILES: //p"
}

# Inputs of each level, every file checked before any session starts
declare -A odb_of spef_of out_of
for level in $levels; do
  if [ $# -eq 2 ]; then
    odb=$(realpath -m -s "$2")
  else
    odb=$(sed -n 's/^odb = "\(.*\)"$/\1/p' "signoff/$level.toml")
    [ -n "$odb" ] || fail "signoff/$level.toml names no odb"
    odb=$project/$odb
  fi
  spef=${odb%.odb}.spef
  for file in "$odb" "$spef" "flow/$level/config.mk" "constraints/${level}_func.sdc" "constraints/${level}_shift.sdc"; do
    [ -f "$file" ] || fail "$level: no $file"
  done
  odb_of[$level]=$odb
  spef_of[$level]=$spef
  out_of[$level]=$project/build/revision_estimate/$level
  rm -rf "${out_of[$level]}"
  mkdir -p "${out_of[$level]}"
  echo "ESTIMATE $level database $odb"
done

# session LEVEL CORNER MODE: one openroad session in the background
session() {
  local level=$1 corner=$2 mode=$3 out libs
  out=${out_of[$level]}/${corner}_$mode
  mkdir -p "$out"
  libs=$(libraries "$level" "$out" "$corner")
  if [ -z "$libs" ]; then
    echo "ESTIMATE FAIL the flow gives no Liberty files for $level at the $corner corner" >"$out/session.log"
    return
  fi
  OMP_NUM_THREADS=$threads REVISION_PART=session REVISION_PROJECT="$project" REVISION_LEVEL=$level \
    REVISION_CORNER=$corner REVISION_MODE=$mode REVISION_OUT="$out" REVISION_ODB="${odb_of[$level]}" \
    REVISION_SPEF="${spef_of[$level]}" REVISION_LIBS="$libs" REVISION_SDC="$project/constraints/${level}_$mode.sdc" \
    REVISION_HOLD_STEP=$hold_step REVISION_SLEW_LIMIT=$slew_limit REVISION_BASE_SLEW_LIMIT=$base_slew_limit \
    REVISION_CLOCK_SLEW_LIMIT=$clock_slew_limit REVISION_SWAP_SAMPLES=$swap_samples \
    timeout 1800 openroad -threads $threads -exit -no_init -no_splash scripts/revision_estimate.tcl \
    >"$out/session.log" 2>&1 &
}

for level in $levels; do
  for name in $sessions; do
    while [ "$(jobs -rp | wc -l)" -ge $parallel ]; do
      wait -n
    done
    session "$level" "${name%_*}" "${name#*_}"
  done
done
wait

# A session counts only when it ended with its closing line, with no error from the tool
failures=0
for level in $levels; do
  for name in $sessions; do
    log=${out_of[$level]}/$name/session.log
    grep -h '^ESTIMATE FAIL' "$log" 2>/dev/null
    if ! grep -q '^ESTIMATE SESSION DONE$' "$log" 2>/dev/null || grep -q '^\[ERROR' "$log" \
       || grep -q '^ESTIMATE FAIL' "$log"; then
      echo "ESTIMATE FAIL $level $name session (see $log)"
      failures=$((failures + 1))
    fi
  done
done
[ $failures -eq 0 ] || fail "$failures sessions failed"

# Summary of each level, beside the base sign-off figures of runs/signoff.csv
for level in $levels; do
  out=${out_of[$level]}
  REVISION_PART=summary REVISION_LEVEL=$level REVISION_OUT="$out" REVISION_SESSIONS="$sessions" \
    REVISION_SETUP_MARGIN=$setup_margin timeout 600 openroad -exit -no_init -no_splash scripts/revision_estimate.tcl \
    >"$out/summary.log" 2>&1
  grep '^ESTIMATE ' "$out/summary.log" | grep -v '^ESTIMATE SUMMARY DONE$'
  grep -q '^ESTIMATE SUMMARY DONE$' "$out/summary.log" && ! grep -q '^ESTIMATE FAIL' "$out/summary.log" \
    || fail "$level summary (see $out/summary.log)"
  for figure in setup_slack_ns hold_slack_ns; do
    value=$(awk -F, -v level="$level" -v figure="$figure" '$1 == level && $2 == figure { print $3 * 1000 }' runs/signoff.csv)
    echo "ESTIMATE $level signoff_${figure%_ns}_ps ${value:-none}"
  done
done
echo "ESTIMATE DONE $levels"
