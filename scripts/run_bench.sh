#!/bin/bash
# Builds one of the project's unit benches in Verilator and runs it; passes only on BENCH PASS as the last line.
# usage: scripts/run_bench.sh FILES.f TOP [plusargs...]; BENCH_DIR moves the build from build/units/TOP
set -euo pipefail
cd "$(dirname "$0")/.."

list=$1
top=$2
shift 2
out=${BENCH_DIR:-build/units/$top}
mkdir -p "$out"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4 \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 \
  --top-module "$top" -Mdir "$out/obj" -f "$list" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "$top: build failed"
  exit 1
}

status=0
"$out/obj/V$top" +verilator+quiet "$@" > "$out/run.log" 2>&1 || status=$?
last=$(grep -v '^- ' "$out/run.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/run.log"; then
  tail -20 "$out/run.log"
  echo "$top: FAIL"
  exit 1
fi
echo "$top: pass"
