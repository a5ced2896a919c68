#!/usr/bin/env bash
# ======================================================================
# run_xstate_netlist.sh    Four-state reset check of the routed netlists
# ======================================================================
#
# Runs the four-state bench of tb/probe/run_xstate.sh on the routed top
# netlist with the partition's netlist in each of its eight copies:
# every register starts at X, Icarus's power-up value, and the outputs
# must carry no X after the resets. The cells are the kit's models as
# the scan flush builds them (scripts/scan/cell_models.py), in zero
# delay, and the SRAMs their behavioural models.
#
#   run_xstate_netlist.sh [--top NETLIST] [--lane NETLIST] [--out DIR]

set -euo pipefail
cd "$(dirname "$0")/../.."

top=build/frltx/6_final.v
lane=build/frltx_lane/6_final.v
out=build/tb/xstate_netlist
while (( $# )); do
  case $1 in
    --top)  top=$2;  shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --out)  out=$2;  shift 2 ;;
    *) echo "XSTATE NETLIST FAIL  unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "XSTATE NETLIST FAIL  $1"
  exit 1
}

stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
for netlist in "$top" "$lane"; do
  [[ -f $netlist ]] || fail "netlist '$netlist' does not exist"
done
mkdir -p "$out"

start=$(date +%s)
python3 scripts/scan/cell_models.py --kit "$stdcell" --out "$out/cells" "$lane" "$top" > "$out/cells.log" 2>&1 \
  || { tail -20 "$out/cells.log"; fail "cell models"; }
iverilog -g2012 -gsupported-assertions -s frltx_xstate_tb -o "$out/xstate.vvp" \
  "$out/cells/asap7_kit.v" "$out/cells/asap7_cells.v" rtl/macros/*.v "$lane" "$top" \
  tb/probe/frltx_xstate_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build"; }

timeout "${RUN_TIMEOUT:-3000}" vvp -n "$out/xstate.vvp" > "$out/run.log" 2>&1 || true
grep -v '\$finish called' "$out/run.log" | tail -n 12
if grep -q "XSTATE FAIL\|ERROR\|Assertion" "$out/run.log" || ! grep -q "^XSTATE PASS" "$out/run.log"; then
  fail "$top with $lane, $(( $(date +%s) - start )) s"
fi
echo "XSTATE NETLIST PASS  $top with $lane, $(( $(date +%s) - start )) s"
