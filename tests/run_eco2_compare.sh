#!/usr/bin/env bash
# Release 2.2's site against the ECO 2 site, cycle by cycle at every port; passes only on ECO2 COMPARE PASS.
# Usage: tests/run_eco2_compare.sh WORK rtl|netlist A|B|unmasked P short|long [patched RTL folder]
# ECO2_OLD_NETLIST and ECO2_NEW_NETLIST name the routed netlists of site-48 and of the ECO.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?work folder}
kind=${2:?rtl or netlist}
run=${3:?A, B or unmasked}
p=${4:?P}
length=${5:?short or long}
patched=${6:-$root/build/eco2/src/rtl}
old_netlist=${ECO2_OLD_NETLIST:-$root/build/site/results/ihp-sg13g2/dss_site/base/6_final.v}
new_netlist=${ECO2_NEW_NETLIST:-$root/build/eco2/site/results/ihp-sg13g2/dss_site/eco2/6_final.v}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
name=${kind}_${run}_p${p}_${length}
mkdir -p "$work"
log=$work/eco2_compare_$name.log

fail() {
  echo "$1"
  echo "ECO2 COMPARE FAIL"
  exit 1
}

case $kind in
  rtl | netlist) ;;
  *) fail "kind must be rtl or netlist, not $kind" ;;
esac
case $run in
  A | B | unmasked) ;;
  *) fail "run must be A, B or unmasked, not $run" ;;
esac
if [ "$kind" = netlist ] && [ "$p" != 128 ]; then
  fail "the routed site is built at P = 128, not $p"
fi

# RUN LENGTH
# The short run is for CI, the long one for sign-off; each has its own fixed seed. The netlist
# runs simulate two routed sites beside the RTL and take the short run's length.
case $length in
  short) seed=${ECO2_COMPARE_SEED:-1}; plusargs="+segments=4 +random_cycles=150000"; limit=900 ;;
  long) seed=${ECO2_COMPARE_SEED:-2}; plusargs="+segments=8 +random_cycles=1500000 +long_sweeps"; limit=3600 ;;
  *) fail "run length must be short or long, not $length" ;;
esac

# SOURCES
# The kit's cell and SRAM models, release 2.2's site RTL renamed r22_, and the ECO: the patched
# RTL, or the ECO's routed netlist with site-48's netlist renamed r22n_ (run A) or the patched RTL
# renamed e2_ (runs B and unmasked). Every renamed file is written again here.
models="$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v $pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
released=$(ls "$root"/rtl/common/*.v "$root"/rtl/ihp/*.v "$root"/rtl/site/*.v)
eco=$(ls "$patched"/common/*.v "$patched"/ihp/*.v "$patched"/site/*.v) || fail "no patched RTL in $patched"
grep -q trig_stop "$patched/site/ctl_regs.v" || fail "$patched holds no trig_stop: not the patched RTL"
bench=$root/tests/eco2_compare/eco2_compare_tb.sv
for file in $models $released $eco "$bench"; do
  [ -f "$file" ] || fail "missing: $file"
done
python3 "$root/tests/eco2_compare/rename.py" r22_ "$work/r22_site_$name.v" $released || fail "renaming failed"
defines="FUNCTIONAL"
gates=
if [ "$kind" = rtl ]; then
  designs="$work/r22_site_$name.v $eco"
else
  [ -f "$new_netlist" ] || fail "missing: $new_netlist"
  cp "$new_netlist" "$work/eco_netlist_$name.v"
  designs="$work/r22_site_$name.v $work/eco_netlist_$name.v"
  gates=1
  defines="$defines NETLIST"
  if [ "$run" = A ]; then
    [ -f "$old_netlist" ] || fail "missing: $old_netlist"
    python3 "$root/tests/eco2_compare/rename.py" r22n_ "$work/old_netlist_$name.v" "$old_netlist" || fail "renaming failed"
    designs="$designs $work/old_netlist_$name.v"
    defines="$defines OLD_NETLIST"
    python3 "$root/tests/eco2_compare/chains.py" "$old_netlist" "$work/eco_netlist_$name.v" > "$work/chains_$name.txt" \
      || { cat "$work/chains_$name.txt"; fail "the chain trace failed"; }
    grep '^chains:' "$work/chains_$name.txt"
    plusargs="$plusargs $(tail -n 1 "$work/chains_$name.txt")"
  else
    python3 "$root/tests/eco2_compare/rename.py" e2_ "$work/e2_site_$name.v" $eco || fail "renaming failed"
    designs="$designs $work/e2_site_$name.v"
    defines="$defines ECO_RTL"
  fi
  echo "ECO netlist: $new_netlist"
  [ "$run" = A ] && echo "site-48 netlist: $old_netlist"
fi
echo "patched RTL: $patched"
printf '%s\n' $models $designs "$bench" > "$work/files_$name.f"

# SIMULATION
set +e
start=$(date +%s)
timeout "$limit" make -s -f "$root/tools/sim.mk" compare-run COMPARE_TOP=eco2_compare_tb COMPARE_LIST="$work/files_$name.f" \
  COMPARE_DEFINES="$defines" COMPARE_GATES="$gates" COMPARE_PARAMETERS="P=$p" \
  COMPARE_PLUSARGS="+run=$run +seed=$seed $plusargs" COMPARE_LOG="$log"
status=$?
seconds=$(( $(date +%s) - start ))
set -e

# VERDICT
# The run must end normally and its last verdict must be the pass
grep -E '^(ECO2 COMPARE P =|SEGMENT|RANDOM|MISMATCH|BENCH ERROR|NOT REACHED|DIRECTED|COUNTS|TRIGGER|SCAN UNLOAD)' "$log" | head -60 || true
grep -E '^CASE (trigger|broadcast|start accepted|SRC_CFG)' "$log" || true
last=$(grep -E '^ECO2 COMPARE (PASS|FAIL)' "$log" | tail -n 1)
echo "$kind, run $run, P = $p, $length run, seed $seed: exit $status after $seconds s"
echo "${last:-no verdict}"
if [ "$status" -ne 0 ] || [[ "$last" != "ECO2 COMPARE PASS"* ]]; then
  echo "ECO2 COMPARE FAIL"
  exit 1
fi
