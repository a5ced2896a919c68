#!/usr/bin/env bash
# ======================================================================
# run_flush.sh             Scan flush of one level's gate netlist
# ======================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

level=""
out=""
netlist=""
lane_netlist=""
chains=""
while (( $# )); do
  case $1 in
    --level)        level=$2;        shift 2 ;;
    --out)          out=$2;          shift 2 ;;
    --netlist)      netlist=$2;      shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --chains)       chains=$2;       shift 2 ;;
    *) echo "SCAN FLUSH FAIL  unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "SCAN FLUSH FAIL  $*"
  exit 1
}

# ----------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
[[ -d $stdcell ]] || fail "$stdcell does not exist"
[[ -n $out ]] || fail "no --out folder"

case $level in
  lane)
    define=()
    netlists=("$netlist")
    blocks=()
    ;;
  top)
    define=(-DSCAN_TOP)
    netlists=("$lane_netlist" "$netlist")
    blocks=(--block-netlist "$lane_netlist")
    ;;
  *)
    fail "level must be lane or top, not '$level'"
    ;;
esac
for file in "${netlists[@]}"; do
  [[ -n $file && -f $file ]] || fail "netlist '$file' does not exist"
done

mkdir -p "$out"
rm -f "$out/flush.vvp" "$out/build.log" "$out/run.log" "$out/result.txt"
models=("$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v" rtl/macros/*.v)

# ----------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------

# The table comes from tracing this netlist, unless one is given (the
# bad-input test runs a broken netlist against the good table).
if [[ -z $chains ]]; then
  python3 scripts/scan/trace_chains.py --netlist "$netlist" "${blocks[@]}" \
    --models "${models[@]}" --out "$out" > "$out/trace.log" 2>&1 || { cat "$out/trace.log"; fail "chain trace"; }
  cat "$out/trace.log"
  chains=$out/chains.txt
fi
[[ -f $chains ]] || fail "chain table $chains does not exist"

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

python3 scripts/scan/cell_models.py --kit "$stdcell" --out "$out/cells" "${netlists[@]}" \
  || fail "cell models"

sources=("$out/cells/asap7_kit.v" "$out/cells/asap7_cells.v")
if [[ $level == top ]]; then
  sources+=(rtl/macros/*.v)
fi
sources+=("${netlists[@]}" tb/scan/frltx_scan_tb.sv)

iverilog -g2012 "${define[@]}" -s frltx_scan_tb -o "$out/flush.vvp" "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "build"; }

# The kit's asynchronous-reset flop has edge paths under ifnone, which
# Icarus leaves out of its specify block. Nothing else may be reported.
unexpected=$(grep -v -E "^$out/cells/asap7_kit\.v:[0-9]+: sorry: ifnone with an edge-sensitive path is not supported\.$" \
  "$out/build.log" || true)
if [[ -n $unexpected ]]; then
  echo "$unexpected" | head -20
  fail "unexpected messages from the build"
fi

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

run_timeout=${RUN_TIMEOUT:-3600}
start=$(date +%s)
status=0
timeout "$run_timeout" vvp -n "$out/flush.vvp" "+chains=$chains" > "$out/run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^SCAN (CHAIN|MISMATCH|PASS|FAIL) ' "$out/run.log" || true
(( status != 124 )) || fail "time-out after $run_timeout s"
(( status == 0 )) || fail "vvp ended with status $status"

unexpected=$(grep -v -E '^SCAN (CHAIN|MISMATCH|PASS|FAIL)  |^[^ ]+: \$finish called at [0-9]+ \(1ps\)$' "$out/run.log" || true)
if [[ -n $unexpected ]]; then
  echo "$unexpected" | head -20
  fail "unparsed lines in $out/run.log"
fi

expected=$(wc -l < "$chains")
reported=$(grep -c '^SCAN CHAIN ' "$out/run.log" || true)
(( reported == expected )) || fail "$reported chains reported, $expected in the table"
if grep -q '^SCAN FAIL ' "$out/run.log" || ! grep -q '^SCAN PASS ' "$out/run.log"; then
  echo "FAIL $level $netlist $seconds s" > "$out/result.txt"
  fail "$level flush of $netlist, $seconds s"
fi
echo "PASS $level $netlist $seconds s" > "$out/result.txt"
echo "SCAN FLUSH PASS  $level, $expected chains, $netlist, $seconds s"
