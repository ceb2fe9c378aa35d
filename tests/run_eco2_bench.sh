#!/usr/bin/env bash
# Testbench of dss_top on a copy of the sources laid out as build/eco2/src, in four-state simulation.
# Usage: tests/run_eco2_bench.sh SOURCE WORK [test ...]
# Without tests it runs every run that the copy's designs/dss_top.json lists. Each run passes only
# when the simulator ends normally and the bench's last verdict is BENCH PASS.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source=$(cd "${1:?source folder}" && pwd)
work=${2:?work folder}
shift 2
mkdir -p "$work"
work=$(cd "$work" && pwd)
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

fail() {
  echo "$1"
  echo "eco2 bench: FAIL"
  exit 1
}

# SOURCES
# The copy's own file list, its paths made absolute
[ -f "$source/tb/files.f" ] || fail "missing: $source/tb/files.f"
files=()
while read -r line; do
  [ -z "$line" ] && continue
  case $line in
    +*) files+=("$line") ;;
    *) line=${line//\$PDK_ROOT/$PDK_ROOT}
       [ "${line:0:1}" = / ] || line=$source/$line
       [ -f "$line" ] || fail "missing: $line"
       files+=("$line") ;;
  esac
done < "$source/tb/files.f"

# RUNS
runs=()
if [ $# -gt 0 ]; then
  for test in "$@"; do runs+=("+test=$test"); done
else
  listed=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$source/designs/dss_top.json") || fail "cannot read the runs of $source/designs/dss_top.json"
  [ -n "$listed" ] || fail "$source/designs/dss_top.json lists no run"
  mapfile -t runs <<< "$listed"
fi

status=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/^test=//')
  log=$work/$name.log
  start=$(date +%s)
  set +e
  timeout 600 make -s -f "$root/tools/sim.mk" four-state-run FOUR_STATE_TOP=dss_tb \
    FOUR_STATE_FILES="${files[*]} $plusargs +period_ns=8.0" FOUR_STATE_LOG="$log"
  exit_status=$?
  set -e
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1 || true)
  grep -m 3 -E 'Error|WATCHDOG' "$log" || true
  echo "eco2 bench $name: exit $exit_status, ${verdict:-no verdict} after $(( $(date +%s) - start )) s"
  if [ "$exit_status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then status=1; fi
done
[ "$status" -eq 0 ] && echo "eco2 bench: PASS" || echo "eco2 bench: FAIL"
exit $status
