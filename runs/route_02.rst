..
   ===========================================================================
   route_02.rst: the flow with new synthesis and pre-route test fixes
   ===========================================================================

=================================================================
Runs route-02a and route-02b: new synthesis, fixes before routing
=================================================================

1. Why
======

The ECO attempts eco-01 to eco-04 (eco_03.rst) showed that rerouting the
routed block after an edit costs more than a full detailed route and
stops on pins without access points. The fixes that the ECO carried were
therefore moved into the flow ahead of the clock tree, and the synthesis
was changed so that the rtl check can match every flop to its RTL name.

2. Route-02a: synthesis that keeps register names
==================================================

``make grt`` in its own work folder with 4 threads: the flow of commit
6d84040 with the synthesis script of commit 4f50aca.

* Synthesis: 116,584 cells, 26,790.2 um2 with memories (route-01's
  netlist: 116,279 and 26,781). No flop is left with a numbered name.
* ``signoff run --only rtl`` on that synthesized netlist: registers
  passed, 18,225 of 18,289 next states proved, the other 64 matched in
  64 random runs of 20,000 cycles with no difference.
* Global route: setup at SS +0.8 ps, hold at FF +15.0 ps, overflow 0;
  the clock tree step added 3,642 hold buffers.
* scripts/clock_report.py on 5_1_grt.odb: core_clk insertion 473.5 ps,
  skew 61.8 ps, gate output spread 47.3 ps, so the clock tree targets
  (350 ps, 20 ps) stay missed.

3. Route-02b: port buffers, output hold delays and test input trees
===================================================================

Same flow with commit 1970358, 12 threads. The global placement hook
buffered 17 scan ports (scan_clk and 16 scan_in) and put 64 hold delay
cells ahead of the transmit data port buffers. The machine was shut
down while the clock tree step ran; no later figure exists.

4. Not run
==========

No sign-off run was made on either; route-03 takes the same flow through
detailed routing and the full sign-off.
