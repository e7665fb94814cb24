#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

case_file=
if [ "${1:-}" = --case ]; then
  case_file=$2
  shift 2
fi
if [ $# -lt 4 ]; then
  echo "usage: tests/scan_reach/run.sh [--case FILE] LEVEL CSV NETLIST [PARTITION_NETLIST...] [OPTIONS...]"
  exit 2
fi
level=$1
list=$2
shift 2
netlists=()
while [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; do
  netlists+=("$1")
  shift
done
out=$(dirname "$list")
mkdir -p "$out"
log=${list%.csv}.log

# FAILING CASE
# A case takes a flop off its chain in a copy of the netlist ('bypass FLOP') or adds
# a line to a copy of the reasons ('reason LEVEL PATTERN REASON'), and gives the text
# that a FAIL line must hold ('expect TEXT').
expect=
extra=()
if [ -n "$case_file" ]; then
  expect=$(sed -n 's/^expect  *//p' "$case_file")
  if [ -z "$expect" ]; then
    echo "$case_file: no 'expect TEXT' line"
    exit 1
  fi
  if grep -q '^bypass ' "$case_file"; then
    python3 tests/scan_reach/take_off_chain.py "$case_file" "${netlists[0]}" "$out/$level.v" || exit 1
    netlists[0]=$out/$level.v
  fi
  if grep -q '^reason ' "$case_file"; then
    reasons=$(sed -n 's/.*--reasons \([^ ]*\).*/\1/p' <<< "$*")
    [ -f "$reasons" ] || { echo "$case_file: no reasons list among the options"; exit 1; }
    { cat "$reasons"; sed -n 's/^reason  *//p' "$case_file"; } > "$out/off_chain.txt"
    extra=(--reasons "$out/off_chain.txt")
    echo "$case_file: $(grep -c '^reason ' "$case_file") line(s) added to a copy of $reasons"
  fi
fi
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || { echo "$level: no netlist $netlist"; exit 1; }
done

# LIST
/usr/bin/time -f "%e s, peak %M kB" -o "${list%.csv}.time" \
  python3 scripts/scan_reach.py "$level" "${netlists[@]}" "$@" "${extra[@]}" --csv "$list" > "$log" 2>&1
status=$?
cat "$log"
echo "$level: scan reach took $(tail -1 "${list%.csv}.time")"

# VERDICT
if [ -z "$expect" ]; then
  exit $status
fi
if [ $status -eq 1 ] && grep '^  FAIL ' "$log" | grep -qF "$expect"; then
  echo "$case_file: the list failed with '$expect', as it should"
  exit 0
fi
echo "$case_file: the list did not fail with '$expect' (exit $status)"
exit 1
