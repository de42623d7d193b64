#!/bin/bash
# ============================================================================
# run.sh: transmit decision, commit and idle timing in the top testbench
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/port_timing}
threads=${THREADS:-3}
if [ $# -gt 0 ]; then
  tests=("$@")
else
  tests=(workload config replay replay_window gate_edges)
fi
idle_tests=${IDLE_TESTS:-workload config}
mkdir -p "$build"

fail() {
  echo "port_timing: FAIL, $*"
  exit 1
}

# Bounds in ns at nominal clocks. A decided block needs four core edges
# (take, step, gearbox, FIFO write) and more than two tx_clk cycles through
# the pointer synchronizer and output register. At most 208 bits sit in the
# pair stage, gearbox and FIFO just after a step (PACE_LIMIT with the step
# in flight) and 55 in the message buffer, which is nine words. A committed
# codeword starts six core edges later (three parity pairs, its first pair,
# gearbox, FIFO write), with up to 208 bits and three pairs ahead of it.
line_period=2.844
core_period=1.0
lead_low=${LEAD_LOW:-$(awk -v l=$line_period -v c=$core_period 'BEGIN { printf "%.3f", 4 * c + 2 * l }')}
lead_high=${LEAD_HIGH:-$(awk -v l=$line_period 'BEGIN { printf "%.3f", (int((208 + 55) / 32) + 1) * l }')}
commit_low=${COMMIT_LOW:-$(awk -v l=$line_period -v c=$core_period 'BEGIN { printf "%.3f", 6 * c + 2 * l }')}
commit_high=${COMMIT_HIGH:-$(awk -v l=$line_period 'BEGIN { printf "%.3f", (int((208 + 60) / 32) + 1) * l }')}

# Build
source "$root/tests/top_probe.sh"
build_top_probe port_timing_tb "$root/tests/port_timing/port_timing_tb.sv" port_timing "$threads"

# Runs, one thread each
cd "$root"
printf '%s\n' "${tests[@]}" | xargs -P "$threads" -I{} sh -c \
  "timeout 900 '$build/obj/port_timing' +test={} +period_ns=$core_period > '$build/{}.log' 2>&1"

# Figures and bounds
python3 - "$build" "$lead_low" "$lead_high" "$commit_low" "$commit_high" "$idle_tests" "${tests[@]}" <<'EOF'
import re
import sys

build = sys.argv[1]
line_period = 2.844
lead_low, lead_high, commit_low, commit_high = (float(v) for v in sys.argv[2:6])
idle_tests = sys.argv[6].split()
tests = sys.argv[7:]
number = r"(-?[0-9]+(?:\.[0-9]+)?)"
shapes = {
    "lead": r"decided N min N max N position0 N N startup N lost N restarted N at N N mismatches N N",
    "commit": r"new N min N max N replayed N min N max N skipped N",
    "idle": r"codewords N inserted N deleted N pulses N N registers_off N",
    "causes": r"inserted near N raised N debt N missing N early N hold N alone N deleted near N raised N debt N",
    "traffic": r"payload N inserted N deleted N idle N inserted N deleted N",
    "age": r"low N N raised N N",
}
failures = []
leads = []
commits = {0: [], 1: []}


def check(condition, text):
    if not condition:
        failures.append(text)
    return condition


for test in tests:
    try:
        log = open(f"{build}/{test}.log").read().splitlines()
    except OSError:
        check(False, f"{test}: no log")
        continue
    check("BENCH PASS" in log, f"{test}: the bench run did not print BENCH PASS")
    figures = {}
    for text in log:
        if text.startswith("PORTS clocks"):
            clocks = text.split()
            if check(len(clocks) == 7, f"{test}: unparsed line: {text}") and test in idle_tests:
                nominal = all(abs(float(period) - line_period) < 1e-6 for period in clocks[2:5])
                print(f"port_timing: {test} clocks rxa {clocks[2]}, rxb {clocks[3]}, tx {clocks[4]} ns, "
                      f"{'nominal' if nominal else 'not nominal'}")
            continue
        if not text.startswith("PORTS "):
            continue
        fields = text.split()
        kind = fields[1] if len(fields) > 2 else ""
        shape = shapes.get(kind)
        match = shape and re.fullmatch(r"PORTS \w+ ([AB]) " + shape.replace("N", number), text)
        if not check(match, f"{test}: unparsed line: {text}"):
            continue
        figures[(kind, match.group(1))] = [float(v) for v in match.groups()[1:]]
    for unit in "AB":
        missing = [kind for kind in shapes if (kind, unit) not in figures]
        if not check(not missing, f"{test}: transmit {unit} printed no {' or '.join(missing)} figure"):
            continue
        lead = figures[("lead", unit)]
        commit = figures[("commit", unit)]
        idle = figures[("idle", unit)]
        causes = figures[("causes", unit)]
        traffic = figures[("traffic", unit)]
        age = figures[("age", unit)]
        port = "txa_data" if unit == "A" else "txb_data"

        # Decision lead
        decided, low, high = lead[0], lead[1], lead[2]
        check(decided > 0, f"{test}: transmit {unit} measured no decision")
        check(lead[10] == 0 and lead[11] == 0, f"{test}: transmit {unit} stream tracking disagrees with the design")
        if decided > 0:
            leads.append((low, high, decided))
            print(f"port_timing: {test} {unit} lead {int(decided)} positions, {low:.3f} to {high:.3f} ns "
                  f"before the first bit leaves {port} (position 0 {lead[3]:.3f} to {lead[4]:.3f}), "
                  f"{int(lead[5])} start-up and {int(lead[6])} flushed not counted")
            check(low >= lead_low and high <= lead_high,
                  f"{test}: transmit {unit} decision lead {low:.3f} to {high:.3f} ns outside {lead_low:.3f} to {lead_high:.3f}")

        # Commit lead
        for replay, (count, low, high) in enumerate([commit[0:3], commit[3:6]]):
            if count == 0:
                continue
            commits[replay].append((low, high, count))
            kind = "replayed" if replay else "new"
            print(f"port_timing: {test} {unit} commit {int(count)} {kind}, {low:.3f} to {high:.3f} ns "
                  f"before the first bit leaves {port}")
            check(low >= commit_low and high <= commit_high,
                  f"{test}: transmit {unit} {kind} commit lead {low:.3f} to {high:.3f} ns outside {commit_low:.3f} to {commit_high:.3f}")

        # Idle events
        if test not in idle_tests:
            continue
        codewords, inserted, deleted = idle[0], idle[1], idle[2]
        check(codewords > 0, f"{test}: transmit {unit} counted no codeword")
        check(idle[3] == inserted and idle[4] == deleted,
              f"{test}: transmit {unit} pulses {int(idle[3])}/{int(idle[4])} against {int(inserted)}/{int(deleted)} events")
        check(idle[5] == 0, f"{test}: FORWARD_DELAY or DELETE_MARGIN off its reset value in the window")
        if codewords > 0:
            print(f"port_timing: {test} {unit} idle {int(codewords)} codewords, {int(inserted)} inserted "
                  f"({inserted / codewords:.3f} per codeword), {int(deleted)} deleted ({deleted / codewords:.3f} per codeword)")
            print(f"port_timing: {test} {unit} idle inserted: {int(causes[0])} near a gap, {int(causes[1])} with the head "
                  f"raised by the gap, {int(causes[2])} under replay debt; causes {int(causes[3])} empty, "
                  f"{int(causes[4])} not due, {int(causes[5])} hold, {int(causes[6])} alone")
            print(f"port_timing: {test} {unit} idle deleted: {int(causes[7])} near a gap, {int(causes[8])} with the head "
                  f"raised by the gap, {int(causes[9])} under replay debt")
            print(f"port_timing: {test} {unit} idle {int(traffic[0])} codewords with payload {int(traffic[1])}/{int(traffic[2])}, "
                  f"{int(traffic[3])} idle codewords {int(traffic[4])}/{int(traffic[5])} (inserted/deleted)")
            print(f"port_timing: {test} {unit} head age when sent {age[1]:.1f} cycles ({int(age[0])} blocks), "
                  f"{age[3]:.1f} cycles after the transmitted gap ({int(age[2])} blocks)")

if check(leads, "no decision lead measured"):
    print(f"port_timing: FIGURE lead between {min(v[0] for v in leads):.3f} and {max(v[1] for v in leads):.3f} ns "
          f"before its first bit leaves tx_data, {int(sum(v[2] for v in leads))} positions, "
          f"derived {lead_low:.3f} to {lead_high:.3f}")
for replay, kind in ((0, "new"), (1, "replayed")):
    if check(commits[replay], f"no {kind} commit measured"):
        print(f"port_timing: FIGURE commit {kind} between {min(v[0] for v in commits[replay]):.3f} and "
              f"{max(v[1] for v in commits[replay]):.3f} ns before its first bit leaves tx_data, "
              f"{int(sum(v[2] for v in commits[replay]))} commits, derived {commit_low:.3f} to {commit_high:.3f}")
for text in failures:
    print(f"port_timing: FAIL, {text}")
if failures:
    sys.exit(1)
print("port_timing: PASS")
EOF
