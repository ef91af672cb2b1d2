#!/usr/bin/env bash
# Usage: tb/formal/run_formal.sh [--faults] [regs bist sequencer]
set -euo pipefail
cd "$(dirname "$0")"
build=$(cd ../.. && pwd)/build/formal

faults=0
if [ "${1:-}" = "--faults" ]; then
  faults=1
  shift
fi
proofs=${*:-regs bist sequencer}

# RELEASE 1.2 UNITS
# Revision B's first commit holds release 1.2's RTL with ECO 1 folded in.
release=da07970
if ! git cat-file -e "$release:rtl/pnce.sv" 2>/dev/null; then
  echo "FAIL: commit $release is not in this clone, so release 1.2's RTL cannot be read"
  exit 1
fi
rm -rf "$build/release"
mkdir -p "$build/release/rtl"
git show "$release:rtl/pnce_handshake.sv" > "$build/release/rtl/pnce_handshake.sv"
git show "$release:rtl/pnce_regs.sv" > "$build/release/rtl/pnce_regs.sv"

# The register file and handshake take the functional changes made since release 1.2
# (ECO 2's capture status bits, the request level on the free clock, the sampled ready
# level and the restart flag), so that the proof compares the revision B gates alone.
if ! patch -p1 -F0 --batch --no-backup-if-mismatch -d "$build/release" < reference.patch > "$build/release/patch.log" 2>&1; then
  cat "$build/release/patch.log"
  echo "FAIL: reference.patch does not apply to release 1.2's register file and handshake"
  exit 1
fi
sed 's/^module pnce_handshake/module release_pnce_handshake/' "$build/release/rtl/pnce_handshake.sv" > "$build/release/release_pnce_handshake.sv"
sed 's/^module pnce_regs/module release_pnce_regs/; s/^  pnce_handshake u_handshake/  release_pnce_handshake u_handshake/' \
  "$build/release/rtl/pnce_regs.sv" > "$build/release/release_pnce_regs.sv"

# The BIST port stage was part of the top, so its lines are wrapped in a module.
{
  cat <<'HEADER'
module release_bist_port (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        bist_en,
  input logic [2:0]  bist_sel,
  input logic [7:0]  bist_addr,
  input logic [47:0] bist_wdata,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren
);
HEADER
  git show "$release:rtl/pnce.sv" | sed -n '/^  \/\/ BIST BOUNDARY/,/^  \/\/ MEMORIES/p' | sed '$d'
  echo "endmodule"
} > "$build/release/release_bist_port.sv"
for name in handshake regs; do
  grep -q "^module release_pnce_$name" "$build/release/release_pnce_$name.sv" || { echo "FAIL: release_pnce_$name not made"; exit 1; }
done
grep -q "bist_access <= bist_waiting" "$build/release/release_bist_port.sv" || { echo "FAIL: release BIST stage not found"; exit 1; }

# CHANGED SEQUENCER
# A renamed copy of rtl/pnce_sequencer.sv with one line changed by a sed expression.
changed_sequencer() {
  local folder=$1
  local expression=$2
  mkdir -p "$folder"
  sed 's/^module pnce_sequencer/module changed_pnce_sequencer/' ../../rtl/pnce_sequencer.sv > "$folder/renamed.sv"
  sed "$expression" "$folder/renamed.sv" > "$folder/changed_pnce_sequencer.sv"
  if [ "$(diff "$folder/renamed.sv" "$folder/changed_pnce_sequencer.sv" | grep -c '^>')" != 1 ]; then
    echo "FAIL: '$expression' does not change exactly one line of rtl/pnce_sequencer.sv"
    exit 1
  fi
}

# Mutant 109 of sign-off's draw inverts the constant with which solving clears on solve_done.
changed_sequencer "$build/mutant" "/end else if (solve_done) begin/{n;s/solving <= 1'b0;/solving <= 1'b1;/}"

# PROOFS
# sby prints DONE (PASS) only for a full proof. A counterexample, a time-out or an
# undecided engine ends in anything else, which fails here.
prove() {
  local name=$1
  local sby=$2
  local folder=$3
  if timeout 900 sby -f -d "$folder" "$sby" > "$folder.log" 2>&1 && grep -q "DONE (PASS" "$folder.log"; then
    return 0
  fi
  return 1
}

failed=0
if [ "$faults" = 0 ]; then
  for name in $proofs; do
    if prove "$name" "$name.sby" "$build/$name"; then
      echo "PASS $name: $(grep -o 'Elapsed clock time.*' "$build/$name.log" | head -1)"
    else
      grep "summary:\|ERROR" "$build/$name.log" | tail -5 || true
      echo "FAIL $name, see $build/$name.log"
      failed=1
    fi
  done
  exit $failed
fi

# WRONG ENABLES
# Each proof runs once more on a copy of its RTL with one enable made wrong, and must
# fail on it.
fault() {
  local name=$1
  local file=$2
  local old=$3
  local new=$4
  local folder=$build/fault_$name
  rm -rf "$folder"
  mkdir -p "$folder"
  sed "s/$old/$new/" "../../rtl/$file" > "$folder/$file"
  if cmp -s "../../rtl/$file" "$folder/$file"; then
    echo "FAIL fault $name: '$old' not found in rtl/$file"
    failed=1
    return
  fi
  sed "s|^\.\./\.\./rtl/$file\$|$folder/$file|" "$name.sby" > "$folder/$name.sby"
  if prove "$name" "$folder/$name.sby" "$folder/run"; then
    echo "FAIL fault $name: the proof passed with '$new' in rtl/$file"
    failed=1
  elif grep -q "failed assertion" "$folder/run.log"; then
    echo "caught $name with '$new' in rtl/$file:"
    grep "failed assertion" "$folder/run.log" | sed 's/.*summary: *//' | sort -u | head -3
  else
    grep "summary:\|ERROR" "$folder/run.log" | tail -5 || true
    echo "FAIL fault $name: no counterexample, see $folder/run.log"
    failed=1
  fi
}

# The sequencer proof must fail on copies whose change is not equivalent.
sequencer_fault() {
  local name=$1
  local expression=$2
  local folder=$build/fault_sequencer_$name
  rm -rf "$folder"
  changed_sequencer "$folder" "$expression"
  sed "s|^\.\./\.\./build/formal/mutant/changed_pnce_sequencer\.sv\$|$folder/changed_pnce_sequencer.sv|" sequencer.sby > "$folder/sequencer.sby"
  if prove sequencer "$folder/sequencer.sby" "$folder/run"; then
    echo "FAIL fault sequencer $name: the proof passed"
    failed=1
  elif grep -q "failed assertion" "$folder/run.log"; then
    echo "caught sequencer $name:"
    grep "failed assertion" "$folder/run.log" | sed 's/.*summary: *//' | sort -u | head -3
  else
    grep "summary:\|ERROR" "$folder/run.log" | tail -5 || true
    echo "FAIL fault sequencer $name: no counterexample, see $folder/run.log"
    failed=1
  fi
}

for name in $proofs; do
  case $name in
    regs) fault regs pnce_regs.sv ".enable ((s2_done \&\& " ".enable ((symbol_done \&\& " ;;
    bist) fault bist pnce_bist_port.sv ".enable (waiting_en)" ".enable (sampled_en)" ;;
    sequencer)
      sequencer_fault never_set "/if (solve_start) begin/{n;s/solving <= 1'b1;/solving <= 1'b0;/}"
      sequencer_fault gate_on_solving "s/assign coefficient_load = solving \&\& solve_done;/assign coefficient_load = solving;/"
      ;;
  esac
done
exit $failed
