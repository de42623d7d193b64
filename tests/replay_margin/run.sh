#!/bin/bash
# ============================================================================
# run.sh: replay benches over a sweep of core_clk periods
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/replay_margin}
periods=${PERIODS:-"0.970 0.975 0.980 0.985 0.990 0.995 1.000 1.005 1.010 1.015 1.020 1.025 1.030"}
transmit_ppm=${TX_PPM:-"0 100 -100"}
jobs=${JOBS:-2}
limit=${SIM_TIMEOUT:-1200}
start=$(date +%s)
mkdir -p "$build/copies"
cd "$root" || exit 1

fail() {
  echo "replay_margin: FAIL, $*"
  exit 1
}

# ============================================================================
# Bench copies
# ============================================================================

# +tx_ppm=N and the unit bench's +ppm=N run tx_clk N ppm fast. The banks
# bench moves to a femtosecond grid, because at 1 ps the half periods of
# 0.005 ns steps and of 100 ppm round away.
patch() {
  local source=$1 copy=$2 marks=$3
  shift 3
  [ -s "$source" ] || fail "no bench $source"
  sed "$@" "$source" > "$copy"
  [ "$(grep -c '// replay_margin' "$copy")" -eq "$marks" ] || fail "$source has changed, its copy is not as expected"
}

patch tb/repeater_pcs_tb.sv "$build/copies/repeater_pcs_tb.sv" 1 \
  -e '/^  function automatic void configure_run();$/a\    real tx_ppm; // replay_margin\n    if ($value$plusargs("tx_ppm=%f", tx_ppm)) line_period[2] = LINE_PERIOD * (1.0 - tx_ppm * 1.0e-6);'

patch tests/gates/replay_banks_tb.sv "$build/copies/replay_banks_tb.sv" 4 \
  -e 's/^  timeprecision 1ps;$/  timeprecision 1fs; \/\/ replay_margin/' \
  -e '/^  realtime core_rise;$/a\  function automatic real tx_scale(); // replay_margin\n    real ppm;\n    if (!$value$plusargs("tx_ppm=%f", ppm)) ppm = 0.0;\n    return 1.0 - ppm * 1.0e-6;\n  endfunction' \
  -e 's|^    forever #(LINE_PERIOD / 2.0) tx_clk = ~tx_clk;$|    forever #(LINE_PERIOD * tx_scale() / 2.0) tx_clk = ~tx_clk; // replay_margin|' \
  -e 's|^    tx_codeword_time = 112.5 \* LINE_PERIOD;$|    tx_codeword_time = 112.5 * LINE_PERIOD * tx_scale(); // replay_margin|'

patch tests/unit/transmit/tb_transmit_path.sv "$build/copies/tb_transmit_path.sv" 1 \
  -e 's|^  always #0.5 clk = ~clk;$|  real core_period; // replay_margin\n  initial begin\n    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;\n    forever #(core_period / 2.0) clk = ~clk;\n  end|'

# ============================================================================
# Builds
# ============================================================================

design=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json not read"
lines="tb/bench_line_pkg.sv tb/bench_board_pkg.sv tb/far_end.sv tb/line_monitor.sv"
transmit_rtl="rtl/gf_pkg.sv rtl/bit_sync.sv rtl/async_fifo.sv rtl/clock_gate.sv rtl/sram_256x64.sv
  rtl/transmit_block_queue.sv rtl/transmit_block_select.sv rtl/transmit_replay_control.sv rtl/transmit_encoder.sv
  rtl/transmit_scrambler.sv rtl/transmit_gearbox.sv rtl/transmit_unit.sv rtl/retransmit_buffer.sv
  rtl/transmit_path.sv rtl/register_slice.sv rtl/block_crossing.sv tb/fakeram_256x64.sv tests/xcheck/kit_cells.sv"
verilator="verilator --binary --timing -j 2 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-COMBDLY -Wno-SPECIFYIGN"

build_bench() {
  local name=$1
  shift
  mkdir -p "$build/$name"
  echo "replay_margin: building $name"
  $verilator -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$build/$name" -o bench "$@" \
    > "$build/$name/compile.log" 2>&1
  [ -x "$build/$name/bench" ] || { tail -5 "$build/$name/compile.log"; fail "Verilator did not build $name"; }
}

