..
   ===========================================================================
   place_03.rst: placement of the frozen RTL with LVT data cells
   ===========================================================================

====================================================
Run place-03: frozen RTL, RVT and LVT, pins on track
====================================================

1. What was run
===============

The RTL of commit e145461 (the transmit encoder's two-step update in closed
form) was synthesized with RVT and LVT cells (ASAP7_USE_VT = RVT LVT) and
placed on 12 threads: synthesis 10 min, floorplan 3 min, global placement
13 min, resizing and detailed placement 5 min. The floorplan script now
puts each pin on a track of its layer, and the chain stitcher keeps every
bit synchronizer's first stage off the chain ends by name as well as by
structure. ``make check-flow``, ``make early`` and ``make place-report``
were run on the result.

2. Result
=========

Synthesis gave 116,279 cells and 26,781 um2 with the memories (12,700 LVT
cells). The die stays at 321.84 x 163.08 um (53.6% at the start).

::

    Worst setup slack at the slow corner, by capture clock (ps)
      core_clk         -9.7
      rxa_clk        1497.8
      rxb_clk        1227.0
      tx_clk         1052.6

The only failing endpoints are eight in the receive A correction unit,
from the solver's phase register, for -66.6 ps of TNS. The table compares
the run with place-02.

============================  =========  =========
Figure                        place-02   place-03
============================  =========  =========
core_clk WNS, ps              -25.9      -9.7
core_clk TNS, ps              -454       -66.6
Logic cells after placement   \-         111,350
LVT cells                     0          5,998
Chains                        16         16
============================  =========  =========

``make check-flow`` passed (16 chains of 112 to 1,343 flops, 18,189 in
all) and ``signoff run --early`` passed lock, placement, constrained,
exceptions and sdc.

3. What failed or went unchecked
================================

The transmit regions are still untimed in the flow before the clock tree:
4,125 endpoints in func mode sit behind the two gates whose enable is
tied. Timed with the enables set to don't-care, the placed database shows
the transmit encoder at -352 ps. The cause is not the encoder's logic but
its 340-flop load enable, which the placement's design repair buffered as
a chain of five BUFx5 without timing (from ``pair_valid`` through
``place11717`` to ``place11713``). The repair after the clock tree, which
sees those paths, removed it (setup +0.1 ps at the end of that repair, run
route-01).
