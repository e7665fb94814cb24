#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

case_file=
if [ "${1:-}" = --case ]; then
  case_file=$2
  shift 2
fi
if [ $# -lt 3 ]; then
  echo "usage: tests/collar/run.sh [--case FILE] LEVEL OUT NETLIST [CHECK_OPTIONS...]"
  exit 2
fi
level=$1
out=$2
netlist=$3
shift 3
mkdir -p "$out"
rm -f "$out/check.log" "$out/pins.txt"

# FAILING CASE
# The case edits a copy of the netlist and names the cell that the check must report.
expect=
if [ -n "$case_file" ]; then
  expect=$(awk '$1 == "expect" { print $2 }' "$case_file")
  if [ -z "$expect" ]; then
    echo "$case_file: no 'expect CELL' line"
    exit 1
  fi
  python3 tests/collar/plant_cells.py "$case_file" "$netlist" "$out/$level.v" || exit 1
  netlist=$out/$level.v
fi
[ -f "$netlist" ] || { echo "$level: no netlist $netlist"; exit 1; }

# CHECK
/usr/bin/time -f "%e s, peak %M kB" -o "$out/time.txt" \
  python3 scripts/check_collar.py "$level" "$netlist" --report "$out/pins.txt" "$@" > "$out/check.log" 2>&1
status=$?
grep -v '^  FAIL ' "$out/check.log" | grep -v '^  UNTRACED '
failures=$(grep -c '^  FAIL ' "$out/check.log")
untraced=$(grep -c '^  UNTRACED ' "$out/check.log")
grep '^  FAIL \|^  UNTRACED ' "$out/check.log" | head -12
[ $((failures + untraced)) -gt 12 ] && echo "  ... $((failures + untraced - 12)) more in $out/check.log"
echo "$level: collar check took $(tail -1 "$out/time.txt")"

# VERDICT
if [ -z "$expect" ]; then
  exit $status
fi
if [ $status -eq 1 ] && grep '^  FAIL ' "$out/check.log" | grep -qF " $expect ("; then
  echo "$case_file: the check failed and named $expect, as it should"
  exit 0
fi
echo "$case_file: the check did not fail on $expect (exit $status)"
exit 1
