#!/usr/bin/env bash
# ======================================================================
# test_flush.sh            The scan flush must fail on broken chains
# ======================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?usage: test_flush.sh LANE_NETLIST OUT}
out=${2:?usage: test_flush.sh LANE_NETLIST OUT}

fail() {
  echo "SCAN FLUSH TEST FAIL  $*"
  exit 1
}

[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ -f $netlist ]] || fail "netlist '$netlist' does not exist"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=("$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v" rtl/macros/*.v)
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------
# Good table and the broken netlists
# ----------------------------------------------------------------------

python3 scripts/scan/trace_chains.py --netlist "$netlist" --models "${models[@]}" --out "$out/good" \
  > "$out/good_trace.log" 2>&1 || { cat "$out/good_trace.log"; fail "the good netlist does not trace"; }

# Chain 0 loses the 300 flops between two swapped links, which keeps its
# polarity, so only the length is wrong. Chain 1 is left open at a flop.
python3 scripts/scan/break_chain.py --netlist "$netlist" --order "$out/good/chain_order.txt" \
  --chain 0 --swap 100 400 --out "$out/swapped.v" || fail "swap"
python3 scripts/scan/break_chain.py --netlist "$netlist" --order "$out/good/chain_order.txt" \
  --chain 1 --cut 600 --out "$out/cut.v" || fail "cut"

# ----------------------------------------------------------------------
# Trace of each broken netlist
# ----------------------------------------------------------------------

if python3 scripts/scan/trace_chains.py --netlist "$out/swapped.v" --models "${models[@]}" --out "$out/swapped_trace" \
     > "$out/swapped_trace.log" 2>&1; then
  fail "the trace passed the swapped links"
fi
grep -q '^SCAN TRACE FAIL  frltx_lane: 300 of [0-9]* scan flops are on no chain' "$out/swapped_trace.log" \
  || { cat "$out/swapped_trace.log"; fail "the trace failed on the swapped links, but not on the 300 flops"; }

if python3 scripts/scan/trace_chains.py --netlist "$out/cut.v" --models "${models[@]}" --out "$out/cut_trace" \
     > "$out/cut_trace.log" 2>&1; then
  fail "the trace passed the open link"
fi
grep -q '^SCAN TRACE FAIL  frltx_lane: chain 1 is cut after flop ' "$out/cut_trace.log" \
  || { cat "$out/cut_trace.log"; fail "the trace failed on the open link, but not as a cut of chain 1"; }

# ----------------------------------------------------------------------
# Flush of each broken netlist against the good table
# ----------------------------------------------------------------------

# Both run at once, one thread each.
scripts/scan/run_flush.sh --level lane --out "$out/swapped" --netlist "$out/swapped.v" \
  --chains "$out/good/chains.txt" > "$out/swapped_flush.log" 2>&1 &
swapped_job=$!
scripts/scan/run_flush.sh --level lane --out "$out/cut" --netlist "$out/cut.v" \
  --chains "$out/good/chains.txt" > "$out/cut_flush.log" 2>&1 &
cut_job=$!
swapped_status=0
cut_status=0
wait $swapped_job || swapped_status=$?
wait $cut_job || cut_status=$?

(( swapped_status != 0 )) || fail "the flush passed the swapped links"
grep -q '^SCAN FAIL  chain 0: [1-9][0-9]* wrong and 0 unknown bits' "$out/swapped/run.log" \
  || { tail -20 "$out/swapped_flush.log"; fail "the flush failed on the swapped links, but not on wrong bits of chain 0"; }
! grep -q '^SCAN FAIL  chain 1:' "$out/swapped/run.log" || fail "the swapped links of chain 0 failed chain 1"

(( cut_status != 0 )) || fail "the flush passed the open link"
grep -q '^SCAN FAIL  chain 1: [0-9]* wrong and [1-9][0-9]* unknown bits' "$out/cut/run.log" \
  || { tail -20 "$out/cut_flush.log"; fail "the flush failed on the open link, but not on unknown bits of chain 1"; }
! grep -q '^SCAN FAIL  chain 0:' "$out/cut/run.log" || fail "the open link of chain 1 failed chain 0"

grep -h '^SCAN FAIL  chain' "$out/swapped/run.log" "$out/cut/run.log"
echo "SCAN FLUSH TEST PASS  the trace and the flush both fail on swapped links and on an open link"
