#!/bin/sh
# ============================================================================
# run.sh: build and check the two Murphi models
# ============================================================================

set -eu

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-$source_dir/../../build/model/murphi}
mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)
failures=0

# check NAME EXPECTED: verify $build_dir/NAME.m, EXPECTED is pass or fail
check() {
    name=$1
    expected=$2
    rumur --quiet --threads 2 --output "$build_dir/$name.c" "$build_dir/$name.m"
    cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread
    if timeout 300 "$build_dir/$name" > "$build_dir/$name.log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    states=$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' "$build_dir/$name.log" | tail -1)
    reason=$(awk '/error trace for the error/ {found = 1; next} found && NF {sub(/^[ \t]+/, ""); print; exit}' \
        "$build_dir/$name.log")
    printf '%-36s %-4s (expected %s)  %s\n' "$name" "$result" "$expected" "$states"
    if [ "$result" = fail ] && [ -n "$reason" ]; then
        printf '    %s\n' "$reason"
    fi
    if [ "$result" != "$expected" ]; then
        failures=$((failures + 1))
    fi
}

# Models as written
cp "$source_dir/replay_messages.m" "$build_dir/replay_messages.m"
cp "$source_dir/transmit_pipeline.m" "$build_dir/transmit_pipeline.m"
check replay_messages pass
check transmit_pipeline pass

# Variants that break one stated rule, each of which must be caught
sed 's/< new_count;/<= new_count;/' \
    "$source_dir/replay_messages.m" > "$build_dir/replay_window_too_wide.m"
check replay_window_too_wide fail

sed '/reverse_run := reverse_run + 1;/{n;d;}' \
    "$source_dir/replay_messages.m" > "$build_dir/replay_parser_keeps_message.m"
check replay_parser_keeps_message fail

sed 's/SAME_CYCLE_BYPASS : true;/SAME_CYCLE_BYPASS : false;/' \
    "$source_dir/transmit_pipeline.m" > "$build_dir/transmit_table_without_bypass.m"
check transmit_table_without_bypass fail

sed 's/LIMIT          : 5;/LIMIT          : 6;/' \
    "$source_dir/transmit_pipeline.m" > "$build_dir/transmit_six_outstanding.m"
check transmit_six_outstanding fail

sed 's/STEADY_SLOTS   : 2;/STEADY_SLOTS   : 3;/' \
    "$source_dir/transmit_pipeline.m" > "$build_dir/transmit_four_steady_slots.m"
check transmit_four_steady_slots fail

exit "$failures"
