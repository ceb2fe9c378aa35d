#!/bin/bash
# The project's testbench on the sky130 reference netlist, at the old part's 10 ns core period.
# Usage: tests/run_reference_bench.sh [work folder] [test ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/reference/bench}
shift || true
tests=${*:-regs capture}
netlist=${REFERENCE_NETLIST:-$root/build/reference/dss_top_sky130.v}
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$pdk/sky130_fd_sc_hd/verilog
sram=$pdk/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
bench="$root/tb/dss_model.sv $root/tb/dss_tb_if.sv $root/tb/dss_bench.sv $root/tb/dss_tb.sv"

# INPUTS
# A missing input fails the run
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" $bench; do
  if [ ! -f "$file" ]; then
    echo "missing: $file"
    echo "BENCH FAIL"
    exit 1
  fi
done
mkdir -p "$work"

# BUILD
# Functional cell models with zero delay; unknown start values drawn at random, as on silicon
options="--binary --timing --timescale 1ns/1ps --top-module dss_tb
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY
  --build-jobs 4 --Mdir $work/obj -o reference_bench -I$root/tb
  $cells/primitives.v $cells/sky130_fd_sc_hd.v $sram $netlist $bench"
make -s -f "$root/tools/sim.mk" compiled-build COMPILED_OPTIONS="$(echo $options)" \
  COMPILED_LOG="$work/build.log" || { tail -20 "$work/build.log"; echo "BENCH FAIL"; exit 1; }

# RUNS
# A run passes when the last line that the bench prints is BENCH PASS; the simulator's own
# closing lines begin with "- " and the memory model's messages with a time, so both are skipped
failed=0
for test in $tests; do
  log=$work/run.$test.log
  set +e
  timeout 600 "$work/obj/reference_bench" +verilator+seed+1 +verilator+rand+reset+2 \
    +test="$test" +period_ns=10 > "$log" 2>&1
  status=$?
  set -e
  last=$(grep -v -E '^- |^ *[0-9]+ (Reading|Writing) ' "$log" | tail -n 1)
  conflicts=$(grep -c 'WARNING: Writing and reading' "$log" || true)
  echo "test=$test: exit $status, last line: $last (same-address write and read warnings: $conflicts)"
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "BENCH FAIL"
  exit 1
fi
echo "BENCH PASS"
