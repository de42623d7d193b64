#!/bin/bash
# ============================================================================
# run.sh: leaf clock gate checks in top-level and unit benches
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/gates}
threads=${THREADS:-3}
mode=${1:-check}
start=$(date +%s)
status=0
mkdir -p "$build"

top_tests="workload uncorrectable lock replay replay_window resets clock_stop config ppm_fast ppm_slow tx_flush gate_edges"
bypass_tests="replay replay_window resets clock_stop gate_edges workload"
events="a_stopped_access b_stopped_take c_idle_replay
        d_alone_rst_n d_alone_rxa_rst_n d_alone_rxb_rst_n d_alone_tx_rst_n
        e_first_rst_n e_first_rxa_rst_n e_first_rxb_rst_n e_first_tx_rst_n"

fail() {
  echo "gates: FAIL, $*"
  status=1
}

gates_make() {
  local target=$1
  make --no-print-directory -k -j "$threads" -f "$root/tests/gates/gates.mk" BUILD="$build" \
    TOP_TESTS="$top_tests" BYPASS_TESTS="$bypass_tests" "$target" > "$build/make_$target.log" 2>&1
}

count() {
  awk -v key="$2" '$1 == "GATES" && $2 == "COUNT" && $3 == key { print $4 }' "$1" | tail -1
}

# A build that failed leaves no binary and its log's last lines
built() {
  if [ ! -x "$build/$1/obj/top" ]; then
    fail "Verilator did not build $1"
    tail -5 "$build/$1/compile.log" 2>/dev/null | sed 's/^/    /'
    return 1
  fi
}

