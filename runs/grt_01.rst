..
   ===========================================================================
   grt_01.rst: clock trunk, trees and global route
   ===========================================================================

==========================================
Run grt-01: clock trees and global route
==========================================

1. What was run
===============

The database of run place-02 was copied to a scratch build and taken
through clock tree synthesis and global route on 6 threads (27 min for
the tree, 58 min for global route). The scripts of this run (the trunk to
the five regional gates, balance pads, clock cells on LVT, repair after a
second read of the SDC) are not committed yet, and the RTL has changed
since place-02.

2. Result
=========

Clock figures at the slow corner after the tree, with placement
parasitics, are given below (insertion from the core_clk port, skew as
latest minus earliest sink, in ps).

==========  =========  ====  =======================
Domain      Insertion  Skew  Limit
==========  =========  ====  =======================
core_clk    426.1      58.8  350 / 80 (insertion misses)
rxa_clk     150.3      8.2   350 / 80
rxb_clk     151.6      2.6   350 / 80
tx_clk      249.1      37.9  350 / 80
==========  =========  ====  =======================

The five gate outputs arrive within 11.3 ps (slow) and 15.5 ps (fast) of
one another, against 20 ps. The receive and solver gate enables close
setup and hold at both corners; the transmit gates have a tied enable.
15,948 of 17,345 core_clk flops (91.9%) are behind the gates.

Global route had no overflow on any layer, and all 1,677 reserved M7
tracks stayed obstructed. core_clk setup at the slow corner was -83.8 ps
(TNS -28,955 ps, 1,061 endpoints); hold was +16.3 ps (slow) and +15.0 ps
(fast).

3. Cause and next step
======================

Of the failing endpoints, 695 are in the two transmit units, in the
encoder's remainder update from the incoming pair (about 12 XNOR levels
at RVT), and 211 in the solver's discrepancy operands. Clock skew on these
paths is 20 to 36 ps and does not explain them. The run was stopped
before detailed routing, as the flow requires near-met timing there. The
next step is to restructure the encoder's two-symbol feedback, allow LVT
on data paths, and reach 350 ps of insertion with faster clock cells or
shallower regional trees.
