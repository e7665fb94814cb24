#!/bin/bash
# Runs the top bench, run by run, on a copy of the RTL with one mutant patch applied.
# usage: tests/mutants/run.sh tests/cases/mutant_NAME.patch   exit 0 when some run fails, 1 when none does
#        tests/mutants/run.sh --clean                          exit 0 when every run passes, 1 when one fails
# Exit 2: the patch, the run list or the build failed, or a run did not compile the partition checks.
set -euo pipefail
trap 'exit 2' ERR
cd "$(dirname "$0")/../.."

case=${1:-}
[ -n "$case" ] || { echo "usage: tests/mutants/run.sh tests/cases/mutant_NAME.patch | --clean"; exit 2; }
if [ "$case" = "--clean" ]; then
  name=clean
else
  [ -f "$case" ] || { echo "no such case: $case"; exit 2; }
  name=$(basename "$case" .patch)
fi
work=build/mutant-tests/$name
rm -rf "$work/rtl"
mkdir -p "$work"
cp -r rtl "$work/rtl"
if [ "$name" != clean ]; then
  patch -s -p1 -d "$work" < "$case" || { echo "$name: patch does not apply"; exit 2; }
fi

# the design's own file order, with the copy in place of rtl/, and the partition checks on
{ echo "+define+TMU_PARTITION_CHECKS"; sed -e "s:^rtl/:$work/rtl/:" tests/top/files.f; } > "$work/files.f"
printf '%s\n' tb/tmu_fault_pkg.sv model/fakeram_256x64.v model/fakeram7_64x256.v tb/sim/ICGx1_ASAP7_75t_R.v \
  model/tmu_model_pkg.sv tb/tmu_tb_pkg.sv tb/tmu_tb_if.sv tb/tmu_tb_bench_pkg.sv tb/tmu_tb_partition_checks.sv tb/tmu_tb.sv >> "$work/files.f"

# the bench runs that sign-off makes, from the design description
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/palisade_tmu.json"))["bench"]["plusargs"]))')
[ "${#runs[@]}" -gt 0 ] || { echo "$name: no bench runs read from designs/palisade_tmu.json"; exit 2; }

failed=""
for run in "${runs[@]}"; do
  # word splitting of the plusargs is intended
  # shellcheck disable=SC2086
  if BENCH_DIR=$work/bench scripts/run_bench.sh "$work/files.f" tmu_tb $run > "$work/last.log" 2>&1; then
    grep -q "partition checks compiled" "$work/bench/run.log" || { echo "$name: the partition checks were not compiled"; exit 2; }
    echo "$name: pass  $run"
  else
    if grep -q "build failed" "$work/last.log"; then
      cat "$work/last.log"
      echo "$name: the bench did not build"
      exit 2
    fi
    echo "$name: FAIL  $run"
    grep -m 3 -E "ERROR|%Error" "$work/bench/run.log" || true
    failed=$run
    break
  fi
done

if [ "$name" = clean ]; then
  [ -z "$failed" ] && { echo "clean: all ${#runs[@]} runs pass"; exit 0; }
  echo "clean: the bench fails on the unchanged RTL"
  exit 1
fi
[ -n "$failed" ] && { echo "$name: caught by $failed"; exit 0; }
echo "$name: survives all ${#runs[@]} runs"
exit 1
