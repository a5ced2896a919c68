#!/usr/bin/env bash
# ======================================================================
# run_rate_probe.sh        Rate switch probe of the clock switches
# ======================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=build/tb/rate_probe
THREADS=${THREADS:-4}
STDCELL=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$BUILD"

# The kit's clock gate model needs timing checks that Verilator ignores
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

verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module frltx_rate_probe_tb -Mdir "$BUILD/obj" \
  "$STDCELL/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$STDCELL/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$STDCELL/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$BUILD/icg_model.v" \
  rtl/common/*.sv rtl/macros/*.v rtl/lane/*.sv rtl/top/*.sv \
  tb/probe/frltx_rate_probe_tb.sv > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

timeout "${RUN_TIMEOUT:-300}" "$BUILD/obj/Vfrltx_rate_probe_tb" "$@" > "$BUILD/run.log" 2>&1 || true
grep -v '^- ' "$BUILD/run.log" | tail -n 24
if grep -q "PROBE FAIL\|%Error" "$BUILD/run.log" || ! grep -q "^PROBE PASS" "$BUILD/run.log"; then
  exit 1
fi
