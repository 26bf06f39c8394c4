#!/usr/bin/env bash
# Wall times of a `make signoff` run: stage_times.sh [BUILD_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."
build=$(realpath -m "${1:-build}")
phases=$build/stage_times.tsv

fail() {
  echo "STAGE TIMES FAIL $*"
  exit 1
}

[ -s "$phases" ] || fail "no $phases"

# Phases of the run, as make timed them
first=$(awk -F'\t' 'NR == 1 || $2 < first { first = $2 } END { print first }' "$phases")
echo "Phases (minutes from the start of the run)"
printf '%-40s %8s %8s %8s  %s\n' phase start end minutes status
while IFS=$'\t' read -r name start end status; do
  [[ $start =~ ^[0-9]+$ && $end =~ ^[0-9]+$ ]] || fail "unparsed line in $phases: $name"
  awk -v name="$name" -v start="$start" -v end="$end" -v first="$first" -v status="$status" 'BEGIN {
    printf "%-40s %8.1f %8.1f %8.1f  %s\n", name, (start - first) / 60, (end - first) / 60, (end - start) / 60,
      status == 0 ? "ok" : "failed"
  }'
done < <(sort -t$'\t' -k2,2n "$phases")
last=$(awk -F'\t' '$3 > last { last = $3 } END { print last }' "$phases")
awk -v first="$first" -v last="$last" 'BEGIN { printf "%-40s %35.1f\n", "whole run", (last - first) / 60 }'

# Stages of the flow, from each ORFS log
echo
echo "Flow stages (minutes, from the logs' elapsed time)"
for folder in ard_lane ard_walk ard_walk/eco koshi_ard koshi_ard/eco_clock koshi_ard/eco_hold koshi_ard/eco \
    ard_lane/rev ard_walk/rev koshi_ard/rev; do
  [ -d "$build/$folder/logs" ] || continue
  for log in "$build/$folder"/logs/*.log; do
    elapsed=$(grep -h 'Elapsed time' "$log" | tail -n 1 | sed 's/.*Elapsed time: \([0-9:.]*\).*/\1/')
    [ -n "$elapsed" ] || continue
    awk -v folder="$folder" -v stage="$(basename "$log" .log)" -v elapsed="$elapsed" 'BEGIN {
      count = split(elapsed, part, ":")
      seconds = 0
      for (i = 1; i <= count; i++) seconds = seconds * 60 + part[i]
      printf "%-22s %-28s %8.1f\n", folder, stage, seconds / 60
    }'
  done
done
