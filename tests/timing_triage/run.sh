#!/usr/bin/env bash
# ============================================================================
# run.sh: the timing triage on route-03 excerpts and faulty reports
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
here=tests/timing_triage
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

status=0
triage() {
    python3 scripts/timing_triage.py "$@" > "$work/out" 2> "$work/err"
}

# expect_table NAME EXPECTED ARGS...
expect_table() {
    local name=$1 expected=$2
    shift 2
    if ! triage "$@"; then
        echo "wrong $name: exit $?"; cat "$work/err"; status=1
    elif ! diff -u "$expected" "$work/out"; then
        echo "wrong $name: table differs"; status=1
    else
        echo "ok    $name (table)"
    fi
}

# expect_row NAME ROW ARGS...
expect_row() {
    local name=$1 row=$2
    shift 2
    if triage "$@" && grep -Eq "^$row\$" "$work/out"; then
        echo "ok    $name (row)"
    else
        echo "wrong $name: no row /$row/"; cat "$work/out" "$work/err"; status=1
    fi
}

# expect_error NAME MESSAGE ARGS...
expect_error() {
    local name=$1 message=$2
    shift 2
    if triage "$@"; then
        echo "wrong $name: passed"; cat "$work/out"; status=1
    elif ! grep -q -- "$message" "$work/err"; then
        echo "wrong $name: no '$message'"; cat "$work/err"; status=1
    else
        echo "ok    $name (error)"
    fi
}

# faulty COPY: a copy of the sign-off excerpt, to be damaged
faulty() {
    mkdir -p "$work/$1"
    cp -r "$here/route03/timing" "$work/$1/"
    echo "$work/$1/timing/func/SS"
}

# ----------------------------------------------------------------------------
# Excerpts of route-03
# ----------------------------------------------------------------------------

only_ss=(--modes func --corners SS)
expect_table signoff  "$here/expected_signoff.txt" "$here/route03" "${only_ss[@]}"
expect_table flow     "$here/expected_flow.txt"    "$here/route03_flow.rpt"
expect_table classes  "$here/expected_classes.txt" "$here/route03_sta" "${only_ss[@]}" --limit-ps 1000

wide=(--limit-ps 400)
expect_row crossing "func +SS +setup +tx_clk +crossing +u_core_reset +u_tx_path_b +1 +384\.6 +0\.0" \
    "$here/route03" "${only_ss[@]}" "${wide[@]}"
expect_row port     "func +SS +recovery +core_clk +port +rst_n +u_core_reset +1 +268\.6 +0\.0" \
    "$here/route03" "${only_ss[@]}" "${wide[@]}"
expect_row limit    "No reported endpoint has slack below -10\.0 ps\." \
    "$here/route03" "${only_ss[@]}" --limit-ps -10

# ----------------------------------------------------------------------------
# Faulty reports
# ----------------------------------------------------------------------------

expect_error no_folder "no report folder" "$work/nowhere"
expect_error not_signoff "no timing/ folder" "$here"
expect_error other_mode "missing report" "$here/route03" --modes func shift --corners SS

section=$(faulty truncated)
head -n 70 "$here/route03/timing/func/SS/setup.rpt" > "$section/setup.rpt"
expect_error truncated "ends before its slack line (end of file)" "$work/truncated" "${only_ss[@]}"

section=$(faulty cut)
sed '40,100d' "$here/route03/timing/func/SS/setup.rpt" > "$section/setup.rpt"
expect_error cut "does not follow from the row above" "$work/cut" "${only_ss[@]}"

section=$(faulty missing)
rm "$section/hold.rpt"
expect_error missing "missing report" "$work/missing" "${only_ss[@]}"

section=$(faulty empty)
head -n 1 "$here/route03/timing/func/SS/hold.rpt" > "$section/hold.rpt"
expect_error empty "no min paths" "$work/empty" "${only_ss[@]}"

section=$(faulty garbled)
sed '30s/(\([A-Za-z0-9_]*\))$/(\1/' "$here/route03/timing/func/SS/setup.rpt" > "$section/setup.rpt"
expect_error garbled "unknown or misplaced row" "$work/garbled" "${only_ss[@]}"

section=$(faulty foreign)
sed '30a\    Some other tool wrote this' "$here/route03/timing/func/SS/setup.rpt" > "$section/setup.rpt"
expect_error foreign "cannot parse" "$work/foreign" "${only_ss[@]}"

section=$(faulty slack_list)
sed '3s/\t-0\.00[0-9]*\t/\tnone\t/' "$here/route03/timing/func/SS/sta.tsv" > "$section/sta.tsv"
expect_error slack_list "cannot parse slack row" "$work/slack_list" "${only_ss[@]}"

printf 'Slack at global route (ps)\n  corner clock       setup_wns  setup_tns   hold_wns   hold_tns\n' > "$work/table.rpt"
expect_error slack_table "not a report_checks path report" "$work/table.rpt"

awk '/^Startpoint/{n++} n < 4' "$here/route03_flow.rpt" > "$work/slow_only.rpt"
expect_error one_corner "for corner fast" "$work/slow_only.rpt"

[ $status -eq 0 ] && echo "timing triage test: PASS" || echo "timing triage test: FAIL"
exit $status
