#!/bin/bash
# Usage: scripts/signoff.sh [OUT]   (make signoff; RELEASE=1 for the release)
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/signoff-all}
mkdir -p "$out"
verdicts=$out/verdicts.txt
: > "$verdicts"
export TMPDIR=${TMPDIR:-/tmp}

# THREADS
# 15 cores and 48 GB: two partition runs of four jobs beside the top's flow at
# four threads, then the top's run at twelve once the scripts are done.
FLOW_THREADS=4
PART_JOBS=4
TOP_JOBS=12

# RELEASE
# Each level's whole run writes its figures to runs/signoff.csv (--record). With
# RELEASE=1 it is the release run instead (--release): the whole run with the
# release bars on top, goals met, nothing open, and its figures within 2% of
# those that runs/signoff.csv holds for the level. The command refuses both at
# once, since a release compares with a record written by another run.
RUN_FLAGS=(--record)
if [ "${RELEASE:-0}" = 1 ]; then
  RUN_FLAGS=(--release)
fi

stamp() { date -u +%H:%M:%S; }
echo "# commit $(git rev-parse --short HEAD), runs: signoff run ${RUN_FLAGS[*]}, started $(date -u '+%F %H:%M')" >> "$verdicts"

# Runs one step, logs it and writes its verdict line
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$(stamp) start $name"
  if "$@" > "$out/$name.log" 2>&1; then
    local state=PASS
  else
    local state=FAIL
  fi
  printf '%-28s %s  %d min\n' "$name" "$state" $(( (SECONDS - start + 30) / 60 )) >> "$verdicts"
  echo "$(stamp) $state $name"
  [ "$state" = PASS ]
}

# A whole sign-off run of one level. Only a verdict of PASS passes: OPEN, which
# the command ends with exit 0, is a failure here.
signoff_level() {
  local level=$1 jobs=$2
  signoff run signoff/$level.toml -j "$jobs" "${RUN_FLAGS[@]}" || return 1
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    build/signoff/$level/report.json
}

# LAYOUT OF THE PARTITIONS
step flow-partitions make -j 2 flow-partitions PNR_THREADS=$FLOW_THREADS

# PARTITION SIGN-OFF BESIDE THE TOP'S FLOW
step signoff-tmu_tile signoff_level tmu_tile $PART_JOBS &
tile_run=$!
step signoff-tmu_norm signoff_level tmu_norm $PART_JOBS &
norm_run=$!
step flow-top make flow-top PNR_THREADS=$FLOW_THREADS

# PROJECT SCRIPTS ON THE ROUTED LEVELS
# They read the final netlists, databases and parasitics, one at a time.
step layout-check make check-route
step scan-shift make scan-shift
step four-state-rtl make xprop
step four-state-netlists make xprop-gates
step flat-timing make flat-timing
step equivalence make equiv-final
step collar make check-collar
step scan-reach make scan-reach
step bist make bist

# TOP SIGN-OFF
# The top's levels check reads the partitions' runs, so it waits for them.
wait $tile_run
wait $norm_run
step signoff-palisade_tmu signoff_level palisade_tmu $TOP_JOBS

# PLAN TARGETS WITH THE DROP SHARES
step targets make targets

echo
cat "$verdicts"
! grep -q ' FAIL ' "$verdicts"
