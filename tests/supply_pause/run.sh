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

source "$root/tests/top_probe.sh"
build_top_probe supply_pause_tb "$root/tests/supply_pause/supply_pause_tb.sv" supply_pause 2
cd "$root"
timeout 1800 "$build/obj/supply_pause" +test="$test" +period_ns=1 > "$build/$test.log" 2>&1
grep -q "^BENCH PASS" "$build/$test.log" || fail "the bench run $test did not pass"
lines=$(grep -c "^PAUSE " "$build/$test.log")
[ "$lines" -eq 4 ] || fail "$lines figure lines in place of 4"
grep "^PAUSE " "$build/$test.log" | sed 's/^PAUSE /supply_pause: /'
grep -q "^PAUSE .* backlog [1-9]" "$build/$test.log" || fail "no backlog pause in the run $test"
echo "supply_pause: done"
