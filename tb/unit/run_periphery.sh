#!/bin/bash
# Usage: tb/unit/run_periphery.sh [--faults]
set -euo pipefail
cd "$(dirname "$0")/../.."

faults=0
if [ "${1:-}" = "--faults" ]; then
  faults=1
fi

build=${BUILD:-build/periphery}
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
cell_files="-v $cell_models/sg13g2_stdcell.v -v $cell_models/sg13g2_udp.v"

# BENCH BUILD
compile_bench() {
  local folder=$1
  local name=$2
  shift 2
  rm -rf "$folder"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    --x-initial unique --x-assign unique -j 2 -Mdir "$folder" tb/unit/kit_models.vlt "$@" \
    tb/unit/$name.sv --top-module "$name" > "$folder.build.log" 2>&1 || {
    tail -20 "$folder.build.log"
    echo "FAIL: $name does not build"
    exit 1
  }
}

# WRONG COPIES
# regs_tb runs on a copy of the handshake that passes a request to the core a second
# time when its level falls before the acknowledge. A register reset inside a CPE_RE
# transfer then has the core read CPE_RE twice, which the bench must report.
if [ "$faults" = 1 ]; then
  folder=$build/fault_repeated_read
  mkdir -p "$folder"
  sed 's/core_req <= take;/core_req <= take || (core_ack_in \&\& core_waiting \&\& !req_seen);/' \
    rtl/pnce_handshake.sv > "$folder/pnce_handshake.sv"
  if cmp -s rtl/pnce_handshake.sv "$folder/pnce_handshake.sv"; then
    echo "FAIL fault repeated_read: the core_req line was not found in rtl/pnce_handshake.sv"
    exit 1
  fi
  compile_bench "$folder/regs_tb" regs_tb rtl/pnce_pkg.sv rtl/pnce_clock_gate.sv rtl/pnce_sync.sv \
    rtl/pnce_reset_sync.sv "$folder/pnce_handshake.sv" rtl/pnce_regs.sv $cell_files
  if timeout 300 "$folder/regs_tb/Vregs_tb" +verilator+rand+reset+2 > "$folder/regs_tb.log" 2>&1; then
    echo "FAIL fault repeated_read: regs_tb passed on the wrong handshake"
    exit 1
  fi
  if ! grep -q "CPE_RE read cut at .* carried out [2-9] times" "$folder/regs_tb.log"; then
    grep -m 10 "ERROR\|Fatal" "$folder/regs_tb.log" || tail -5 "$folder/regs_tb.log"
    echo "FAIL fault repeated_read: regs_tb failed, but not on the cut CPE_RE read"
    exit 1
  fi
  echo "caught repeated_read in $(grep -c 'CPE_RE read cut at .* carried out' "$folder/regs_tb.log") trials, first:"
  grep -m 1 "CPE_RE read cut at .* carried out" "$folder/regs_tb.log"
  exit 0
fi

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
  compile_bench "$build/$name" "$name" "$@"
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
