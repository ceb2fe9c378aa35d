#!/bin/bash
# The project's testbench on the sky130 reference netlist, at the old part's 10 ns core period.
# Usage: tests/run_reference_bench.sh [work folder] [test ...]
# Without tests it runs every run that the design's bench lists.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/reference/bench}
shift || true
netlist=${REFERENCE_NETLIST:-$root/build/reference/dss_top_sky130.v}
design=$root/designs/dss_top.json
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$pdk/sky130_fd_sc_hd/verilog
sram=$pdk/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
bench="$root/tb/dss_model.sv $root/tb/dss_tb_if.sv $root/tb/dss_bench.sv $root/tb/dss_tb.sv"

fail() {
  echo "$1"
  echo "BENCH FAIL"
  exit 1
}

# INPUTS
# A missing input fails the run
for file in "$netlist" "$design" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" $bench; do
  [ -f "$file" ] || fail "missing: $file"
done

# RUNS
# One plusargs entry a run
runs=()
if [ $# -gt 0 ]; then
  for test in "$@"; do
    runs+=("+test=$test")
  done
else
  listed=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design") \
    || fail "cannot read the runs of $design"
  [ -n "$listed" ] || fail "$design lists no run"
  mapfile -t runs <<< "$listed"
fi
mkdir -p "$work"

# BUILD
# Functional cell models with zero delay; unknown start values drawn at random, as on silicon
options="--binary --timing --timescale 1ns/1ps --top-module dss_tb
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY
  --build-jobs 4 --Mdir $work/obj -o reference_bench -I$root/tb
  $cells/primitives.v $cells/sky130_fd_sc_hd.v $sram $netlist $bench"
make -s -f "$root/tools/sim.mk" compiled-build COMPILED_OPTIONS="$(echo $options)" \
  COMPILED_LOG="$work/build.log" || { tail -20 "$work/build.log"; fail "build failed"; }

# A run passes when the last line that the bench prints is BENCH PASS; the simulator's own
# closing lines begin with "- " and the memory model's messages with a time, so both are skipped
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$work/run.$name.log
  set +e
  timeout 600 "$work/obj/reference_bench" +verilator+seed+1 +verilator+rand+reset+2 \
    $plusargs +period_ns=10 > "$log" 2>&1
  status=$?
  set -e
  last=$(grep -v -E '^- |^ *[0-9]+ (Reading|Writing) ' "$log" | tail -n 1)
  conflicts=$(grep -c 'WARNING: Writing and reading' "$log" || true)
  echo "$name: exit $status, last line: $last (same-address write and read warnings: $conflicts)"
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
echo "${#runs[@]} runs passed"
echo "BENCH PASS"
