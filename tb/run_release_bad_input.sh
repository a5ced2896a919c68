#!/usr/bin/env bash
# ======================================================================
# run_release_bad_input.sh  Release latency check held to one lane clock
# ======================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# No lane can send its block start one lane clock after the move into
# Run, so the release run must fail, and on that limit.
export BUILD=${BUILD:-build/tb/cov_bad_input}
run="+test=release +release_latency_most=1"
log="$BUILD/logs/test=release,release_latency_most=1.log"

if tb/run_bench.sh "$run"; then
  echo "the release run passed with a latency limit of one lane clock"
  exit 1
fi
grep -q "lane clocks after the move into Run, limit 1$" "$log" \
  || { echo "the release run failed, but not on its latency limit"; tail -5 "$log"; exit 1; }
echo "the release run failed on its latency limit, as it must"
