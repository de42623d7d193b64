#!/bin/bash
# ============================================================================
# run.sh: rows 2 to 6 of the latency table in the top testbench
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/due_margin}
test=${1:-gate_edges}
bound=${2:-459}
mkdir -p "$build"

fail() {
  echo "due_margin: FAIL, $*"
  exit 1
}

source "$root/tests/top_probe.sh"
build_top_probe due_margin_tb "$root/tests/due_margin/due_margin_tb.sv" due_margin 2
cd "$root"
timeout 1800 "$build/obj/due_margin" +test="$test" +period_ns=1 > "$build/$test.log" 2>&1
grep -q "^BENCH PASS" "$build/$test.log" || fail "the bench run $test did not pass"

# Block 0 must reach the transmit unit, two register slices after the
# crossing input, by FORWARD_DELAY's lower bound
status=0
for direction in east west; do
  line=$(grep "^DUE $direction " "$build/$test.log") || fail "no figure for $direction"
  count=$(echo "$line" | awk '{ print $3 }')
  worst=$(echo "$line" | awk '{ print $7 }')
  [[ $count =~ ^[0-9]+$ && $worst =~ ^[0-9]+$ ]] || fail "unreadable line: $line"
  [ "$count" -gt 0 ] || fail "no block 0 crossed $direction in the latency window"
  echo "due_margin: $direction, $count block 0s, stamp to transmit unit at most $((worst + 2)) cycles, bound $bound"
  [ $((worst + 2)) -le "$bound" ] || { echo "due_margin: FAIL, $direction arrives after $bound cycles"; status=1; }
done
[ $status -eq 0 ] && echo "due_margin: PASS"
exit $status
