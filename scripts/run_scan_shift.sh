#!/usr/bin/env bash
# Usage: scripts/run_scan_shift.sh [NETLIST] [WORK_DIR]
set -euo pipefail

netlist=${1:-build/pnce/8_final.v}
work=${2:-build/pnce/scan_shift}
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

if [ ! -f "$netlist" ]; then
  echo "SCAN FAIL: $netlist is missing"
  exit 1
fi
mkdir -p "$work"

# CELL MODELS
# Flops from the Liberty import assign Q with nonblocking assignments, so a
# register behind a deeper branch of the clock tree still samples the old value.
# The SRAMs are empty shells, since shift mode holds their enables low.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v"
sram_libs=""
for size in 32 48 16; do
  sram_libs="$sram_libs read_liberty -lib $sram_lib_dir/RM_IHPSG13_1P_256x${size}_c2_bm_bist_typ_1p20V_25C.lib;"
done
yosys -q -l "$work/srams.log" -p "$sram_libs write_verilog -noattr -blackboxes $work/srams.v"

# SCAN FLOPS
# Spare flops (named spare_*) whose clock is on a tie-low stay out of the
# chains, so they are not counted. A clocked spare counts like any flop.
flops=$(awk -v RS=';' '
  function pin(name) {
    if (!match($0, "[.]" name "[(][^)]*[)]")) return ""
    value = substr($0, RSTART + length(name) + 2, RLENGTH - length(name) - 3)
    gsub(/[ \t\n]/, "", value)
    return value
  }
  $1 == "sg13g2_tielo" { low[pin("L_LO")] = 1 }
  $1 ~ /^sg13g2_sdf/ { count++; name[count] = $2; clock[count] = pin("CLK") }
  END {
    total = 0
    for (i = 1; i <= count; i++) if (!(name[i] ~ /^spare_/ && clock[i] in low)) total++
    print total + 0
  }' "$netlist")
if [ "$flops" -eq 0 ]; then
  echo "SCAN FAIL: $netlist has no scan flops"
  exit 1
fi

# SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  tb/scan_shift_tb.sv "$netlist" "$work/cells.v" "$work/srams.v" > "$work/compile.log" 2>&1 || {
  tail -n 20 "$work/compile.log"
  echo "SCAN FAIL: the netlist did not compile"
  exit 1
}
vvp -n "$work/scan_shift.vvp" +flops="$flops" > "$work/scan_shift.log" 2>&1 || true
grep -E '^(chain|SCAN)' "$work/scan_shift.log"
grep -q '^SCAN PASS' "$work/scan_shift.log"
