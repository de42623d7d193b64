..
   ===========================================================================
   place_01.rst: first placed run, counter paths
   ===========================================================================

=================================
Run place-01: first placement
=================================

1. What was run
===============

The whole design was synthesized (121,363 cells, 26,970 um2 with the 16
memories, 17,135 flops) and taken through floorplan, scan swap and
stitching, global and detailed placement with ``make place`` on 8
threads. Global placement alone took 688 s at a target density of 0.6.

2. Result
=========

The flow's report after detailed placement gave the figures below.

::

    detailed place report_tns     tns max -4909.99
    detailed place report_wns     wns max -109.98
    core_clk period_min = 1109.98 fmax = 900.92

The failing endpoints by unit were:

==========================  ========  ======  =========
Unit                        Worst ps  Count   TNS ps
==========================  ========  ======  =========
u_config.u_corrected_b      -110.0    30      -2,834
u_config.u_corrected_a      -39.4     28      -707
u_solver.u_discrepancy      -32.1     114     -1,238
u_solver.u_update           -9.9      7       -42
u_solver.u_inverse          -3.6      3       -5
==========================  ========  ======  =========

3. Cause and fix
================

The worst path started at ``corrected_pulse`` in the correction unit of
direction B, crossed the die to the configuration unit on the west side,
and then rippled through the 32-bit carry chain and saturation of the
CORRECTED_B counter. Direction A's counter failed on the carry chain
alone. The counter events are now registered beside the counters, and the
upper 24 bits take an increment that is prepared a cycle ahead, because a
carry out of the low byte needs at least 128 events (commit 009d680). The
solver paths were left for the next run, since they were within the 50 ps
that placement must reach.
