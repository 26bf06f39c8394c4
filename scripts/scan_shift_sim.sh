#!/usr/bin/env bash
# Scan shift simulation of one level: scan_shift_sim.sh LEVEL [BUILD_DIR [OUT_DIR]]
# REVISION=rev simulates the hold and transition revision in BUILD_DIR/LEVEL/rev instead.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 3 ] || fail "usage: $0 LEVEL [BUILD_DIR [OUT_DIR]]"
level=$1
revision=${REVISION:-}
[ -z "$revision" ] || [ "$revision" = rev ] || fail "REVISION is rev or unset, not $revision"
build=$(realpath -m "${2:-build}")
out=$(realpath -m "${3:-build/checks/scan/$level${revision:+_$revision}}")
case $level in
  ard_lane | ard_walk | koshi_ard) ;;
  *) fail "$level is not a level of koshi-ard" ;;
esac
for tool in openroad iverilog vvp python3; do
  command -v $tool >/dev/null || fail "no $tool on the path"
done
rm -rf "$out"
mkdir -p "$out/cells"

# Latest database of a level, with its chains stitched
latest_odb() {
  local paths="eco/results/6_final results/6_final results/5_route results/4_cts results/3_place"
  [ "$revision" = rev ] && paths=rev/results/6_final
  for path in $paths; do
    if [ -f "$build/$1/$path.odb" ]; then
      echo "$build/$1/$path.odb"
      return 0
    fi
  done
  return 1
}

# Netlists: the level, and at the top every partition it splices
chains=$build/$level/results/scan_chains.tsv
[ -f "$chains" ] || fail "no chain list $chains"
levels=$level
block_lists=()
if [ "$level" = koshi_ard ]; then
  for partition in ard_lane ard_walk; do
    levels="$levels $partition"
    block_lists+=(--block-list "$partition=$build/$partition/results/scan_chains.tsv")
  done
fi
netlists=()
for name in $levels; do
  odb=$(latest_odb "$name") || fail "no placed database of $name in $build"
  echo "$name: $odb"
  cat >"$out/write_$name.tcl" <<EOF
read_db $odb
write_verilog $out/$name.v
EOF
  openroad -exit -no_init -no_splash "$out/write_$name.tcl" >"$out/write_$name.log" 2>&1
  [ -s "$out/$name.v" ] || fail "openroad wrote no netlist of $name (see $out/write_$name.log)"
  netlists+=("$out/$name.v")
done

# Cell models: the kit's RVT models, copied for LVT and SLVT by module name.
# Flop and latch outputs get 10 ps, because with zero delays a flop behind a
# clock gate or the clock bypass mux takes its edge a delta later and would
# sample the new value of the flop before it.
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit"/empty.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no cell model $model"
done
for flavor in R L SL; do
  for model in "${models[@]}"; do
    sed -E -e "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$flavor/" \
      -e 's/^(\s*buf) (\((Q|QN), int_fwire_IQN?\);)/\1 #0.01 \2/' \
      "$model" >"$out/cells/${flavor}_$(basename "$model")"
  done
done
delayed=$(grep -c '^\s*buf #0.01 (QN\?,' "$out/cells/R_asap7sc7p5t_SEQ_RVT_TT_220101.v")
[ "$delayed" -gt 0 ] || fail "found no flop output in the kit's sequential models to delay"

# Bench and expected chains
python3 scripts/scan_shift_sim.py bench --level "$level" --netlist "$out/$level.v" \
  --chains "$chains" "${block_lists[@]}" --out "$out" || exit 1

# Simulation
iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_bench "$out/bench.sv" "${netlists[@]}" \
  rtl/macros/*.sv "$out"/cells/*.v >"$out/compile.log" 2>&1 \
  || fail "iverilog stopped (see $out/compile.log)"
timeout 3600 vvp -n "$out/sim.vvp" >"$out/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp ended with status $status (see $out/sim.log)"

python3 scripts/scan_shift_sim.py check --out "$out" --log "$out/sim.log"
