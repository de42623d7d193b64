# ============================================================================
# latency.py: port-to-port latency budget and solver cycle count
# ============================================================================

import math

# ----------------------------------------------------------------------------
# Clocks and line
# ----------------------------------------------------------------------------

CORE_PERIOD_NS  = 1.0
PMA_PERIOD_NS   = 1000.0 / 351.5625
CODEWORD_NS     = 320.0
CODEWORD_BITS   = 3600
BIT_NS          = CODEWORD_NS / CODEWORD_BITS
LATENCY_LIMIT_NS = 560.0

# ----------------------------------------------------------------------------
# Unit cycle counts, to be confirmed against the RTL
# ----------------------------------------------------------------------------

# Receive unit (rx cycles, then core cycles)
RX_FIFO_WRITE_CYCLES     = 1
RX_SYNC_CYCLES           = 2
RX_PHASE_CYCLES          = 1
RX_FIFO_READ_CYCLES      = 1
GEARBOX_CYCLES           = 2
DESCRAMBLER_CYCLES       = 1
PAIR_REGISTER_CYCLES     = 1

# Syndrome unit and hand-off
SYNDROME_CYCLES          = 1
HANDOFF_CYCLES           = 1
SOLVER_INPUT_CYCLES      = 1

# Key solver
SOLVER_MULTIPLIERS       = 36
ITERATIONS               = 34
ITERATION_CYCLES         = 2
FALLBACK_ITERATION_CYCLES = 3
EVALUATOR_TERMS          = 17
EVALUATOR_PIPELINE_CYCLES = 3
LOAD_CYCLES              = 1
UNLOAD_CYCLES            = 2

# Correction unit
CODE_POSITIONS           = 360
SCAN_POSITIONS_PER_CYCLE = 8
SCAN_PIPELINE_CYCLES     = 2

# Block stream across the die
CROSSING_STAGES          = 2

# Transmit unit (core cycles, then tx cycles)
OAM_AND_PARITY_BITS      = 350
BLOCK_BITS               = 65
ENCODER_CYCLES           = 1
SCRAMBLER_CYCLES         = 1
TX_FIFO_WRITE_CYCLES     = 1
TX_SYNC_CYCLES           = 2
TX_PHASE_CYCLES          = 1
OUTPUT_REGISTER_CYCLES   = 1

# Budget rows, in ns
BUDGET = [
    11.0,
    320.0,
    3.0,
    83.0,
    47.0,
    2.0,
    36.9,
    14.0,
]


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

def evaluator_products():
    """Products of Omega_0 to Omega_16, Lambda_0 = 1 included."""
    return sum(i + 1 for i in range(EVALUATOR_TERMS))


def solve_cycles(iteration_cycles=ITERATION_CYCLES):
    # Each direction owns one half of the array in every cycle.
    per_cycle = SOLVER_MULTIPLIERS // 2
    evaluator = math.ceil(evaluator_products() / per_cycle) + EVALUATOR_PIPELINE_CYCLES
    return LOAD_CYCLES + ITERATIONS * iteration_cycles + evaluator + UNLOAD_CYCLES


# ----------------------------------------------------------------------------
# Latency rows
# ----------------------------------------------------------------------------

def rows():
    receive_core = (RX_SYNC_CYCLES + RX_PHASE_CYCLES + RX_FIFO_READ_CYCLES
                    + GEARBOX_CYCLES + DESCRAMBLER_CYCLES + PAIR_REGISTER_CYCLES)
    transmit_core = ENCODER_CYCLES + SCRAMBLER_CYCLES + TX_FIFO_WRITE_CYCLES
    transmit_tx = TX_SYNC_CYCLES + TX_PHASE_CYCLES + OUTPUT_REGISTER_CYCLES
    scan = math.ceil(CODE_POSITIONS / SCAN_POSITIONS_PER_CYCLE) + SCAN_PIPELINE_CYCLES
    return [
        ("Receive FIFO, gearbox and descrambler",
         RX_FIFO_WRITE_CYCLES * PMA_PERIOD_NS + receive_core * CORE_PERIOD_NS),
        ("Rest of the codeword on the line", CODEWORD_NS),
        ("Last syndrome and hand-off",
         (SYNDROME_CYCLES + HANDOFF_CYCLES + SOLVER_INPUT_CYCLES) * CORE_PERIOD_NS),
        ("Solve, %d cycles" % solve_cycles(), solve_cycles() * CORE_PERIOD_NS),
        ("Root scan, %d cycles" % scan, scan * CORE_PERIOD_NS),
        ("Crossing to the transmit unit", CROSSING_STAGES * CORE_PERIOD_NS),
        ("Transmit frame phase", (OAM_AND_PARITY_BITS + BLOCK_BITS) * BIT_NS),
        ("Encoder, scrambler, FIFO, output register",
         transmit_core * CORE_PERIOD_NS + transmit_tx * PMA_PERIOD_NS),
    ]


def forward_delay_range(table):
    """FORWARD_DELAY in core cycles from the codeword stamp.

    The lower end makes block 0 present when it is due, and the upper end
    keeps the latency within the limit.
    """
    values = [value for _, value in table]
    earliest = math.ceil(sum(values[1:6]) / CORE_PERIOD_NS)
    fixed = values[0] + values[6] + values[7]
    latest = math.floor((LATENCY_LIMIT_NS - fixed) / CORE_PERIOD_NS)
    return earliest, latest


def main():
    table = rows()
    print("%-44s %9s %9s %9s" % ("Step", "model ns", "budget", "diff ns"))
    for (step, value), budget in zip(table, BUDGET):
        print("%-44s %9.2f %9.2f %+9.2f" % (step, value, budget, value - budget))
    total = sum(value for _, value in table)
    print("%-44s %9.2f %9.2f %+9.2f" % ("Total", total, sum(BUDGET), total - sum(BUDGET)))
    print("%-44s %9.2f" % ("Margin to %.0f ns" % LATENCY_LIMIT_NS, LATENCY_LIMIT_NS - total))
    print()

    fallback = solve_cycles(FALLBACK_ITERATION_CYCLES)
    print("Solve with %d multipliers: %d cycles (%d iterations x %d, evaluator %d products, "
          "load %d, unload %d)" % (SOLVER_MULTIPLIERS, solve_cycles(), ITERATIONS,
                                   ITERATION_CYCLES, evaluator_products(), LOAD_CYCLES,
                                   UNLOAD_CYCLES))
    print("Solve with a two-cycle discrepancy pass: %d cycles, margin %.2f ns"
          % (fallback, LATENCY_LIMIT_NS - total - (fallback - solve_cycles()) * CORE_PERIOD_NS))
    earliest, latest = forward_delay_range(table)
    print("FORWARD_DELAY: %d to %d core cycles" % (earliest, latest))


if __name__ == "__main__":
    main()
