#!/usr/bin/env bash
# Cells added, resized and moved by a level's revision: revision_count.sh LEVEL [BASE_ODB [REVISION_ODB]]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "REVISION COUNT FAIL $*"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 3 ] || fail "usage: $0 LEVEL [BASE_ODB [REVISION_ODB]]"
level=$1
case $level in
  ard_lane | ard_walk | koshi_ard) ;;
  *) fail "$level is not a level of koshi-ard" ;;
esac
base=${2:-build/$level/rev/base/6_final.odb}
revision=${3:-build/$level/rev/results/6_final.odb}
command -v openroad >/dev/null || fail "no openroad on the path"
for file in "$base" "$revision"; do
  [ -f "$file" ] || fail "no $file"
done

# openroad can end a script that stops on an error with status 0, so the verdict line decides
log=$(mktemp)
COUNT_BASE=$base COUNT_REVISION=$revision timeout 1800 openroad -exit -no_init -no_splash scripts/revision_count.tcl >"$log" 2>&1
grep '^REVISION COUNT ' "$log"
if ! tail -n 1 "$log" | grep -q '^REVISION COUNT PASS$'; then
  grep -q '^REVISION COUNT FAIL' "$log" || { tail -n 20 "$log"; echo "REVISION COUNT FAIL $level: no verdict"; }
  rm -f "$log"
  exit 1
fi
rm -f "$log"
