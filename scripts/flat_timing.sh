#!/usr/bin/env bash
# Flat timing of koshi_ard with the partitions' netlists and parasitics: flat_timing.sh [--placed] [BUILD_DIR [OUT_DIR]]
# REVISION=rev times the hold and transition revision of every level, with the revision's SDCs.
set -uo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)

fail() {
  echo "FLAT FAIL $*"
  exit 1
}

# --placed times the placed netlists without parasitics, to try the script before routing
placed=0
if [ "${1:-}" = --placed ]; then
  placed=1
  shift
fi
[ $# -le 2 ] || fail "usage: $0 [--placed] [BUILD_DIR [OUT_DIR]]"
revision=${REVISION:-}
[ -z "$revision" ] || [ "$revision" = rev ] || fail "REVISION is rev or unset, not $revision"
[ "$revision" = rev ] && [ $placed -eq 1 ] && fail "a revision has no placed trial"
build=$(realpath -m "${1:-build}")
out=$(realpath -m "${2:-build/checks/flat_timing${revision:+_$revision}}")
for tool in sta openroad; do
  command -v $tool >/dev/null || fail "no $tool on the path"
done
rm -rf "$out"
mkdir -p "$out"

levels="ard_lane ard_walk koshi_ard"

# FLAT_CONSTRAINTS names another folder of the top's SDCs, for a run on a broken copy
default_constraints=$project/constraints
[ "$revision" = rev ] && default_constraints=$build/revision/constraints
constraints=$(realpath -m "${FLAT_CONSTRAINTS:-$default_constraints}")
instances="u_lane0:ard_lane u_lane1:ard_lane u_lane2:ard_lane u_lane3:ard_lane u_walk:ard_walk"

# Liberty of every cell and memory, from the flow settings of a level
view_dir=routed
[ "$revision" = rev ] && view_dir=rev/routed
flow_setting() {
  make --no-print-directory -C "$out" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/flow/$1/config.mk" \
    WORK_HOME="$out/orfs" PARTITION_VIEW_DIR=$view_dir "print-$2" | sed -n "s/^$2: //p"
}

# Sign-off's folder and the flow's final results of a level's base or revision
signed=""
[ "$revision" = rev ] && signed=_rev

# Netlists: sign-off's layout netlist of each level, else the flow's final one (the ECO's first).
# A trial writes each level's netlist and placement estimate from its latest database.
declare -A netlist
declare -A database
declare -A trial_spef
for level in $levels; do
  if [ $placed -eq 1 ]; then
    odb=""
    for stage in 6_final 5_route 4_cts 3_place; do
      if [ -f "$build/$level/results/$stage.odb" ]; then
        odb=$build/$level/results/$stage.odb
        break
      fi
    done
    [ -n "$odb" ] || fail "no placed database of $level in $build"
    cat >"$out/write_$level.tcl" <<EOF
read_db $odb
foreach library {$(flow_setting $level SLOW_LIB_FILES)} {
  read_liberty \$library
}
source $(flow_setting $level SET_RC_TCL)
estimate_parasitics -placement -spef_file $out/$level.spef
write_verilog $out/$level.v
EOF
    openroad -exit -no_init -no_splash "$out/write_$level.tcl" >"$out/write_$level.log" 2>&1
    [ -s "$out/$level.v" ] && [ -s "$out/$level.spef" ] \
      || fail "openroad wrote no netlist or parasitics of $level (see $out/write_$level.log)"
    netlist[$level]=$out/$level.v
    trial_spef[$level]=$out/$level.spef
  elif [ -f "$build/signoff/$level$signed/layout/final.v" ]; then
    netlist[$level]=$build/signoff/$level$signed/layout/final.v
    database[$level]=$build/signoff/$level$signed/layout/final.odb
  elif [ "$revision" = rev ]; then
    [ -f "$build/$level/rev/results/6_final.v" ] || fail "no routed netlist of the revision of $level in $build/$level/rev/results"
    netlist[$level]=$build/$level/rev/results/6_final.v
    database[$level]=$build/$level/rev/results/6_final.odb
  elif [ -f "$build/$level/eco/results/6_final.v" ]; then
    netlist[$level]=$build/$level/eco/results/6_final.v
    database[$level]=$build/$level/eco/results/6_final.odb
  elif [ -f "$build/$level/results/6_final.v" ]; then
    netlist[$level]=$build/$level/results/6_final.v
    database[$level]=$build/$level/results/6_final.odb
  else
    fail "no routed netlist of $level in $build/signoff/$level/layout or $build/$level/results: not routed yet"
  fi
  echo "$level: ${netlist[$level]}"
done

# Parasitics of a level at a corner: sign-off's extraction (named SS and FF), else the flow's
# (the ECO's first; the flow's one set of RC rules serves both corners, as sign-off's does)
spef_of() {
  local level=$1
  local corner=$2
  local name=SS
  [ "$corner" = fast ] && name=FF
  if [ $placed -eq 1 ]; then
    echo "${trial_spef[$level]}"
  elif [ -f "$build/signoff/$level$signed/parasitics/$name.spef" ]; then
    echo "$build/signoff/$level$signed/parasitics/$name.spef"
  elif [ "$revision" = rev ]; then
    [ -f "$build/$level/rev/results/6_final.spef" ] && echo "$build/$level/rev/results/6_final.spef"
  elif [ -f "$build/$level/eco/results/6_final.spef" ]; then
    echo "$build/$level/eco/results/6_final.spef"
  elif [ -f "$build/$level/results/6_final.spef" ]; then
    echo "$build/$level/results/6_final.spef"
  fi
}

# Clocks stay ideal in a trial, which has no tree yet
clocks=propagated
[ $placed -eq 1 ] && clocks=ideal

failures=0
printf '%-6s %-5s %-6s %10s %12s  %s\n' mode corner check wns_ps tns_ps result
for mode in func shift; do
  sdc=$constraints/koshi_ard_$mode.sdc
  [ -f "$sdc" ] || fail "no $sdc"
  for corner in slow fast; do
    case $corner in
      slow) setting=SLOW_LIB_FILES ;;
      fast) setting=FAST_LIB_FILES ;;
    esac
    libraries=$( (flow_setting ard_lane $setting; flow_setting ard_walk $setting) | tr ' ' '\n' | awk 'NF && !seen[$0]++')
    [ -n "$libraries" ] || fail "the flow gives no Liberty files for the $corner corner"

    top_spef=$(spef_of koshi_ard $corner)
    [ -n "$top_spef" ] || fail "no parasitics of koshi_ard at $corner: not routed yet"
    spefs="- $top_spef"
    for entry in $instances; do
      instance=${entry%%:*}
      level=${entry#*:}
      spef=$(spef_of "$level" $corner)
      [ -n "$spef" ] || fail "no parasitics of $level at $corner: not routed yet"
      spefs="$spefs $instance $spef"
    done

    # Sign-off's port budget references, from the top with its partitions as macros
    flat_sdc=$sdc
    references=""
    if [ $placed -eq 0 ]; then
      references=$out/references_${mode}_$corner.txt
      reference_log=$out/references_${mode}_$corner.log
      [ -f "${database[koshi_ard]}" ] || fail "no database ${database[koshi_ard]} beside the top's netlist"
      top_libraries=$(flow_setting koshi_ard $setting; flow_setting koshi_ard ADDITIONAL_LIBS)
      FLAT_ODB="${database[koshi_ard]}" FLAT_LIBS="$top_libraries" FLAT_SPEF="$top_spef" FLAT_SDC="$sdc" \
        FLAT_OUT="$references" timeout 1800 openroad -exit -no_init -no_splash scripts/flat_reference.tcl \
        >"$reference_log" 2>&1
      grep -q '^FLAT DONE' "$reference_log" || fail "the reference session of $mode at $corner failed (see $reference_log)"
      flat_sdc=$out/koshi_ard_${mode}_$corner.sdc
      sed 's/\[at_mean_arrival \([A-Za-z0-9_]*\)\]/[flat_reference \1]/g' "$sdc" >"$flat_sdc"
      ! grep -q at_mean_arrival "$flat_sdc" || fail "an at_mean_arrival call in $sdc was left unreplaced"
      [ "$(grep -c 'flat_reference' "$flat_sdc")" = "$(grep -c 'at_mean_arrival' "$sdc")" ] \
        || fail "the references replaced in $flat_sdc don't match $sdc"
    fi

    log=$out/${mode}_$corner.log
    FLAT_LIBS="$libraries" FLAT_NETLISTS="${netlist[ard_lane]} ${netlist[ard_walk]} ${netlist[koshi_ard]}" \
      FLAT_SDC="$flat_sdc" FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT="$out" FLAT_SPEF="$spefs" FLAT_CLOCKS="$clocks" \
      FLAT_REFERENCES="$references" \
      timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl >"$log" 2>&1
    if ! grep -q '^FLAT DONE' "$log"; then
      failures=$((failures + 1))
      echo "$mode   $corner  session failed (see $log)"
      continue
    fi
    while read -r _ _ _ check wns tns; do
      result=pass
      if awk -v slack="$wns" 'BEGIN { exit !(slack < 0) }'; then
        result=FAIL
        failures=$((failures + 1))
      fi
      printf '%-6s %-5s %-6s %10s %12s  %s\n' "$mode" "$corner" "$check" "$wns" "$tns" "$result"
    done < <(grep '^FLAT [a-z]* [a-z]* \(setup\|hold\) ' "$log")
    if [ $mode = func ]; then
      endpoints=""
      held=""
      read -r endpoints held < <(sed -n "s/^FLAT $mode $corner scan_in endpoints \([0-9]*\) held \([0-9]*\)$/\1 \2/p" "$log")
      if [ -z "${endpoints:-}" ] || [ "$endpoints" = 0 ] || [ "$held" != "$endpoints" ]; then
        echo "$mode   $corner  scan_in reaches ${endpoints:-unknown} endpoints, ${held:-unknown} of them SI pins held by SE = 0 (see $log)"
        failures=$((failures + 1))
      fi
    fi
    unannotated=$(sed -n "s/^FLAT $mode $corner unannotated //p" "$log")
    if [ "$unannotated" != 0 ]; then
      echo "$mode   $corner  ${unannotated:-unknown} loaded drivers without parasitics (see $log)"
      failures=$((failures + 1))
    fi
  done
done

# A trial is judged alike, under a name of its own
verdict=FLAT
if [ $placed -eq 1 ]; then
  echo "Trial: placed netlists, parasitics estimated from placement, ideal clocks. Not the flat timing sign-off."
  verdict="FLAT TRIAL"
fi
if [ $failures -ne 0 ]; then
  echo "$verdict FAIL $failures misses or failed sessions"
  exit 1
fi
echo "$verdict PASS${revision:+ ($revision)}"
