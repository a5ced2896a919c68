#!/usr/bin/env bash
# ======================================================================
# run_xstate_netlist_bad_input.sh  The netlist run with one flop unreset
# ======================================================================
#
# Writes a copy of the partition's routed netlist in which the output
# register u_output/phy_data[0] takes its own QN as D, so that no reset
# reaches it, and requires the four-state run of the netlists to fail
# on phy_data.
#
#   run_xstate_netlist_bad_input.sh [--top NETLIST] [--lane NETLIST] [--out DIR]

set -euo pipefail
cd "$(dirname "$0")/../.."

top=build/frltx/6_final.v
lane=build/frltx_lane/6_final.v
out=build/tb/xstate_netlist_bad
while (( $# )); do
  case $1 in
    --top)  top=$2;  shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --out)  out=$2;  shift 2 ;;
    *) echo "XSTATE NETLIST TEST FAIL  unknown argument $1"; exit 1 ;;
  esac
done
[[ -f $lane ]] || { echo "XSTATE NETLIST TEST FAIL  netlist '$lane' does not exist"; exit 1; }
mkdir -p "$out"

python3 - "$lane" "$out/frltx_lane_unreset.v" <<'PYTHON'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
name = r"\u_output/phy_data[0]$_SDFF_PN0_ "
start = text.find(name)
if start < 0:
    sys.exit("XSTATE NETLIST TEST FAIL  no instance u_output/phy_data[0] in " + source)
end = text.index(";", start)
cell = text[start:end]
qn = re.search(r"\.QN\(([^()]*?)\s*\)", cell)
d = re.search(r"\.D\(([^()]*?)\s*\)", cell)
if not qn or not d:
    sys.exit("XSTATE NETLIST TEST FAIL  u_output/phy_data[0] has no D or QN pin")
cell = cell[:d.start(1)] + qn.group(1) + cell[d.end(1):]
open(target, "w").write(text[:start] + cell + text[end:])
print(f"u_output/phy_data[0]: D from {d.group(1).strip()} to its own QN {qn.group(1).strip()}")
PYTHON

if tb/probe/run_xstate_netlist.sh --top "$top" --lane "$out/frltx_lane_unreset.v" --out "$out/run" > "$out/run.txt" 2>&1; then
  tail -3 "$out/run.txt"
  echo "XSTATE NETLIST TEST FAIL  the run passed with u_output/phy_data[0] unreset"
  exit 1
fi
if ! grep -q "XSTATE FAIL at .*phy_data of port" "$out/run/run.log"; then
  tail -5 "$out/run.txt"
  echo "XSTATE NETLIST TEST FAIL  the run failed, but not on phy_data"
  exit 1
fi
grep -m1 "XSTATE FAIL at" "$out/run/run.log"
echo "XSTATE NETLIST TEST PASS  the run fails with u_output/phy_data[0] unreset"
