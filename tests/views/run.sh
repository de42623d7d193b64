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

for file in "$views/repeater_pcs.lef" "$views/repeater_pcs.odb" "$activity"; do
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
