#!/bin/bash
# Four-state reset check of dss_top on the RTL with the IHP wrappers.
# Usage: tests/run_reset_xcheck.sh [work folder] [RTL folder]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/xcheck}
rtl=${2:-$root/rtl}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# SOURCES
# The kit's cell and SRAM models, the RTL with the IHP wrappers, and the check
models="$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v $pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
sources=$(ls "$rtl"/common/*.v "$rtl"/ihp/*.v "$rtl"/site/*.v "$rtl"/top/*.v)
for file in $models $sources "$root/tests/reset_xcheck.sv"; do
  if [ ! -f "$file" ]; then
    echo "missing: $file"
    echo "BENCH FAIL"
    exit 1
  fi
done

# RUN
log=$work/reset_xcheck.log
set +e
timeout 900 make -s -f "$root/tools/sim.mk" four-state-run FOUR_STATE_TOP=dss_xcheck_tb \
  FOUR_STATE_FILES="+define+FUNCTIONAL $(echo $models) $(echo $sources) $root/tests/reset_xcheck.sv" \
  FOUR_STATE_LOG="$log"
status=$?
set -e

# VERDICT
# The run must end normally and the bench's last line must be its pass
grep -E '^(checked|final|[0-9]+ unknown|rst_n|[0-9.]+ ns:)' "$log" | head -40 || true
last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
echo "exit $status, last verdict: ${last:-none}"
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "BENCH FAIL"
  exit 1
fi
echo "BENCH PASS"
