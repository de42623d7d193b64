#!/bin/bash
# ============================================================================
# run.sh: proofs that two surviving mutants change nothing
# ============================================================================

# Each proof is followed by bounded runs that must reach chosen states, so
# that a harness made vacuous fails the script.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/mutant_proofs}
mkdir -p "$build"

# sby_file NAME MODE DEPTH DEFINES MULTICLOCK FILES...
sby_file() {
  local name=$1 mode=$2 depth=$3 defines=$4 multiclock=$5
  shift 5
  {
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    echo "multiclock $multiclock"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "plugin -i slang"
    echo "read_slang $defines --top ${name%%.*} $(for f in "$@"; do basename "$f"; done | tr '\n' ' ')"
    echo "prep -top ${name%%.*}"
    echo
    echo "[files]"
    printf '%s\n' "$@"
  } > "$build/$name.sby"
}

status=0

# run_sby NAME EXPECT: EXPECT is PASS for a proof, FAIL for a reach check
run_sby() {
  local name=$1 expect=$2 result
  (cd "$build" && timeout 600 sby -f "$name.sby" > "$name.log" 2>&1)
  result=$(grep -oE "DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)" "$build/$name.log" | tail -1 | cut -d'(' -f2)
  if [ "$result" = "$expect" ]; then
    echo "mutant-proofs: $name ${result}ED as expected"
  else
    echo "mutant-proofs: $name gave ${result:-no result}, $expect expected (see $build/$name.log)"
    status=1
  fi
}

fetch_files=("$root/tests/mutants/readout_fetch.sv" "$root/rtl/gf_pkg.sv"
             "$root/rtl/codeword_buffer.sv" "$root/rtl/correction_unit.sv")
sby_file readout_fetch prove 12 "" off "${fetch_files[@]}"
run_sby readout_fetch PASS
sby_file readout_fetch.reach_staged bmc 20 "-DLIVENESS -DREACH_STAGED" off "${fetch_files[@]}"
run_sby readout_fetch.reach_staged FAIL
sby_file readout_fetch.reach_steps bmc 30 "-DLIVENESS -DREACH_STEPS" off "${fetch_files[@]}"
run_sby readout_fetch.reach_steps FAIL

gap_files=("$root/tests/mutants/receive_gap.sv" "$root/rtl/receive_unit.sv")
sby_file receive_gap prove 4 "" on "${gap_files[@]}"
run_sby receive_gap PASS
sby_file receive_gap.reach bmc 30 "-DLIVENESS" on "${gap_files[@]}"
run_sby receive_gap.reach FAIL

if [ $status -eq 0 ]; then
  echo "mutant-proofs: PASS"
else
  echo "mutant-proofs: FAIL"
fi
exit $status
