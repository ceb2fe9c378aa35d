#!/bin/bash
# Scan flush of the routed netlists: the site alone, then the top with four copies of the site.
# Usage: tests/run_scan_flush.sh [work folder] [site|top|both]
# SCAN_SITE_NETLIST and SCAN_TOP_NETLIST name other netlists (default: the flow's 6_final.v).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/scan}
levels=${2:-both}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
site_netlist=${SCAN_SITE_NETLIST:-$root/build/site/results/ihp-sg13g2/dss_site/base/6_final.v}
top_netlist=${SCAN_TOP_NETLIST:-$root/build/top/results/ihp-sg13g2/dss_top/base/6_final.v}
mkdir -p "$work"

# SOURCES
# The kit's cell and SRAM models. The netlists are copied first, since the flow may write its
# folders again.
models="$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v $pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
  $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
for file in $models $lefs "$site_netlist" "$root/tests/scan_flush.sv"; do
  if [ ! -f "$file" ]; then
    echo "missing: $file"
    echo "BENCH FAIL"
    exit 1
  fi
done
cp "$site_netlist" "$work/dss_site.v"
if [ "$levels" != site ]; then
  if [ ! -f "$top_netlist" ]; then
    echo "missing: $top_netlist"
    echo "BENCH FAIL"
    exit 1
  fi
  cp "$top_netlist" "$work/dss_top.v"
fi

# CHAIN TRACE
# Each chain from its scan_in port: through buffers, delay cells, inverters and the scan_en
# gates at its ends, to exactly one scan flop's SCD pin; from that flop's Q to the next SCD; and
# so on to its scan_out port. The top is linked flat, so its chains run on through the sites.
cat > "$work/trace.tcl" <<'TRACE'
proc fail { message } {
  puts "trace: FAIL $message"
  exit 1
}

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SCAN_DESIGN)
set block [ord::get_db_block]

# Cells that pass a chain on unchanged (or inverted) from one input to their output
proc passes { master } {
  return [regexp {^sg13g2_(buf_|dlygate|inv_|and2_)} [$master getName]]
}

# The next scan flop or port from a net: {flop INST inversions}, {port NAME inversions}, or an error
proc next_stop { net } {
  set found {}
  set front [list [list $net 0]]
  set seen [dict create]
  while { [llength $front] } {
    set front [lassign $front item]
    lassign $item net inversions
    if { [dict exists $seen [$net getName]] } continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match "scan_out\\\[*" [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend found [list flop $inst $inversions]
      } elseif { [passes $master] } {
        set step [expr { [string match sg13g2_inv_* [$master getName]] ? 1 : 0 }]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend front [list [$output getNet] [expr { $inversions + $step }]]
          }
        }
      }
    }
  }
  return $found
}

set handle [open $::env(SCAN_LENGTHS) w]
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port eq "NULL" } {
    fail "no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  set length 0
  set visited [dict create]
  while { 1 } {
    set stops [next_stop $net]
    if { [llength $stops] != 1 } {
      fail "chain $chain after $length flops reaches [llength $stops] scan inputs or ports: $stops"
    }
    lassign [lindex $stops 0] kind stop inversions
    if { $inversions % 2 } {
      fail "chain $chain inverts after $length flops"
    }
    if { $kind eq "port" } {
      break
    }
    if { [dict exists $visited [$stop getName]] } {
      fail "chain $chain loops at [$stop getName]"
    }
    dict set visited [$stop getName] 1
    incr length
    set net [[$stop findITerm Q] getNet]
    if { $net eq "NULL" } {
      fail "chain $chain ends at [$stop getName], whose Q is open"
    }
  }
  if { $stop ne "scan_out\[$chain\]" } {
    fail "chain $chain from scan_in\[$chain\] ends at $stop"
  }
  puts "trace: chain $chain: $length flops"
  puts $handle "$chain $length"
}
close $handle
exit 0
TRACE

run_level() {
  local level=$1 chains=$2 netlists=$3 define=$4
  local lengths=$work/${level}_lengths.txt log=$work/${level}_flush.log
  rm -f "$lengths" "$log"
  echo "== $level"
  if ! SCAN_LEFS="$(echo $lefs)" SCAN_NETLISTS="$netlists" SCAN_DESIGN=dss_$level SCAN_CHAINS=$chains \
      SCAN_LENGTHS="$lengths" openroad -no_init -no_splash -exit "$work/trace.tcl" > "$work/${level}_trace.log" 2>&1; then
    grep '^trace:' "$work/${level}_trace.log" || tail -5 "$work/${level}_trace.log"
    return 1
  fi
  grep '^trace:' "$work/${level}_trace.log"
  local plusargs
  plusargs=$(awk '{ printf "+chain_length_%d=%d ", $1, $2 }' "$lengths")

  # A netlist runs from an unknown state with the kit's models and their specify blocks off.
  set +e
  timeout 900 make -s -f "$root/tools/sim.mk" four-state-run FOUR_STATE_TOP=scan_flush \
    FOUR_STATE_FILES="-nospecify $define $(echo $models) $netlists $root/tests/scan_flush.sv $plusargs" \
    FOUR_STATE_LOG="$log"
  local status=$?
  set -e
  grep '^scan_flush:' "$log" || tail -20 "$log"
  local last
  last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1 || true)
  echo "$level: exit $status, last verdict: ${last:-none}"
  [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]
}

# RUN
failed=0
if [ "$levels" != top ]; then
  run_level site 4 "$work/dss_site.v" "" || failed=1
fi
if [ "$levels" != site ]; then
  run_level top 20 "$work/dss_site.v $work/dss_top.v" "+define+SCAN_FLUSH_TOP" || failed=1
fi

# VERDICT
if [ "$failed" -ne 0 ]; then
  echo "BENCH FAIL"
  exit 1
fi
echo "BENCH PASS"
