#!/bin/bash
# ============================================================================
# run.sh: pause in the correction unit's supply between block 49 and the
# next block 0, measured at each crossing input in a top testbench run
# ============================================================================
# A measurement for the specification's section 12.1, not a pass or fail
# of the design: it fails only when the bench does not pass or gives no
# figure.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/supply_pause}
test=${1:-replay}
mkdir -p "$build"

fail() {
  echo "supply_pause: FAIL, $*"
  exit 1
}

mapfile -t design < <(python3 -c "
import json
d = json.load(open('$root/design.json'))
for f in d['files'] + d['bench']['files']:
    print('$root/' + f)
") || fail "design.json not read"
[ ${#design[@]} -gt 0 ] || fail "design.json lists no files"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -O1 --top-module supply_pause_tb --Mdir "$build/obj" -o supply_pause \
  "$root/tb/fakeram_256x64.sv" "$root/tests/xcheck/kit_cells.sv" "${design[@]}" \
  "$root/tests/supply_pause/supply_pause_tb.sv" > "$build/compile.log" 2>&1 \
  || { tail -5 "$build/compile.log"; fail "Verilator did not build the bench"; }
cd "$root"
timeout 1800 "$build/obj/supply_pause" +test="$test" +period_ns=1 > "$build/$test.log" 2>&1
grep -q "^BENCH PASS" "$build/$test.log" || fail "the bench run $test did not pass"
lines=$(grep -c "^PAUSE " "$build/$test.log")
[ "$lines" -eq 4 ] || fail "$lines figure lines in place of 4"
grep "^PAUSE " "$build/$test.log" | sed 's/^PAUSE /supply_pause: /'
grep -q "^PAUSE .* backlog [1-9]" "$build/$test.log" || fail "no backlog pause in the run $test"
echo "supply_pause: done"
