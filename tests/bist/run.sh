#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ] || { [ "$1" != rtl ] && [ "$1" != netlist ]; } || { [ "$2" != clean ] && [ "$2" != faults ]; }; then
  echo "usage: tests/bist/run.sh rtl|netlist clean|faults [TOP TILE NORM]"
  exit 2
fi
level=$1
run=$2
shift 2
netlists=("$@")
build=${BIST_BUILD:-build/bist}
out=$build/$level/$run
case_file=${BIST_CASE:-tests/cases/bist_memory_faults.txt}

# The make target passes the simulator's command, to which the list file is added.
if [ -z "${BIST_SIMULATE:-}" ]; then
  echo "BIST_SIMULATE is not set; run this through 'make bist'"
  exit 2
fi
rm -rf "$out"
mkdir -p "$out"

# FAULTS
fault_args=(--level "$level" --out "$out/tmu_bist_faults.sv")
[ "$run" = faults ] && fault_args+=(--case "$case_file")
if [ "$level" = netlist ]; then
  if [ ${#netlists[@]} -ne 3 ]; then
    echo "netlist: give the top, tile and norm netlists"
    exit 2
  fi
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || { echo "netlist: no netlist $netlist"; exit 1; }
  done
  fault_args+=(--netlist "${netlists[@]}")
fi
python3 tests/bist/bist.py faults "${fault_args[@]}" || exit 1

# FILE LIST
if [ "$level" = rtl ]; then
  printf '%s\n' "-f tests/bist/files.f" "$out/tmu_bist_faults.sv" > "$out/files.f"
else
  python3 tests/xprop/cell_models.py "$build/cells" || exit 1
  {
    echo "rtl/tmu_pkg.sv"
    echo "tb/tmu_fault_pkg.sv"
    echo "model/fakeram_256x64.v"
    echo "model/fakeram7_64x256.v"
    echo "-f $build/cells/cells.f"
    printf '%s\n' "${netlists[@]}"
    echo "$out/tmu_bist_faults.sv"
    echo "-f tests/bist/bench.f"
  } > "$out/files.f"
fi

# SIMULATION
echo "$level $run: simulation (log $out/sim.log)"
/usr/bin/time -f "wall %e s, peak %M kB" -o "$out/time.txt" bash -c "$BIST_SIMULATE $out/files.f" > "$out/sim.log" 2>&1
status=$?
echo "$level $run: simulator exit $status, $(tail -1 "$out/time.txt")"

# LOG AND VERDICT
# The fault run is judged twice: against its case, which must pass, and as a clean
# run, which must fail on exactly the planted macros' flags.
check_args=(--sim-log "$out/sim.log" --exit-status "$status" --level "$level" --time "$out/time.txt")
for netlist in "${netlists[@]}"; do
  check_args+=(--netlist "$netlist")
done
if [ "$run" = clean ]; then
  python3 tests/bist/bist.py check "${check_args[@]}" --out "$build/${level}_clean.log"
  exit $?
fi
python3 tests/bist/bist.py check "${check_args[@]}" --case "$case_file" --out "$build/${level}_faults.log"
judged=$?
python3 tests/bist/bist.py check "${check_args[@]}" --out "$out/as_clean.log" > "$out/as_clean.txt"
as_clean=$?
flagged=$(grep -c '^problem: macro [0-9]*: fail flag 1, expected 0$' "$out/as_clean.log")
others=$(grep '^problem: ' "$out/as_clean.log" | grep -vc ': fail flag 1, expected 0$')
planted=$(awk '!/^[[:space:]]*(#|$)/ { print $1 }' "$case_file" | sort -u | wc -l)
echo "$level faults: judged as a clean run, exit $as_clean, $flagged flags set where none may be, $others other problems"
if [ $judged -eq 0 ] && [ $as_clean -ne 0 ] && [ "$flagged" -eq "$planted" ] && [ "$others" -eq 0 ]; then
  echo "$level faults: every planted fault shows in its own flag alone, and the clean check fails on them"
  exit 0
fi
echo "$level faults: FAIL (log $build/${level}_faults.log, clean check $out/as_clean.log)"
exit 1
