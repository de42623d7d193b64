#!/usr/bin/env bash
# ============================================================================
# run.sh: spare cell check of a placed or routed database
# ============================================================================
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: tests/spares/run.sh DATABASE.odb [SPARES_USED.txt]"
    exit 2
fi
database=$(realpath -e "$1" 2> /dev/null) || { echo "spare cells check: FAIL (no database $1)"; exit 1; }
used=
if [ $# -eq 2 ]; then
    used=$(realpath -e "$2" 2> /dev/null) || { echo "spare cells check: FAIL (no list of used spares $2)"; exit 1; }
fi
cd "$(dirname "$0")/../.."
command -v openroad > /dev/null || { echo "spare cells check: FAIL (no openroad)"; exit 1; }

# A crash or a time-out fails like a failed check
output=$(timeout 600 openroad -python -no_splash -exit -threads 1 tests/spares/check_spares.py "$database" $used 2>&1)
status=$?
echo "$output" | grep -v "ORD-0039\|ORD-0030"
if [ $status -eq 0 ] && grep -qx "spare cells check: PASS" <<< "$output"; then
    exit 0
fi
grep -q "^spare cells check: FAIL" <<< "$output" || echo "spare cells check: FAIL (exit status $status)"
exit 1
