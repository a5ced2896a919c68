#!/usr/bin/env bash
# ======================================================================
# run_bench.sh             Builds the top-level bench and runs its tests
# ======================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/tb/bench}
THREADS=${THREADS:-4}
PERIOD_NS=0.943
RUN_TIMEOUT=${RUN_TIMEOUT:-120}
STDCELL=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

RUNS=(
  "+test=workload"
  "+test=registers"
  "+test=rate_switch"
  "+test=core_reset"
  "+test=lane_reset"
  "+test=reset_min +seed=1"
  "+test=reset_min +seed=2"
  "+test=training"
  "+test=rates"
  "+test=states"
  "+test=release"
  "+test=skewed_release"
  "+test=reset_access"
  "+test=reset_power_up +seed=1 +verilator+rand+reset+2 +verilator+seed+1"
  "+test=reset_power_up +seed=2 +verilator+rand+reset+1"
  "+test=reset_power_up +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +power_up_ready=1"
  "+test=reset_core_first +seed=1 +verilator+rand+reset+2 +verilator+seed+1"
  "+test=reset_core_first +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
  "+test=core_reset_sweep +seed=1"
  "+test=core_reset_sweep +seed=2"
  "+test=lane_reset_sweep +seed=1"
  "+test=lane_reset_sweep +seed=2"
  "+test=flush_restart"
  "+test=flush_sweep"
  "+test=lane_restart"
  "+test=enable_restart"
)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

# RTL_DIR names another copy of the RTL, for the bad inputs that build
# the bench on a faulty design
RTL_DIR=${RTL_DIR:-rtl}
RTL=("$RTL_DIR"/common/*.sv "$RTL_DIR"/macros/*.v "$RTL_DIR"/lane/*.sv "$RTL_DIR"/top/*.sv)
BENCH=(
  tb/frltx_tb_bus.sv
  tb/frltx_tb_pkg.sv
  tb/frltx_tb_register_master.sv
  tb/frltx_tb_tunnel_source.sv
  tb/frltx_tb_port_monitor.sv
  tb/frltx_tb_lane_skew.sv
  tb/frltx_tb_reset_probe.sv
  tb/frltx_tb_state_probe.sv
  tb/frltx_tb_power_up.sv
  tb/frltx_tb.sv
)

mkdir -p "$BUILD/logs"

# ----------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------

# The kit's models of the gates are used as they are. Its clock gate
# drives its latch from wires that only a timing check assigns, which
# Verilator ignores, so the clock gate gets a functional model here.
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
# Build
# ----------------------------------------------------------------------

echo "building $BUILD/Vfrltx_tb"
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -Itb --top-module frltx_tb -Mdir "$BUILD/obj" \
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
  timeout "$RUN_TIMEOUT" "$BUILD/obj/Vfrltx_tb" $run "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator's own closing report follows the bench's last line
  last=$(grep -v '^- ' "$log" | tail -n 1)
  result=FAIL
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    failed=$((failed + 1))
  fi
  printf "%-28s %-8s %8.2f\n" "$name" "$result" "$seconds"
  grep -m 3 "BENCH FAIL\|%Error\|FIGURE" "$log" | sed 's/^/    /' || true
done

# ----------------------------------------------------------------------
# Collision bench
# ----------------------------------------------------------------------

# A directed bench with a build of its own, run with the default list.
# Its bad input expects every boundary one edge, or one count, later
# and must fail.
if [ $# -eq 0 ]; then
  verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module frltx_tb_collisions -Mdir "$BUILD/collisions_obj" \
    "${CELLS[@]}" "${RTL[@]}" tb/frltx_tb_collisions.sv > "$BUILD/collisions_build.log" 2>&1 \
    || { tail -30 "$BUILD/collisions_build.log"; exit 1; }
  for shift in 0 1; do
    name=collisions
    [ "$shift" -eq 1 ] && name=collisions,shift=1
    log="$BUILD/logs/$name.log"
    timeout "$RUN_TIMEOUT" "$BUILD/collisions_obj/Vfrltx_tb_collisions" "+shift=$shift" > "$log" 2>&1 || true
    last=$(grep -v '^- ' "$log" | tail -n 1)
    result=FAIL
    if [ "$shift" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
      result=PASS
    elif [ "$shift" -eq 1 ] && grep -q "BENCH FAIL at .*expected" "$log"; then
      result="PASS (fails as it must)"
    fi
    [ "${result%% *}" = PASS ] || failed=$((failed + 1))
    printf "%-28s %-8s\n" "$name" "$result"
    [ "$shift" -eq 1 ] || grep -m 3 "BENCH FAIL\|%Error" "$log" | sed 's/^/    /' || true
  done
fi
printf "%-28s %-8s %8.2f\n" "total" "" "$total"
exit $((failed > 0))
