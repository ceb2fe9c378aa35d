#!/usr/bin/env bash
# Site bench at P = 16 (the low end of P's range): builds it and passes only on BENCH PASS.
set -euo pipefail
out=${1:-build/bench_site}
mkdir -p "$out"
: "${PDK_ROOT:?PDK_ROOT is not set}"
export PDK_ROOT

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD +define+SITE_BENCH_P=16 \
  -f tb/site_files.f --top dss_site_tb -Mdir "$out/obj" -o dss_site_tb -j 4 > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "site bench: build failed"; exit 1; }

# Verilator ends a run with its own report lines, so the verdict is the last BENCH line.
"$out/obj/dss_site_tb" > "$out/run.log" 2>&1 || true
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/run.log" | tail -1)
grep -E 'COMPARED|FIGURE' "$out/run.log" || true
echo "site bench at P = 16: ${verdict:-no verdict}"
[ "$verdict" = "BENCH PASS" ]
