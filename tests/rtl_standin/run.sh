#!/usr/bin/env bash
# ============================================================================
# run.sh: the final netlist against the RTL, with the scan flops put back
# ============================================================================
#
# usage: tests/rtl_standin/run.sh FINAL.odb [--mutate]
#
# signoff's rtl check fails on every netlist that holds the SDFH scan flops,
# and passes on the same database with each SDFH put back to its DFFHQN twin
# (runs/rtl_01.rst). Until that is mended, this stands in for it: the final
# database with the scan swap undone (unswap_scan.py, which first proves that
# every SE pin is on the scan_en tree) goes through signoff's rtl check, and
# every item of that check must pass. Items about pending rows, which
# signoff adds when tb/pending names the rtl check, are left out. --mutate
# changes one gate as well, and must FAIL.
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ] || { [ $# -eq 2 ] && [ "$2" != "--mutate" ]; }; then
    echo "usage: tests/rtl_standin/run.sh FINAL.odb [--mutate]"
    exit 2
fi
database=$(realpath -e "$1" 2> /dev/null) || { echo "rtl stand-in: FAIL (no database $1)"; exit 1; }
cd "$(dirname "$0")/../.."
root=$(pwd)
for tool in openroad signoff python3; do
    command -v $tool > /dev/null || { echo "rtl stand-in: FAIL (no $tool)"; exit 1; }
done

variant=rtl_standin${2:+_mutant}
results=$root/build/flow/results/asap7/repeater_pcs/$variant
out=$root/build/signoff/$variant
rm -rf "$results"
mkdir -p "$results"

timeout 900 openroad -python -no_splash -exit -threads 1 tests/rtl_standin/unswap_scan.py \
    "$database" "$results/6_final.odb" ${2:-} 2>&1 | grep -v "ORD-0039\|ORD-0030"
[ -s "$results/6_final.odb" ] || { echo "rtl stand-in: FAIL (no unswapped database)"; exit 1; }

timeout 7200 signoff run signoff/repeater_pcs.toml -D variant=$variant --only rtl \
    -j "${RTL_STANDIN_CORES:-4}" --out "$out" > "$results/signoff.log" 2>&1
grep -E "^(PASS|FAIL|OPEN|ERROR) +rtl|^ +(fail|note)" "$results/signoff.log"

python3 - "$out/report.json" <<'PYTHON'
import json
import sys

try:
    check = json.load(open(sys.argv[1]))["checks"]["rtl"]
    items = check["items"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"rtl stand-in: FAIL (no rtl check in the report: {error})")
    sys.exit(1)
judged = [item for item in items if not item["name"].startswith("pending")]
names = {item["name"] for item in judged}
missing = {"ports", "outputs", "registers", "clocks", "resets", "macros"} - names
failed = [f'{item["name"]}: {item.get("text", "")}' for item in judged if item["status"] != "pass"]
if missing:
    print(f"rtl stand-in: FAIL (items missing: {', '.join(sorted(missing))})")
    sys.exit(1)
if failed:
    print("rtl stand-in: FAIL (" + "; ".join(failed)[:600] + ")")
    sys.exit(1)
print(f"rtl stand-in: PASS ({len(judged)} items of signoff's rtl check passed on the unswapped netlist)")
PYTHON
