#!/usr/bin/env bash
# ============================================================================
# run.sh: view checks on good and faulty abstracts and activity files
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
views=${1:-build/views}
activity=${2:-build/signoff/full/activity/activity.tcl}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in "$views/repeater_pcs.lef" "$views/repeater_pcs.odb" "$views/repeater_pcs_func_ss.lib" "$activity"; do
    [ -s "$file" ] || { echo "views test: no $file"; exit 1; }
done

status=0
expect() {
    local name=$1 wanted=$2
    shift 2
    "$@" > "$work/$name.out" 2>&1
    result=$?
    if { [ "$wanted" = pass ] && [ $result -eq 0 ]; } || { [ "$wanted" = fail ] && [ $result -ne 0 ]; }; then
        echo "ok    $name ($wanted): $(grep -v '^\[' "$work/$name.out" | tail -n 1)"
    else
        echo "wrong $name: expected $wanted"; tail -n 20 "$work/$name.out"; status=1
    fi
}

# ============================================================================
# LEF abstract
# ============================================================================

# LEF NAME: the M7 obstructions rewritten by the Python expression EDIT,
# which maps the list of RECT lines to a new list
lef() {
    python3 - "$views/repeater_pcs.lef" "$work/$1.lef" "$2" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split("  OBS\n")
match = re.search(r"    LAYER M7 ;\n((?:     RECT .*\n)+)", rest)
rects = match.group(1).splitlines(keepends=True)
rects = eval(sys.argv[3])
rest = rest[:match.start(1)] + "".join(rects) + rest[match.end(1):]
open(sys.argv[2], "w").write(head + "  OBS\n" + rest)
PYTHON
}

check_lef() {
    openroad -python -no_splash -exit -threads 1 scripts/check_lef_reservation.py "$work/$1.lef" "$views/repeater_pcs.odb"
}

# The whole die, as write_abstract_lef -bloat_occupied_layers gives it
lef whole   '["     RECT  0 0 321.84 163.08 ;\n"]'
# One obstruction 8 nm inside the space of the first reserved track
lef edge    '[rects[0].replace("RECT  0.064 ", "RECT  0.04 ", 1)] + rects[1:]'
# One gap obstructed and the rest bare, so the block's own wires are uncovered
lef bare    '["     RECT  0.064 0 0.16 163.08 ;\n"]'
lef good    'rects'

expect lef_good  pass check_lef good
expect lef_whole fail check_lef whole
expect lef_edge  fail check_lef edge
expect lef_bare  fail check_lef bare

# ============================================================================
# Liberty view
# ============================================================================

# LIB NAME: the func SS view rewritten by the Python expression EDIT on its text
lib() {
    python3 - "$views/repeater_pcs_func_ss.lib" "$work/$1.lib" "$2" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = eval(sys.argv[3])
open(sys.argv[2], "w").write(text)
PYTHON
}

check_lib() {
    VIEW_LIB="$work/$1.lib" VIEW_LEF="$views/repeater_pcs.lef" openroad -no_splash -exit -threads 1 \
        scripts/check_view_lib.tcl
}

lib good      'text'
# Cut off inside the first pin group
lib truncated 'text[:text.index("pin(")] + "pin(\"core_clk\") {\n"'
# The sum of the cells' areas, as write_timing_model gives it
lib cells     're.sub(r"area : [0-9.]+;", "area : 28823.650;", text, count=1)'
# No leakage, and a leakage of zero
lib leakless  're.sub(r"\n *cell_leakage_power : [^;]*;", "", text)'
lib zero      're.sub(r"cell_leakage_power : [^;]*;", "cell_leakage_power : 0;", text)'

expect lib_good      pass check_lib good
expect lib_truncated fail check_lib truncated
expect lib_cells     fail check_lib cells
expect lib_leakless  fail check_lib leakless
expect lib_zero      fail check_lib zero

# ============================================================================
# Trunk report inputs
# ============================================================================

trunk() {
    python3 scripts/trunk_report.py "$views/repeater_pcs.odb" --spef-ss "$views/repeater_pcs_ss.spef" \
        --spef-ff "$views/repeater_pcs_ff.spef" --activity "$1" --run test
}

sed '/u_gate_rxa\.u_gate\.u_icg\.ENA/s/ [0-9.e+-]*}$/}/' "$activity" > "$work/unparsed.tcl"
grep -v 'u_gate_solver\.u_gate\.u_icg\.GCLK' "$activity" > "$work/short.tcl"

expect trunk_missing  fail trunk "$work/none.tcl"
expect trunk_unparsed fail trunk "$work/unparsed.tcl"
expect trunk_short    fail trunk "$work/short.tcl"

[ $status -eq 0 ] && echo "views test: PASS" || echo "views test: FAIL"
exit $status
