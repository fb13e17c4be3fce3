#!/bin/bash
# usage: scripts/flat_timing.sh [TOP_RUN ADAPTER_RUN HUB_RUN]
# Each RUN is a level's sign-off output folder (default build/signoff/LEVEL-$REV).
# FLAT_PARASITICS=none and FLAT_CLOCKS=ideal time netlists without parasitics
# or clock trees, as a trial that never passes. FLAT_TIMER names another timer
# that takes OpenSTA's command line and commands.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rev=${REV:-base}
out=$(realpath -m -s "${FLAT_OUT:-$root/build/checks/flat_timing}")
mkdir -p "$out"

export FLAT_OUT=$out
export FLAT_TOP_DIR=$(realpath -m -s "${1:-$root/build/signoff/pta_top-$rev}")
export FLAT_ADAPTER_DIR=$(realpath -m -s "${2:-$root/build/signoff/pta_adapter-$rev}")
export FLAT_HUB_DIR=$(realpath -m -s "${3:-$root/build/signoff/pta_hub-$rev}")
export FLAT_SDC=$(realpath -m -s "${FLAT_SDC:-$root/constraints/pta_top.sdc}")
export FLAT_PARASITICS=${FLAT_PARASITICS:-spef}
export FLAT_CLOCKS=${FLAT_CLOCKS:-propagated}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
timer=${FLAT_TIMER:-sta}
limit=${FLAT_TIMEOUT:-1800}

verdict=PASS
for corner in SS FF; do
  log="$out/$corner.log"
  summary="$out/$corner.txt"
  rm -f "$summary"
  FLAT_CORNER=$corner timeout "$limit" $timer -no_splash -threads 2 -exit "$root/scripts/flat_timing.tcl" > "$log" 2>&1
  status=$?

  [ -f "$summary" ] && cat "$summary"
  line=$(grep -E "^FLAT TIMING $corner (PASS|FAIL)" "$summary" 2>/dev/null | tail -1)
  errors=$(grep -i -E '^\[?error' "$log" | head -3)
  if [ $status -eq 124 ]; then
    echo "FLAT TIMING $corner FAIL: timed out after $limit s (see $log)"
  elif [ -z "$line" ]; then
    echo "FLAT TIMING $corner FAIL: exit $status with no verdict (see $log)"
  elif [ $status -ne 0 ] && grep -q PASS <<< "$line"; then
    echo "FLAT TIMING $corner FAIL: exit $status after the verdict (see $log)"
  elif [ $status -eq 0 ] && [ -n "$errors" ]; then
    echo "FLAT TIMING $corner FAIL: errors in $log"
  fi
  [ -n "$errors" ] && echo "$errors"
  if [ $status -ne 0 ] || [ -n "$errors" ] || ! grep -q PASS <<< "$line"; then
    verdict=FAIL
  fi
  echo
done

echo "FLAT TIMING $verdict: pta_top linked flat at SS and FF, logs and paths in $out"
[ $verdict = PASS ]
