#!/bin/bash
# ============================================================================
# run.sh: clock gate and memory duty in the top testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/gate_duty}
test=${1:-workload}
threads=${THREADS:-3}
mkdir -p "$build"

# Design files as design.json lists them, then the bench and the probe
mapfile -t design < <(python3 -c "
import json, sys
d = json.load(open('$root/design.json'))
for f in d['files'] + d['bench']['files']:
    print('$root/' + f)
")
sources=("$root/tb/fakeram_256x64.sv" "$root/tests/xcheck/kit_cells.sv" "${design[@]}"
         "$root/tests/gate_duty/duty_counters.sv" "$root/tests/gate_duty/gate_duty_tb.sv")

# The probe reads the enables through the hierarchy, which the sign-off
# bench must not do, so it runs apart from it.
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -O1 \
     --top-module gate_duty_tb --Mdir "$build/obj" -o gate_duty "${sources[@]}" > "$build/compile.log" 2>&1; then
  tail -20 "$build/compile.log"
  echo "gate_duty: FAIL, Verilator did not build the bench"
  exit 1
fi

cd "$root"
"$build/obj/gate_duty" +test="$test" +period_ns=1 | tee "$build/$test.log"

# Closed share of each transmit gate, within the band that the
# specification's section 14.3 and the review's R18 give for line rate
status=0
grep -q "^BENCH PASS" "$build/$test.log" || { echo "gate_duty: FAIL, the bench run did not pass"; status=1; }
for gate in txa txb; do
  duty=$(awk -v key="${gate}_enable_pct" '$1 == "DUTY" && $2 == key { print $3 }' "$build/$test.log")
  if [ -z "$duty" ]; then
    echo "gate_duty: FAIL, no enable duty for $gate"
    status=1
    continue
  fi
  closed=$(awk -v d="$duty" 'BEGIN { printf "%.2f", 100 - d }')
  echo "gate_duty: $gate closed in $closed% of the measured window"
  if [ "$test" = workload ] && ! awk -v c="$closed" -v lo="${CLOSED_LOW:-29}" -v hi="${CLOSED_HIGH:-35}" \
       'BEGIN { exit !(c >= lo && c <= hi) }'; then
    echo "gate_duty: FAIL, $gate closed share $closed% outside ${CLOSED_LOW:-29} to ${CLOSED_HIGH:-35}%"
    status=1
  fi
done
# Block offers taken on the second edge wait for a passed one, and none
# may wait longer (section 14.2 of the specification)
for gate in txa txb; do
  line=$(awk -v g="$gate" '$1 == "OFFERS" && $2 == g' "$build/$test.log")
  if [ -z "$line" ]; then
    echo "gate_duty: FAIL, no block offers counted for $gate"
    status=1
    continue
  fi
  echo "gate_duty: $gate block offers taken on the first, second and a later edge: $(echo "$line" | awk '{ print $4, $6, $8 }')"
  if [ "$(echo "$line" | awk '{ print $8 }')" != 0 ]; then
    echo "gate_duty: FAIL, $gate block offers waited more than one extra edge"
    status=1
  fi
done

# Bound counters, one line per clock_gate and sram_256x64 instance
window=$(awk '$1 == "DUTY" && $2 == "window_cycles" { print $3 }' "$build/$test.log")
gates=$(grep -c "^GATE " "$build/$test.log" || true)
memories=$(grep -c "^MEMORY " "$build/$test.log" || true)
if [ "$gates" -eq 0 ] || [ "$memories" -eq 0 ]; then
  echo "gate_duty: FAIL, the bound counters reported $gates clock gates and $memories memories"
  status=1
fi
if awk -v w="$window" '($1 == "GATE" || $1 == "MEMORY") && $4 != w { exit 1 }' "$build/$test.log"; then :; else
  echo "gate_duty: FAIL, a bound counter saw a window other than the probe's $window cycles"
  status=1
fi

echo "gate_duty: clock gates over $window window cycles ($gates instances)"
awk '$1 == "GATE" { sub(/\.u_duty$/, "", $2); printf "  %-72s enable %6.2f%%  closed %6.2f%%\n", $2, $6, $8 }' "$build/$test.log"
echo "gate_duty: memories over $window window cycles ($memories instances)"
awk '$1 == "MEMORY" { sub(/\.u_duty$/, "", $2); printf "  %-72s select %6.2f%%  write %6.2f%%  read %6.2f%%\n", $2, $6, $8, $10 }' "$build/$test.log"

# The regional gates' bound counters must agree with the probe's own sums
for gate in txa txb rxa solver; do
  probe=$(awk -v key="${gate}_enable_pct" '$1 == "DUTY" && $2 == key { print $3 }' "$build/$test.log")
  bound=$(awk -v g="u_gate_$gate.u_gate.u_duty" '$1 == "GATE" && substr($2, length($2) - length(g)) == "." g { print $6 }' "$build/$test.log")
  if [ -n "$probe" ] && [ "$probe" != "$bound" ]; then
    echo "gate_duty: FAIL, $gate enable ${bound:-missing} from the bound counter, $probe from the probe"
    status=1
  fi
done

# Mean select share of the memories in each region
for group in rx_path_a:receive_a rx_path_b:receive_b solver:solver tx_path_a:transmit_a tx_path_b:transmit_b; do
  awk -v unit=".u_${group%%:*}." -v name="${group##*:}" '
    $1 == "MEMORY" && index($2, unit) { count++; select += $6; write += $8; read += $10 }
    END {
      if (count) printf "gate_duty: %-10s memories %2d  mean select %6.2f%%  write %6.2f%%  read %6.2f%%\n", name, count, select / count, write / count, read / count
      else printf "gate_duty: %-10s memories  0\n", name
    }' "$build/$test.log"
done

[ $status -eq 0 ] && echo "gate_duty: PASS"
exit $status