# Top-level bench as sign-off builds it, banks bench as make gates does
build_bench top --timescale 1ns/1ps --top-module repeater_pcs_tb \
  tb/fakeram_256x64.sv tests/xcheck/kit_cells.sv $design $lines "$build/copies/repeater_pcs_tb.sv"
build_bench banks --timescale 1ns/1ps --top-module replay_banks_tb \
  tests/gates/fakeram_256x64.sv tests/xcheck/kit_cells.sv tests/gates/gate_checks.sv $design $lines \
  "$build/copies/replay_banks_tb.sv" tests/gates/unit_binds.sv tests/gates/top_binds.sv
build_bench unit --timescale 1ns/1fs --top-module tb_transmit_path $transmit_rtl "$build/copies/tb_transmit_path.sv"
build_bench unit_gate --timescale 1ns/1fs -DGATE_IN_LOOP --top-module tb_transmit_path $transmit_rtl \
  rtl/region_gate.sv "$build/copies/tb_transmit_path.sv"

# ============================================================================
# Runs
# ============================================================================

# Case name, binary and plusargs
cases="top/replay|top|+test=replay
top/replay_window|top|+test=replay_window
top/gate_edges|top|+test=gate_edges
replay_banks|banks|
unit/replay|unit|+test=replay
unit_gate/replay|unit_gate|+test=replay
unit_gate/closed_offers|unit_gate|+test=replay +closed_offers"

rm -rf "$build/logs"
mkdir -p "$build/logs"
while IFS='|' read -r name binary arguments; do
  for ppm in $transmit_ppm; do
    for period in $periods; do
      case $binary in
        unit*) tx="+ppm=$ppm" ;;
        *) tx="+tx_ppm=$ppm" ;;
      esac
      echo "$build/logs/${name//\//.}_${ppm}_$period.log $build/$binary/bench $arguments $tx +period_ns=$period"
    done
  done
done <<< "$cases" > "$build/commands.txt"

echo "replay_margin: $(wc -l < "$build/commands.txt") runs, $jobs at a time"
xargs -P "$jobs" -L 1 sh -c 'log=$0; timeout '"$limit"' "$@" > "$log" 2>&1; echo "exit $?" >> "$log"' \
  < "$build/commands.txt"

# ============================================================================
# Results
# ============================================================================

# A run passes on its bench's own verdict. One that printed none could not run.
verdict() {
  local log=$1
  if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL\|^GATES CHECK FAIL" "$log" \
     && { [[ $log != */replay_banks_* ]] || grep -q "^GATES CHECK PASS" "$log"; }; then
    echo PASS
  elif grep -q "^BENCH FAIL\|^GATES CHECK FAIL\|transmit path bench failed\|bench timeout" "$log"; then
    echo FAIL
  else
    echo NONE
  fi
}

status=0
: > "$build/results.txt"
while IFS='|' read -r name binary arguments; do
  for ppm in $transmit_ppm; do
    for period in $periods; do
      log=$build/logs/${name//\//.}_${ppm}_$period.log
      result=$(verdict "$log")
      printf 'replay_margin: %-24s tx %+4d ppm  %s ns  %s\n' "$name" "$ppm" "$period" "$result" | tee -a "$build/results.txt"
      if [ "$result" = NONE ]; then
        status=1
        tail -3 "$log" | sed 's/^/    /'
      fi
    done
  done
done <<< "$cases"

# Edges of the passing range, walked out from the nominal 1.000 ns
echo "replay_margin: passing range around 1.000 ns"
while IFS='|' read -r name binary arguments; do
  for ppm in $transmit_ppm; do
    passed=$(grep "^replay_margin: $name  *tx $(printf '%+4d' "$ppm") ppm " "$build/results.txt" | awk '{ print $6, $8 }')
    largest=$(echo "$passed" | awk '$1 >= 1.0 { if ($2 != "PASS") exit; last = $1 } END { print last ? last " ns" : "none" }')
    smallest=$(echo "$passed" | sort -r | awk '$1 <= 1.0 { if ($2 != "PASS") exit; last = $1 } END { print last ? last " ns" : "none" }')
    printf 'replay_margin: %-24s tx %+4d ppm  smallest %s  largest %s\n' "$name" "$ppm" "$smallest" "$largest"
  done
done <<< "$cases"

echo "replay_margin: done in $(( $(date +%s) - start )) s"
exit $status
