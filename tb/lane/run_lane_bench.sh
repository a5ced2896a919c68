#!/usr/bin/env bash
# ======================================================================
# run_lane_bench.sh        Builds the partition bench and runs its tests
# ======================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/lane_bench}
THREADS=${THREADS:-3}
PERIOD_NS=0.943
OUTPUT_DELAY_NS=0.0
RUN_TIMEOUT=${RUN_TIMEOUT:-60}
RTL_DIR=${RTL_DIR:-rtl}
STDCELL=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# The runs of the [[extra_bench]] in signoff/frltx_lane.toml
RUNS=(
  "+test=release +seed=1"
  "+test=release +seed=2"
  "+test=holds +seed=1"
  "+test=holds +seed=2"
  "+test=collisions +seed=1"
  "+test=collisions +seed=2"
  "+test=rates +seed=1"
  "+test=rates +seed=2"
  "+test=training +seed=1"
  "+test=training +seed=2"
  "+test=train_skew +seed=1"
  "+test=train_skew +seed=2"
  "+test=restart +seed=1"
)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

RTL=(
  "$RTL_DIR"/common/frltx_clock_gate.sv
  "$RTL_DIR"/common/frltx_reset_sync.sv
  "$RTL_DIR"/common/frltx_sync_bit.sv
  "$RTL_DIR"/lane/*.sv
)
BENCH=(
  tb/lane/frltx_lane_tb_pkg.sv
  tb/lane/frltx_lane_tb.sv
)

mkdir -p "$BUILD/logs"

# ----------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------

# As in tb/run_bench.sh: the kit's gate models as they are, and a
# functional model of its clock gate, whose latch the kit's model drives
# from wires that only a timing check assigns.
cat > "$BUILD/icg_model.v" <<'EOF'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
CELLS=(
  "$STDCELL/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$STDCELL/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$STDCELL/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$BUILD/icg_model.v"
)

# ----------------------------------------------------------------------
# Gate netlist in place of the RTL
# ----------------------------------------------------------------------

# NETLIST names a netlist of the partition, such as the routed one.
# Its flops then switch 20 ps after their clock, as in the scan flush.
# The training bus skew forces nets inside the partition, which only the
# RTL has, so a netlist build leaves it out and skips its runs.
DEFINES=(+define+TRAINING_BUS_SKEW)
if [ -n "${NETLIST:-}" ]; then
  [ -f "$NETLIST" ] || { echo "netlist $NETLIST does not exist"; exit 1; }
  python3 scripts/scan/cell_models.py --kit "$STDCELL" --out "$BUILD/cells" "$NETLIST" > "$BUILD/cells.log" 2>&1 \
    || { tail -20 "$BUILD/cells.log"; exit 1; }
  CELLS=("$BUILD/cells/asap7_kit.v" "$BUILD/cells/asap7_cells.v")
  RTL=("$NETLIST")
  OUTPUT_DELAY_NS=0.020
  DEFINES=()
  kept=()
  for run in "${RUNS[@]}"; do
    case "$run" in
      *test=train_skew*) ;;
      *) kept+=("$run") ;;
    esac
  done
  RUNS=("${kept[@]}")
fi

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

echo "building $BUILD/obj/Vfrltx_lane_tb"
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -Itb/lane --top-module frltx_lane_tb -Mdir "$BUILD/obj" "${DEFINES[@]}" \
  "${CELLS[@]}" "${RTL[@]}" "${BENCH[@]}" > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; exit 1; }

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

failed=0
total=0
printf "%-28s %-8s %8s\n" "run" "result" "seconds"
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$BUILD/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$RUN_TIMEOUT" "$BUILD/obj/Vfrltx_lane_tb" $run "+period_ns=$PERIOD_NS" "+output_delay_ns=$OUTPUT_DELAY_NS" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator's own closing report follows the bench's last line
  last=$(grep -v '^- ' "$log" | tail -n 1)
  result=FAIL
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    result=PASS
  else
    failed=$((failed + 1))
  fi
  printf "%-28s %-8s %8.2f\n" "$name" "$result" "$seconds"
  grep -m 3 "BENCH FAIL\|%Error\|Assertion failed" "$log" | sed 's/^/    /' || true
done

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# With the default list, the bench also runs expecting the release and
# the overflow one edge late, and each run must fail on its own check.
if [ $# -eq 0 ]; then
  BAD_RUNS=(
    "+test=release +seed=1 +shift=1|release: phy_data is [0-9a-f]* 2 lane clock after the edge that samples rel_start_in"
    "+test=collisions +seed=1 +shift=1|status: ctl_overflow rose with no write to a full FIFO"
  )
  for entry in "${BAD_RUNS[@]}"; do
    run=${entry%%|*}
    expected=${entry#*|}
    name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    log="$BUILD/logs/$name.log"
    # shellcheck disable=SC2086
    timeout "$RUN_TIMEOUT" "$BUILD/obj/Vfrltx_lane_tb" $run "+period_ns=$PERIOD_NS" "+output_delay_ns=$OUTPUT_DELAY_NS" > "$log" 2>&1 || true
    result=FAIL
    if grep -q "BENCH FAIL at .* $expected" "$log" && ! grep -q "^BENCH PASS" "$log"; then
      result="PASS (fails as it must)"
    else
      failed=$((failed + 1))
    fi
    printf "%-28s %-8s\n" "$name" "$result"
    grep -m 1 "BENCH FAIL" "$log" | sed 's/^/    /' || true
  done
fi
printf "%-28s %-8s %8.2f\n" "total" "" "$total"
exit $((failed > 0))
