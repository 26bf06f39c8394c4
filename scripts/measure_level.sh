#!/usr/bin/env bash
# Figures of one level that sign-off does not measure: measure_level.sh LEVEL [BUILD_DIR [OUT_DIR]]
# REVISION=rev measures the hold and transition revision in BUILD_DIR/LEVEL/rev instead.
set -uo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)

fail() {
  echo "MEASURE FAIL $*"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 3 ] || fail "usage: $0 LEVEL [BUILD_DIR [OUT_DIR]]"
level=$1
revision=${REVISION:-}
[ -z "$revision" ] || [ "$revision" = rev ] || fail "REVISION is rev or unset, not $revision"
build=$(realpath -m "${2:-build}")
out=$(realpath -m "${3:-build/checks/measure/$level${revision:+_$revision}}")
case $level in
  ard_lane | ard_walk | koshi_ard) ;;
  *) fail "$level is not a level of koshi-ard" ;;
esac
command -v openroad >/dev/null || fail "no openroad on the path"
config=$project/flow/$level/config.mk
[ -f "$config" ] || fail "no $config"
rm -rf "$out"
mkdir -p "$out"

# Latest database of the level, the ECO's first, or the revision's alone
paths="eco/results/6_final results/6_final results/5_route results/4_cts results/3_place"
[ "$revision" = rev ] && paths=rev/results/6_final
odb=""
for path in $paths; do
  if [ -f "$build/$level/$path.odb" ]; then
    odb=$build/$level/$path.odb
    stage=$(basename "$path")
    break
  fi
done
[ -n "$odb" ] || fail "no placed database of $level in $build/$level (looked for: $paths)"
echo "$level: $odb"

# openroad can end a script that stops on an error with status 0, so each session's verdict line decides
session() {
  local name=$1
  shift
  env "$@" MEASURE_ODB="$odb" MEASURE_CONFIG="$config" MEASURE_STAGE="$stage" \
    timeout 1800 openroad -exit -no_init -no_splash scripts/measure_level.tcl >"$out/$name.log" 2>&1
  grep '^MEASURE ' "$out/$name.log" | grep -v '^MEASURE \(PASS\|FAIL\)' | sed 's/^MEASURE //'
  if ! tail -n 1 "$out/$name.log" | grep -q '^MEASURE PASS$'; then
    verdict=$(grep '^MEASURE FAIL' "$out/$name.log" | tail -n 1)
    echo "  $name: ${verdict:-no verdict} (see $out/$name.log)"
    failures=$((failures + 1))
  fi
}

failures=0
printf '%-44s %14s %20s  %s\n' figure measured bar result
session layout MEASURE_PART=layout

# Clock figures once a tree exists, in one session a corner
if [ "$stage" = 3_place ]; then
  echo "clock skew and insertion delay: no clock tree in $stage, not measured"
else
  sdc=$project/constraints/${level}_func.sdc
  [ "$revision" = rev ] && sdc=$build/revision/constraints/${level}_func.sdc
  [ -f "$sdc" ] || fail "no $sdc"
  spef=""
  [ -f "${odb%.odb}.spef" ] && spef=${odb%.odb}.spef
  flow_settings() {
    make --no-print-directory -C "$out" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" \
      WORK_HOME="$out/orfs" "print-$1" | sed -n "s/^$1: //p"
  }
  rc_script=$(flow_settings SET_RC_TCL)
  for corner in slow fast; do
    case $corner in
      slow) libraries=$(flow_settings SLOW_LIB_FILES) ;;
      fast) libraries=$(flow_settings FAST_LIB_FILES) ;;
    esac
    [ -n "$libraries" ] || fail "the flow gives no Liberty files for the $corner corner"
    session "clock_$corner" MEASURE_PART=clock MEASURE_CORNER=$corner MEASURE_LIBS="$libraries" \
      MEASURE_SDC="$sdc" MEASURE_SPEF="$spef" MEASURE_RC="$rc_script"
  done
fi

if [ $failures -ne 0 ]; then
  fail "$level: $failures sessions with a miss or an error"
fi
echo "MEASURE PASS $level${revision:+ $revision}"
