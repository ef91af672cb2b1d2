#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/periphery
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

for model in "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cell_models/sg13g2_stdcell.v"; do
  if [ ! -f "$model" ]; then
    echo "FAIL: kit model $model not found"
    exit 1
  fi
done

sram_files="$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# LINT
verilator --lint-only -Wall rtl/pnce_sync.sv --top-module pnce_sync
verilator --lint-only -Wall rtl/pnce_reset_sync.sv --top-module pnce_reset_sync
verilator --lint-only -Wall tb/unit/kit_models.vlt rtl/pnce_clock_gate.sv \
  -v "$cell_models/sg13g2_stdcell.v" -v "$cell_models/sg13g2_udp.v" --top-module pnce_clock_gate
for width in 32 48 16; do
  verilator --lint-only -Wall -DFUNCTIONAL tb/unit/kit_models.vlt rtl/pnce_sram_256x$width.sv \
    $(for file in $sram_files; do echo "-v $file"; done) --top-module pnce_sram_256x$width
done
verilator --lint-only -Wall rtl/pnce_intake.sv --top-module pnce_intake
cell_files="-v $cell_models/sg13g2_stdcell.v -v $cell_models/sg13g2_udp.v"
verilator --lint-only -Wall tb/unit/kit_models.vlt rtl/pnce_clock_gate.sv rtl/pnce_output.sv $cell_files --top-module pnce_output
verilator --lint-only -Wall tb/unit/kit_models.vlt rtl/pnce_clock_gate.sv rtl/pnce_sync.sv rtl/pnce_handshake.sv $cell_files \
  --top-module pnce_handshake
verilator --lint-only -Wall tb/unit/kit_models.vlt rtl/pnce_clock_gate.sv rtl/pnce_sync.sv rtl/pnce_bist_port.sv $cell_files \
  --top-module pnce_bist_port

# The wildcard import of the package makes every unused package constant a warning.
verilator --lint-only -Wall -Wno-UNUSEDPARAM tb/unit/kit_models.vlt rtl/pnce_pkg.sv rtl/pnce_clock_gate.sv rtl/pnce_sync.sv \
  rtl/pnce_handshake.sv rtl/pnce_regs.sv $cell_files --top-module pnce_regs
echo "lint clean"

# TESTBENCHES
run_bench() {
  local name=$1
  shift
  rm -rf "$build/$name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    --x-initial unique --x-assign unique -j 2 -Mdir "$build/$name" tb/unit/kit_models.vlt "$@" \
    tb/unit/$name.sv --top-module "$name" > "$build/$name.build.log" 2>&1 || {
    tail -20 "$build/$name.build.log"
    echo "FAIL: $name does not build"
    exit 1
  }
  if ! timeout 300 "$build/$name/V$name" +verilator+rand+reset+2 > "$build/$name.log" 2>&1; then
    grep -m 20 "ERROR\|FAIL\|Error" "$build/$name.log" || tail -5 "$build/$name.log"
    echo "FAIL: $name"
    exit 1
  fi
  if ! grep -q "^PASS $name" "$build/$name.log"; then
    echo "FAIL: $name ended without a PASS line"
    exit 1
  fi
  grep "^PASS\|^INFO" "$build/$name.log"
}

run_bench sram_tb rtl/pnce_sram_256x32.sv rtl/pnce_sram_256x48.sv rtl/pnce_sram_256x16.sv $sram_files
run_bench intake_tb rtl/pnce_intake.sv
run_bench output_tb rtl/pnce_clock_gate.sv rtl/pnce_output.sv rtl/pnce_sram_256x48.sv $sram_files $cell_files
run_bench regs_tb rtl/pnce_pkg.sv rtl/pnce_clock_gate.sv rtl/pnce_sync.sv rtl/pnce_reset_sync.sv rtl/pnce_handshake.sv \
  rtl/pnce_regs.sv $cell_files

echo "PERIPHERY PASS"
