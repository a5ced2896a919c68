#!/usr/bin/env bash
# ======================================================================
# run_reset_bad_input.sh   Reset runs against wrong expectations
# ======================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# Each run must fail, and on its own check: the access run expecting
# every edge one later, the power-up run started from zeros, the
# power-up run with the core reset first started with no lane underrun
# flag set, and a core reset sweep cut off before the later crossings.
# All share one build.
export BUILD=${BUILD:-build/tb/reset_bad_input}
runs=(
  "+test=reset_access +access_shift=1"
  "+test=reset_power_up +seed=1"
  "+test=reset_core_first +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +power_up_flag=0"
  "+test=core_reset_sweep +seed=1 +sweep_offsets=40"
)
messages=(
  "BENCH FAIL.*tunnel word at the first edge after a lane reset"
  "BENCH FAIL.*did not start from a random state"
  "BENCH FAIL.*no lane's underrun flag was still set when the core reset ended"
  "BENCH FAIL.*no core reset met the write pointer crossing"
)

# Logs of an earlier build must not stand in for this one
rm -rf "$BUILD/logs"
tb/run_bench.sh "${runs[@]}" || true

failed=0
for index in "${!runs[@]}"; do
  name=$(echo "${runs[$index]}" | sed 's/+//g; s/ /,/g')
  log="$BUILD/logs/$name.log"
  if [ ! -f "$log" ] || ! grep -q "BENCH FAIL" "$log"; then
    echo "the run ${runs[$index]} passed"
    failed=1
  elif ! grep -q "${messages[$index]}" "$log"; then
    echo "the run ${runs[$index]} failed, but not on its check"
    grep -m 3 "BENCH FAIL" "$log"
    failed=1
  else
    echo "the run ${runs[$index]} failed on its check, as it must"
  fi
done
exit $failed
