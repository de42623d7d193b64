#!/bin/bash
# ============================================================================
# run.sh: transmit A catch-up bench, on the RTL or its mutant
# ============================================================================
# Usage: run.sh [--mutant] [plusargs...]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/catchup_top}
threads=${THREADS:-3}

mutant=0
if [ "${1:-}" = "--mutant" ]; then
  mutant=1
  shift
fi

fail() {
  echo "catchup_top: FAIL, $*"
  exit 1
}

# ============================================================================
# Mutant copy
# ============================================================================

if [ $mutant -eq 1 ]; then
  variant=$build/mutant
  rtl=$variant/rtl
  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp "$root"/rtl/*.sv "$rtl/"

  # The start rule's two-block condition held at 0 in u_tx_path_a alone, as
  # the mutant check does in the flat design, through a parameter from the
  # top down to the select logic
  python3 - "$rtl" <<'EOF' || fail "the mutant copy of the RTL was not made"
import pathlib
import sys

rtl = pathlib.Path(sys.argv[1])


def edit(name, old, new):
    path = rtl / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: {old!r} found {text.count(old)} times")
    path.write_text(text.replace(old, new))


edit("transmit_block_select.sv", "module transmit_block_select (",
     "module transmit_block_select #(\n  parameter bit RULE_HELD = 1'b0\n) (")
edit("transmit_block_select.sv", "(head_index > position ? head_backed : head_followed)",
     "((RULE_HELD ? 1'b0 : head_index > position) ? head_backed : head_followed)")
edit("transmit_unit.sv", "module transmit_unit (",
     "module transmit_unit #(\n  parameter bit RULE_HELD = 1'b0\n) (")
edit("transmit_unit.sv", "transmit_block_select u_select (",
     "transmit_block_select #(.RULE_HELD(RULE_HELD)) u_select (")
edit("transmit_path.sv", "module transmit_path (",
     "module transmit_path #(\n  parameter bit RULE_HELD = 1'b0\n) (")
edit("transmit_path.sv", "transmit_unit u_transmit (",
     "transmit_unit #(.RULE_HELD(RULE_HELD)) u_transmit (")
edit("repeater_pcs.sv", "transmit_path u_tx_path_a (",
     "transmit_path #(.RULE_HELD(1'b1)) u_tx_path_a (")
EOF
  rtl_root=$variant
else
  variant=$build/rtl
  rtl_root=$root
fi

# ============================================================================
# Build
# ============================================================================

# The bench includes its shared part by a path from the root
mkdir -p "$variant"
cd "$root"
build=$variant
source "$root/tests/top_probe.sh"
build_top_probe catchup_top_tb "$root/tests/catchup_top/catchup_top_tb.sv" catchup "$threads" "$rtl_root"

# ============================================================================
# Run
# ============================================================================

start=$(date +%s)
timeout 900 "$variant/obj/catchup" "$@" > "$variant/run.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep -E "^(NOTE .*locked|ERROR|CATCHUP|BENCH)" "$variant/run.log" | head -40

# The mutant must fail on transmit A's underrun count, not on anything else
if [ $mutant -eq 1 ]; then
  grep -q "^CATCHUP FAIL" "$variant/run.log" && grep -q "transmit A counted [1-9][0-9]* underruns" "$variant/run.log" \
    || fail "the bench did not fail on the mutant's underruns (${seconds} s, exit $code)"
  echo "catchup_top: the mutant fails as it must (${seconds} s)"
else
  [ $code -eq 0 ] && grep -q "^CATCHUP PASS" "$variant/run.log" \
    || fail "the bench did not pass (${seconds} s, exit $code)"
  echo "catchup_top: PASS (${seconds} s)"
fi
