#!/bin/bash
# Power of each site copy on sign-off's workload, each from its own activity in the top's bench.
# Usage: scripts/site_power.sh [work folder] [site instances]
# POWER_SIMULATE=0 reads the VCDs and simulation logs already in the work folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/power_by_site}
sites=${2:-u_site0 u_site1 u_site2 u_site3}
simulate=${POWER_SIMULATE:-1}
site_run=$root/build/signoff/dss_site
top_run=$root/build/signoff/dss_top
netlist=$root/build/site/results/ihp-sg13g2/dss_site/base/6_final.v
timer=$(command -v openroad || true)
mkdir -p "$work"
cd "$root"

verdict() {
  echo "site_power_by_site: $1"
  exit "$2"
}

for file in "$site_run/activity/run.log.cmd" "$site_run/power/power.tcl" "$site_run/report.json" \
    "$top_run/report.json" "$netlist" tb/files.f tests/power_dump.sv; do
  [ -f "$file" ] || { echo "missing: $file"; verdict FAIL 1; }
done
[ -n "$timer" ] || { echo "missing: openroad"; verdict FAIL 1; }

# SIGN-OFF'S WORKLOAD
# Test, period and seed of sign-off's activity run; its own counting arguments are left out
command_line=$(cat "$site_run/activity/run.log.cmd")
test_arg=$(grep -o '+test=[^ ]*' <<< "$command_line" || true)
period_ns=$(grep -o '+period_ns=[0-9.]*' <<< "$command_line" | cut -d= -f2 || true)
seed=$(grep -o '+verilator+seed+[0-9]*' <<< "$command_line" | sed 's/.*+//' || true)
if [ -z "$test_arg" ] || [ -z "$period_ns" ] || [ -z "$seed" ]; then
  echo "cannot read the test, period and seed from $site_run/activity/run.log.cmd"
  verdict FAIL 1
fi
echo "workload: $test_arg +period_ns=$period_ns, seed $seed"

# SOURCES
# The bench's file list with the routed site netlist in place of the site's RTL. The netlist is
# copied first, since the flow may write its folder again.
cp "$netlist" "$work/dss_site.v"
sed -e "s#\$PDK_ROOT#${PDK_ROOT:-/opt/pdk}#" -e '/^rtl\/site\//d' tb/files.f > "$work/files.f"
echo "$work/dss_site.v" >> "$work/files.f"
while read -r line; do
  case $line in
    +*) ;;
    *) [ -f "$line" ] || { echo "missing: $line"; verdict FAIL 1; } ;;
  esac
done < "$work/files.f"

# SIMULATION
# One run a site copy, since a VCD of all four is too large to read four times
failed=0
for site in $sites; do
  vcd=$work/$site.vcd
  log=$work/$site.sim.log
  if [ "$simulate" = 1 ]; then
    rm -f "$vcd" "$log"
    set +e
    timeout 1800 make -s -f tools/sim.mk activity-run ACTIVITY_SEED="$seed" ACTIVITY_TOPS="dss_tb power_dump" \
      ACTIVITY_FILES="-f $work/files.f +define+POWER_SITE=$site tests/power_dump.sv $test_arg +period_ns=$period_ns +power_vcd=$vcd" \
      ACTIVITY_LOG="$log"
    status=$?
    set -e
  else
    status=0
  fi
  last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" 2>/dev/null | tail -n 1 || true)
  echo "$site: simulation exit $status, last verdict: ${last:-none}"
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ ! -s "$vcd" ]; then
    failed=1
  fi
done
[ "$failed" -eq 0 ] || verdict FAIL 1

# POWER
# Three copies at once, one thread each
pids=()
for site in $sites; do
  rm -rf "${work:?}/$site"
  POWER_RUN=$site_run POWER_VCD=$work/$site.vcd POWER_SCOPE=dss_tb/dut/$site POWER_PERIOD_NS=$period_ns \
    POWER_OUT=$work/$site "$timer" -no_splash -no_init -threads 1 -exit scripts/site_power.tcl \
    > "$work/$site.power.log" 2>&1 &
  pids+=($!)
  if [ "${#pids[@]}" -ge 3 ]; then
    wait "${pids[0]}" || failed=1
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
for site in $sites; do
  grep '^site_power:' "$work/$site.power.log" || { tail -n 5 "$work/$site.power.log"; failed=1; }
done
[ "$failed" -eq 0 ] || verdict FAIL 1

# FIGURES
set +e
python3 scripts/site_power.py "$work" "$site_run" "$top_run" $sites
status=$?
set -e
[ "$status" -eq 0 ] || verdict FAIL 1
verdict PASS 0
