#!/usr/bin/env bash
# Lock bench of dss_top, which passes only when each run ends on BENCH PASS.
# Usage: tests/run_lock_bench.sh WORK [RTL folder] [test ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?work folder}
rtl=${2:-$root/rtl}
shift $(( $# < 2 ? $# : 2 ))
tests=${*:-find_gaps lock_writes}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# SOURCES
# The design's files in the order of designs/dss_top.json, taken from the RTL folder given
models="$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $pdk/sg13g2_stdcell/verilog/sg13g2_udp.v $pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
sources=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/dss_top.json'))['files']))" | sed "s|rtl/|$rtl/|g")
bench="$root/tb/dss_model.sv $root/tb/dss_tb_if.sv $root/tb/dss_bench.sv $root/tests/lock_bench/dss_lock_tb.sv"
for file in $models $sources $bench; do
  [ -f "$file" ] || { echo "missing: $file"; echo "lock bench: FAIL"; exit 1; }
done
printf '%s\n' +define+FUNCTIONAL $models $sources $bench > "$work/files.f"

# BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Itb \
  -f "$work/files.f" --top dss_lock_tb -Mdir "$work/obj" -o dss_lock_tb -j 4 > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "lock bench: build failed"; exit 1; }

# RUNS
# Verilator ends a run with its own report lines, so the verdict is the last BENCH line.
status=0
for test in $tests; do
  log=$work/$test.log
  start=$(date +%s)
  timeout 300 "$work/obj/dss_lock_tb" +test=$test +period_ns=8.0 > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  grep -E 'sweep:|COMPARED' "$log" || true
  grep -m 5 -E '%Error|WATCHDOG' "$log" || true
  echo "lock bench $test: ${verdict:-no verdict} after $(( $(date +%s) - start )) s"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
