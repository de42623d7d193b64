#!/bin/bash
# ============================================================================
# run.sh: compile and run the four-state reset check in Icarus
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/xcheck}
mkdir -p "$build"

# Sources, packages first
sources=("$rtl/gf_pkg.sv" "$rtl/solver_pkg.sv")
for file in "$rtl"/*.sv; do
  case $(basename "$file") in
    gf_pkg.sv | solver_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=("$root/tb/fakeram_256x64.sv" "$root/tests/xcheck/kit_cells.sv" "$root/tests/xcheck/xcheck_tb.sv")

# Icarus notes every always_comb that it makes sensitive to a whole vector.
# The notes cost speed only, so they stay in the log and off the screen.
if ! iverilog -g2012 -s xcheck_tb -o "$build/xcheck.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "xcheck: FAIL, Icarus did not compile the design"
  exit 1
fi
grep -v "sorry: constant selects in always_\* processes" "$build/compile.log" || true

# The bench reads its line words from tests/cases, relative to the root
cd "$root"
vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q "^xcheck: PASS" "$build/xcheck.log"
