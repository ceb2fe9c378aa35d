#!/usr/bin/env bash
# Release 1.2's site, with release 2.4's repair, against the site RTL, cycle by cycle at one P; passes only on PORT COMPARE PASS.
# Usage: tests/run_port_compare.sh WORK P short|long [RTL folder]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?work folder}
p=${2:?P}
length=${3:?short or long}
rtl=${4:-$root/rtl}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"
log=$work/port_compare_p${p}_${length}.log

fail() {
  echo "$1"
  echo "PORT COMPARE FAIL"
  exit 1
}

# RUN LENGTH
# The short run is for CI, the long one for sign-off; each has its own fixed seed.
case $length in
  short) seed=${PORT_COMPARE_SEED:-1}; plusargs="+segments=4 +random_cycles=150000"; limit=600 ;;
  long) seed=${PORT_COMPARE_SEED:-2}; plusargs="+segments=8 +random_cycles=1500000 +long_sweeps"; limit=1800 ;;
  *) fail "run length must be short or long, not $length" ;;
esac

# SOURCES
# The kit's cell and SRAM models, the RTL under test, release 1.2 and the bench
models="$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v $pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
sources=$(ls "$rtl"/common/*.v "$rtl"/ihp/*.v "$rtl"/site/*.v)
bench="$root/tests/port_compare/release12_site.v $root/tests/port_compare/port_compare_tb.sv"
for file in $models $sources $bench; do
  [ -f "$file" ] || fail "missing: $file"
done
printf '%s\n' +define+FUNCTIONAL $models $sources $bench > "$work/files_p${p}_${length}.f"

# SIMULATION
set +e
start=$(date +%s)
timeout "$limit" make -s -f "$root/tools/sim.mk" four-state-run FOUR_STATE_TOP=port_compare_tb \
  FOUR_STATE_FILES="-f $work/files_p${p}_${length}.f -G P=$p +seed=$seed $plusargs" FOUR_STATE_LOG="$log"
status=$?
seconds=$(( $(date +%s) - start ))
set -e

# VERDICT
# The run must end normally and its last verdict must be the pass
grep -E '^(PORT COMPARE P =|SEGMENT|RANDOM|MISMATCH|BENCH ERROR|NOT REACHED|DIRECTED|COUNTS)' "$log" | head -40 || true
last=$(grep -E '^PORT COMPARE (PASS|FAIL)' "$log" | tail -n 1)
echo "P = $p, $length run, seed $seed: exit $status after $seconds s"
echo "${last:-no verdict}"
if [ "$status" -ne 0 ] || [[ "$last" != "PORT COMPARE PASS"* ]]; then
  echo "PORT COMPARE FAIL"
  exit 1
fi