# Events summed over logs by source, each needed at least once
event_table() {
  local missing=0
  printf 'gates: %-20s %8s %12s %13s %8s\n' event locked gates_reset buffer_reset total
  for event in $events; do
    read -r locked directed unit total < <(awk -v key="$event" '
      $1 == "GATES" && $2 == "EVENT" && $3 == key {
        if (FILENAME ~ /\/top\//) locked += $4
        else if (FILENAME ~ /\/reset\//) directed += $4
        else unit += $4
      }
      END { print locked + 0, directed + 0, unit + 0, locked + directed + unit }' "$@")
    printf 'gates: %-20s %8d %12d %13d %8d\n' "$event" "$locked" "$directed" "$unit" "$total"
    [ "$total" -gt 0 ] || missing=$((missing + 1))
  done
  return $missing
}

# ============================================================================
# Bad inputs, each of which must fail its check
# ============================================================================

if [ "$mode" = faults ]; then
  rm -f "$build"/faults/*/run.log
  gates_make faults
  expect_fail() {
    local name=$1 pattern=$2
    local log=$build/faults/$name/run.log
    if [ ! -s "$log" ]; then
      fail "bad input $name gave no result"
    elif grep -q -- "$pattern" "$log"; then
      echo "gates: bad input $name caught: $(grep -m1 -- "$pattern" "$log")"
    else
      fail "bad input $name was not caught"
    fi
  }
  expect_fail syndrome_enable "^syndrome_gate: FAIL, [0-9]* mismatches"
  expect_fail buffer_enable "^buffer_gate: FAIL, [0-9]* mismatches"
  expect_fail correction_enable "^correction_gate: FAIL, [0-9]* mismatches"
  expect_fail kit_model "was written"
  expect_fail kit_model "^gates_reset: FAIL"
  expect_fail idle_take "unknown word of an idle edge"
  expect_fail idle_take "^buffer_reset: FAIL"
  expect_fail icg_latch "gated edges at a clock edge with the enable 0"
  expect_fail icg_latch "^GATES CHECK FAIL"

  # The workload run alone misses events that the full set needs
  if [ -s "$build/top/workload.log" ]; then
    if event_table "$build/top/workload.log" > "$build/faults/events.txt"; then
      fail "the event check passed on the workload run alone"
    else
      echo "gates: bad input events caught: $(grep -c ' 0$' "$build/faults/events.txt") events missing from the workload run alone"
      sed 's/^gates:/    /' "$build/faults/events.txt"
    fi
  else
    fail "no workload log for the event check, run tests/gates/run.sh first"
  fi
  echo "gates: bad inputs done in $(( $(date +%s) - start )) s"
  exit $status
fi

# ============================================================================
# Builds and runs
# ============================================================================

for folder in top bypass reset replay_banks buffer_reset syndrome_gate buffer_gate correction_gate; do
  find "$build/$folder" -maxdepth 1 -name '*.log' ! -name compile.log -delete 2>/dev/null
done
gates_make all

# ============================================================================
# Top-level runs on the kit's read behaviour
# ============================================================================

if built top; then
  for test in $top_tests; do
    log=$build/top/$test.log
    if [ ! -s "$log" ]; then
      fail "no result from top-level run $test"
    elif grep -q "^BENCH PASS" "$log" && grep -q "^GATES CHECK PASS" "$log"; then
      echo "gates: top $test PASS ($(count "$log" memory_edges_checked) memory edges, $(count "$log" takes) takes checked)"
    else
      fail "top-level run $test: $(grep -m1 '^BENCH' "$log"), $(grep -m1 '^GATES CHECK' "$log")"
      grep -m5 "^ERROR\|^GATES ERROR" "$log" | sed 's/^/    /'
    fi
  done
fi

# ============================================================================
# Bypassed memory gates
# ============================================================================

# The clock check must flag the memory edges without a select. The bench
# and the data checks show whether the kit's read behaviour breaks the design.
if built bypass; then
  broken=0
  for test in $bypass_tests; do
    log=$build/bypass/$test.log
    if [ ! -s "$log" ] || ! grep -q "^GATES CHECK" "$log"; then
      fail "no result from bypass run $test"
      continue
    fi
    clock=$(count "$log" clock_errors)
    data=$(count "$log" data_errors)
    bench=$(grep -m1 "^BENCH" "$log" || echo "BENCH none")
    echo "gates: bypass $test: $clock memory clock edges without a select flagged, $data data errors, $bench"
    [ "${clock:-0}" -gt 0 ] || fail "bypass run $test: the clock check flagged no ungated memory edge"
    if [ "$bench" != "BENCH PASS" ] || [ "${data:-0}" -gt 0 ]; then
      broken=1
    fi
  done
  if [ $broken -eq 0 ]; then
    echo "gates: bypass: the kit's read behaviour does not break the design without the gate"
  else
    echo "gates: bypass: the kit's read behaviour breaks the design without the gate"
  fi
fi

# ============================================================================
# Directed runs and unit benches
# ============================================================================

for bench in reset buffer_reset syndrome_gate buffer_gate correction_gate; do
  built "$bench" || continue
  log=$build/$bench/run.log
  name=$bench
  [ "$bench" = reset ] && name=gates_reset
  grep "^$name: " "$log" 2>/dev/null | grep -v ": PASS$\|: FAIL" | sed 's/^/gates: /'
  if ! grep -q "^$name: PASS" "$log" 2>/dev/null; then
    fail "$name: $(grep -m1 "^$name: FAIL" "$log" 2>/dev/null || echo 'no result')"
    grep -m5 "ERROR" "$log" 2>/dev/null | sed 's/^/    /'
  elif grep -q "^GATES CHECK" "$log" && ! grep -q "^GATES CHECK PASS" "$log"; then
    fail "$name: $(grep -m1 '^GATES CHECK' "$log")"
    grep -m5 "^GATES ERROR" "$log" | sed 's/^/    /'
  else
    echo "gates: $name PASS"
  fi
done

# ============================================================================
# Replays from every retransmit memory
# ============================================================================

if built replay_banks; then
  log=$build/replay_banks/run.log
  grep "^REPLAYS" "$log" 2>/dev/null | sed 's/^REPLAYS/gates: replay_banks/'
  if ! grep -q "^BENCH PASS" "$log" 2>/dev/null; then
    fail "replay_banks: $(grep -m1 '^BENCH' "$log" 2>/dev/null || echo 'no result')"
    grep -m5 "^ERROR" "$log" 2>/dev/null | sed 's/^/    /'
  elif ! grep -q "^GATES CHECK PASS" "$log"; then
    fail "replay_banks: $(grep -m1 '^GATES CHECK' "$log" || echo 'no gate check result')"
    grep -m5 "^GATES ERROR" "$log" | sed 's/^/    /'
  else
    echo "gates: replay_banks PASS ($(count "$log" memory_edges_checked) memory edges, $(count "$log" takes) takes checked)"
  fi
fi

# ============================================================================
# Events
# ============================================================================

logs=()
for test in $top_tests; do
  logs+=("$build/top/$test.log")
done
logs+=("$build/reset/run.log" "$build/buffer_reset/run.log")
existing=()
for log in "${logs[@]}"; do
  [ -s "$log" ] && existing+=("$log")
done
if [ ${#existing[@]} -ne ${#logs[@]} ]; then
  fail "$(( ${#logs[@]} - ${#existing[@]} )) runs left no log for the event count"
fi
if [ ${#existing[@]} -gt 0 ]; then
  event_table "${existing[@]}" || fail "an event did not occur in any run"
fi

elapsed=$(( $(date +%s) - start ))
if [ $status -eq 0 ]; then
  echo "gates: PASS in $elapsed s"
else
  echo "gates: FAIL in $elapsed s"
fi
exit $status
