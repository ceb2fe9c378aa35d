#!/usr/bin/env bash
# Site bench at P = 16 (the low end of P's range): builds it and passes only on BENCH PASS.
# Usage: tests/run_site_bench.sh [WORK] [RTL folder]
set -euo pipefail
out=${1:-build/bench_site}
rtl=${2:-rtl}
mkdir -p "$out"
: "${PDK_ROOT:?PDK_ROOT is not set}"
export PDK_ROOT

# The site's files from the RTL folder given
sed "s|^rtl/|$rtl/|" tb/site_files.f > "$out/files.f"
for file in $(grep -v '^+' "$out/files.f" | envsubst); do
  [ -f "$file" ] || { echo "missing: $file"; echo "site bench at P = 16: no verdict"; exit 1; }
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD +define+SITE_BENCH_P=16 \
  -f "$out/files.f" --top dss_site_tb -Mdir "$out/obj" -o dss_site_tb -j 4 > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "site bench: build failed"; exit 1; }

# Verilator ends a run with its own report lines, so the verdict is the last BENCH line.
# A failed check stops the run unless the error limit is raised, so every miss is listed.
timeout 120 "$out/obj/dss_site_tb" +period_ns=8.0 +verilator+error+limit+1000 > "$out/run.log" 2>&1 || true
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/run.log" | tail -1 || true)
grep -E 'COMPARED|FIGURE|LATENCY|^CASE .*FAIL' "$out/run.log" || true
echo "site bench at P = 16: ${verdict:-no verdict}"
[ "$verdict" = "BENCH PASS" ]
