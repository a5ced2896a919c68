#!/usr/bin/env bash
# ======================================================================
# run_xstate.sh            Four-state reset check of the RTL in Icarus
# ======================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=build/tb/xstate
STDCELL=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$BUILD"

# Icarus runs the immediate assertions and skips the concurrent ones,
# which the Verilator bench covers.
cat > "$BUILD/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

iverilog -g2012 -gsupported-assertions -o "$BUILD/frltx_xstate_tb.vvp" -s frltx_xstate_tb \
  "$STDCELL/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$STDCELL/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$STDCELL/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$BUILD/icg_model.v" \
  rtl/common/*.sv rtl/macros/*.v rtl/lane/*.sv rtl/top/*.sv \
  tb/probe/frltx_xstate_tb.sv > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }

timeout "${RUN_TIMEOUT:-300}" vvp -n "$BUILD/frltx_xstate_tb.vvp" "$@" > "$BUILD/run.log" 2>&1 || true
grep -v '\$finish called' "$BUILD/run.log" | tail -n 22
if grep -q "XSTATE FAIL\|ERROR\|Assertion" "$BUILD/run.log" || ! grep -q "^XSTATE PASS" "$BUILD/run.log"; then
  exit 1
fi
