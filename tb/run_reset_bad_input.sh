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
# These share one build. The power-up run with the ready registers high
# follows on a faulty copy of the RTL, in a build of its own.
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

# The power-up run with both ready registers high and the core reset in
# force, on a copy of the RTL whose ready register has no reset: the
# ready outputs stay high through the core reset, and the run must fail
# on the tunnel source's reset check. The copy and its build are made
# afresh each time.
FAULT_BUILD=$BUILD/no_ready_reset
FAULT_FILE=top/frltx_ingress.sv
FAULT_LINE='      tun_ready <= 1'"'"'b0;'
rm -rf "$FAULT_BUILD"
mkdir -p "$FAULT_BUILD"
cp -r rtl "$FAULT_BUILD/rtl"
found=$(grep -c -x -F "$FAULT_LINE" "$FAULT_BUILD/rtl/$FAULT_FILE" || true)
if [ "$found" -ne 1 ]; then
  echo "rtl/$FAULT_FILE holds the ready register's reset $found times, not once"
  exit 1
fi
awk -v line="$FAULT_LINE" '$0 == line { print "      ;"; next } { print }' \
  "rtl/$FAULT_FILE" > "$FAULT_BUILD/rtl/$FAULT_FILE"
if grep -q -x -F "$FAULT_LINE" "$FAULT_BUILD/rtl/$FAULT_FILE"; then
  echo "the fault was not written into the copy of rtl/$FAULT_FILE"
  exit 1
fi
fault_run="+test=reset_power_up +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +power_up_ready=1"
BUILD=$FAULT_BUILD RTL_DIR=$FAULT_BUILD/rtl tb/run_bench.sh "$fault_run" || true

failed=0
name=$(echo "$fault_run" | sed 's/+//g; s/ /,/g')
log="$FAULT_BUILD/logs/$name.log"
if [ ! -f "$log" ] || ! grep -q "BENCH FAIL" "$log"; then
  echo "the run $fault_run passed with no reset on the ready register"
  failed=1
elif ! grep -q "BENCH FAIL.*tun[01]_ready high while the core is in reset" "$log"; then
  echo "the run $fault_run failed with no reset on the ready register, but not on its check"
  grep -m 3 "BENCH FAIL" "$log"
  failed=1
else
  echo "the run $fault_run failed with no reset on the ready register, on its check, as it must"
fi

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
