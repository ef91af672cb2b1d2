#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/datapath/latency}
jobs=${JOBS:-4}
kit=${PDK_ROOT:?PDK_ROOT must point at the installed PDK}/ihp-sg13g2/libs.ref
cd "$root"
mkdir -p "$build"

if ! timeout 900 verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j "$jobs" \
    --top-module latency_tb --Mdir "$build/obj" -o latency_tb tb/unit/kit_models.vlt \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    rtl/pnce_pkg.sv $(ls rtl/*.sv | grep -v pnce_pkg.sv) tb/unit/mac_array_shadow.sv tb/unit/sequencer_shadow.sv tb/unit/latency_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL latency_tb: build failed, see $build/build.log"
  exit 1
fi

if ! timeout 300 "$build/obj/latency_tb" "$@" > "$build/run.log" 2>&1; then
  tail -n 20 "$build/run.log"
  echo "FAIL latency_tb: simulation failed, see $build/run.log"
  exit 1
fi

grep "^FIGURE" "$build/run.log" || true
if ! grep "^PASS" "$build/run.log"; then
  grep "FAIL\|Assertion" "$build/run.log" || tail -n 20 "$build/run.log"
  echo "FAIL latency_tb: no PASS line, see $build/run.log"
  exit 1
fi
