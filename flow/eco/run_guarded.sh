#!/bin/bash
# ============================================================================
# run_guarded.sh: run a command with a floor on available memory
# ============================================================================

# Usage: run_guarded.sh FLOOR_GB COMMAND [ARGUMENTS]
# The command runs in a process group of its own, which is stopped whole
# once MemAvailable falls under the floor.

floor_gb=$1
shift
floor_kb=$(( floor_gb * 1024 * 1024 ))

setsid "$@" &
leader=$!

while kill -0 "$leader" 2>/dev/null; do
    available_kb=$(awk '/^MemAvailable:/ {print $2}' /proc/meminfo)
    if [ "$available_kb" -lt "$floor_kb" ]; then
        echo "run_guarded: $(( available_kb / 1024 )) MB available, under $floor_gb GB: stopping process group $leader" >&2
        kill -TERM -- "-$leader" 2>/dev/null
        sleep 10
        kill -KILL -- "-$leader" 2>/dev/null
        wait "$leader"
        exit 137
    fi
    sleep 5
done

wait "$leader"
