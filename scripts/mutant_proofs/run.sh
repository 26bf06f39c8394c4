#!/usr/bin/env bash
# Usage: scripts/mutant_proofs/run.sh [--bad] [out_dir]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$root/rtl

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
if [ $bad = 1 ]; then
  out=${1:-$root/build/checks/bad/mutant_proofs}
else
  out=${1:-$root/build/checks/mutant_proofs}
fi

# Mutants as sign-off drew them, or changes that do reach an output
fifo_old='assign write_data = push_data & {WIDTH{reset_n}};'
control_old="lane_error <= 4'b0000;"
if [ $bad = 0 ]; then
  fifo_name='ard_fifo.sv:24 bit 30 written in reset'
  fifo_new='assign write_data = push_data & ({WIDTH{reset_n}} | (WIDTH'"'"'(1) << 30));'
  control_name='ard_core_control.sv:48 lane_error without reset'
  control_new="lane_error <= lane_stat_error;"
else
  fifo_name='ard_fifo.sv:24 bit 30 always 1 (bad input)'
  fifo_new='assign write_data = (push_data & {WIDTH{reset_n}}) | (WIDTH'"'"'(1) << 30);'
  control_name='ard_core_control.sv:48 lane_error[0] stuck at 1 (bad input)'
  control_old="lane_error <= lane_stat_error;"
  control_new="lane_error <= lane_stat_error | 4'b0001;"
fi

# sby runs inside each source folder, so every path below must be absolute
out=$(realpath -m "$out")
rm -rf "$out"
mkdir -p "$out"
failures=0

# One line per mutant, a pass only when every task's status file says PASS,
# so that an error or an undecided proof is a failure
verdict() {
  local name=$1 log=$2 pass=1 details="" work status
  shift 2
  for work in "$@"; do
    status=$(awk '{print $1; exit}' "$work/status" 2>/dev/null)
    details="$details $(basename "$work") ${status:-no status},"
    [ "$status" = "PASS" ] || pass=0
  done
  if [ $pass = 1 ]; then
    echo "MUTANT PROOF PASS $name"
  else
    echo "MUTANT PROOF FAIL $name (${details# } see $log)"
    for work in "$@"; do
      for trace in "$work"/engine_*/trace.vcd; do
        [ -f "$trace" ] && echo "  counterexample $trace"
      done
    done
    failures=$((failures + 1))
  fi
}

# Sources, with the mutant written from the current RTL
fifo=$out/fifo
control=$out/core_control
mkdir -p "$fifo/src" "$control/src"
cp "$rtl/top/ard_fifo.sv" "$here/fifo_miter.sv" "$here/fifo_miter.sby" "$fifo/src/"
cp "$rtl/common/ard_reset_sync.sv" "$rtl/top/ard_reset_control.sv" "$rtl/top/ard_core_control.sv" \
   "$here/core_control_miter.sv" "$here/core_control_miter.sby" "$control/src/"
python3 "$here/mutate.py" "$rtl/top/ard_fifo.sv" "$fifo/src/ard_fifo_mutant.sv" ard_fifo \
  "$fifo_old" "$fifo_new" || rm -f "$fifo/src/fifo_miter.sby"
python3 "$here/mutate.py" "$rtl/top/ard_core_control.sv" "$control/src/ard_core_control_mutant.sv" \
  ard_core_control "$control_old" "$control_new" || rm -f "$control/src/core_control_miter.sby"

# Proofs, at most four at a time
prove() {
  local folder=$1 sby_file=$2 task=$3
  (cd "$folder/src" && sby -f -d "$folder/$task" "$sby_file" "$task") >"$folder/$task.log" 2>&1
}

prove "$fifo" fifo_miter.sby bit_30 &
prove "$fifo" fifo_miter.sby other_bits &
prove "$control" core_control_miter.sby error_count &
prove "$control" core_control_miter.sby other_outputs &
wait

verdict "$fifo_name" "$fifo/*.log" "$fifo/bit_30" "$fifo/other_bits"
verdict "$control_name" "$control/*.log" "$control/error_count" "$control/other_outputs"

# The proofs that count hold test_mode low. The run with test_mode free after
# power-up is reported beside them, as it is expected to fail.
if [ $bad = 0 ]; then
  prove "$control" core_control_miter.sby test_mode_free
  free_status=$(awk '{print $1; exit}' "$control/test_mode_free/status" 2>/dev/null)
  echo "test_mode free after power-up, not counted: ${free_status:-no status}, see $control/test_mode_free.log"
fi

[ $failures = 0 ]
