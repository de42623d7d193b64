# ============================================================================
# top_probe.sh: build the top testbench under a probe module
# ============================================================================
# Sourced by the probes' run.sh, which define root, build and fail first.
# Usage: build_top_probe TOP SOURCE EXECUTABLE THREADS [RTL_ROOT]
# RTL_ROOT holds a copy of the design's files in place of the project's.

build_top_probe() {
  local top=$1 source=$2 executable=$3 threads=$4 rtl_root=${5:-$root}
  local design
  mapfile -t design < <(python3 -c "
import json
d = json.load(open('$root/design.json'))
for f in d['files']:
    print('$rtl_root/' + f)
for f in d['bench']['files']:
    print('$root/' + f)
") || fail "design.json not read"
  [ ${#design[@]} -gt 0 ] || fail "design.json lists no files"
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -O1 --top-module "$top" --Mdir "$build/obj" -o "$executable" \
    "$root/tb/fakeram_256x64.sv" "$root/tests/xcheck/kit_cells.sv" "${design[@]}" \
    "$source" > "$build/compile.log" 2>&1 \
    || { tail -5 "$build/compile.log"; fail "Verilator did not build the bench"; }
}
