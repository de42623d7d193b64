..
   ===========================================================================
   place_02.rst: placement after the counter fix
   ===========================================================================

=====================================
Run place-02: counter paths removed
=====================================

1. What was run
===============

The tree with the counter fix was synthesized (115,802 cells, 26,817 um2
with memories) and placed with the same flow settings. The floorplan
script sized the core at 317.52 x 158.76 um inside a 321.84 x 163.08 um
die, for a starting utilization of 53.4% of cells and memories. 18,075
flops were swapped to scan flops and stitched into 16 chains of 112 to
1,335 flops. ``make check-flow`` and ``scripts/check_floorplan.py`` were
run on the result, and ``signoff run --early`` on the placed database.

2. Result
=========

::

    Worst setup slack at the slow corner, by capture clock (ps)
      core_clk        -25.9
      rxa_clk        1506.6
      rxb_clk        1226.8
      tx_clk         1061.6

Only the solver fails: ``u_solver.u_discrepancy`` at -25.9 ps on 43
endpoints (from the update half's discrepancy register to the
discrepancy half's operand register) and ``u_solver.u_update`` at -18.9 ps
on 4 endpoints (from the inverse pipeline). This is the plan's first
timing risk, the discrepancy pass in one cycle, and it is within the
50 ps that placement must reach. All cells are RVT.

``signoff run --early`` passed lock, placement (taps), exceptions,
constrained and sdc in both modes.

3. What failed or went unchecked
================================

``make check-flow`` fails: the enables of the transmit A and transmit B
clock gates are tied high after synthesis, because the transmit units
report themselves active in every cycle. OpenSTA passes no clock edge
through a clock gate whose enable is constant, so the flow leaves about
3,200 transmit flops untimed (4,073 unconstrained endpoints in func mode,
6,996 in shift). Their slack above is therefore unknown. The fix is in
the transmit unit: move its FIFO's write side to the free core clock and
give the region an enable that closes while the encoder is paced off.
