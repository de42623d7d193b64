..
   ===========================================================================
   route_03.rst: full rebuild to GDS and sign-off run
   ===========================================================================

======================================================
Run route-03: clean rebuild, GDS and full sign-off run
======================================================

1. What was run
===============

``make signoff NUM_CORES=12`` from an empty build folder on the flow of
commit 1970358 (synthesis that keeps register names, scan port buffers,
output hold delays and test input trees ahead of the clock tree). It took
4 h 44 min: synthesis 12 min, placement 18 min, clock tree 13 min, global
route 21 min, detailed route 2 h 1 min (peak 44.6 GB), final report and
GDS 13 min, then the sign-off run (about 70 min, out folder
build/signoff/full) and the own checks (15 min, build/checks).

2. Flow figures
===============

The flow's own slack (ps, core_clk, fast corner for hold) by stage:

=================  =======  ========  ======  ========  =====
Stage              WNS      TNS       Hold    Overflow  DRC
=================  =======  ========  ======  ========  =====
Clock tree         +1.2     0.0       +14.8   \-        \-
Global route       +0.4     0.0       +15.0   0         \-
Routed, extracted  -3.1     -6.6      +2.8    \-        0
=================  =======  ========  ======  ========  =====

Synthesis gave 116,584 cells (26,790 um2 with memories). The clock tree
step added 3,530 hold buffers and global route 309. Detailed routing
converged from 32,670 violations after the first pass to 3,481 after the
second and none after the 4th guides pass; no antenna violation was found.

3. Sign-off
===========

``signoff run signoff/repeater_pcs.toml``: SIGNOFF FAIL, 24 groups
passed, failed rtl, slack and electrical, open clocks and record. Against
route-01:

==========================  ==============================  ==============================
Check                       route-01                        route-03
==========================  ==============================  ==============================
rtl registers               3,765 of 17,817 differ          pass (failed only on its stale
                                                            pending row)
setup func SS               -6.5 ps, 4 endpoints            -3.1 ps, 3 of 37,485
hold shift                  -168 ps, 99 endpoints           met (worst +1.3 ps at FF)
output hold shift           -13.5 ps, 29 outputs            met
hold func                   met                             met (worst +2.8 ps at FF)
slew (electrical)           90 pins, worst 1.905 ns         17 pins, worst 361.9 ps
port buffers                16 scan ports unbuffered        pass
clock pin slew at TT        27 pins, worst 136.7 ps         69 pins, worst 99.8 ps
DRC, LVS, routing, IR       pass                            pass
==========================  ==============================  ==============================

The 17 slew misses are 15 loads of one BUFx5 (net14420) that placement
repair put on the core reset tree after the reset synchronizer's output
gate, with 54 loads, and the rxb clock mux's scan_clk input, on the
scan_clk port buffer's net. Both were under the limit with global-route
parasitics and grew past it once routed; the flow repairs slew last at
global route, with no margin.

The setup misses are three paths in the transmit B block queue
(head_index[0] to second[108] the worst). The flow read the same -3.1 ps
after routing.

Four pending rows (port buffers, shift hold, shift output hold, rtl
registers) had nothing left under them, and the command failed them for
that reason; they are removed.

4. Own checks
=============

``make own-checks`` on the routed database (scripts/clock_report.py at
both corners, the M7 reservation, layout figures, scan shift through
every chain, four-state reset check):

==========================  ==================  ==================
Figure                      route-01            route-03
==========================  ==================  ==================
core_clk insertion, SS      426.5 ps            409.7 ps (miss)
core_clk skew, SS           68.7 ps             55.9 ps
gate output spread, SS/FF   37.6 / 14.3 ps      18.8 / 17.5 ps
rx/tx clock insertion, SS   \-                  130.7 / 129.7 / 205.3 ps
gated share of core_clk     91.7%               91.7%
utilization                 58%                 57.2%
SLVT share                  0%                  0% (LVT 5.9%)
M7 reserved tracks          1,677 free          1,677 free
scan shift                  all chains pass     all 16 chains pass
four-state reset check      pass                pass
==========================  ==================  ==================

``make own-checks`` exits with an error because of the insertion miss.

5. Setup ECO by threshold voltage swap (eco-vt-01)
==================================================

flow/eco/eco_vt.tcl (``make eco-vt``) repairs setup on the routed
database with repair_timing limited to VT swaps, which keep every
outline and pin. It swapped 28 cells to LVT, and its own timing read
setup +8.7 ps. ``signoff run --only slack`` on its GDS then failed hold
at FF by 3.5 ps on a scan path that none of the swaps touches
(u_tx_path_b decided[5] to a transmit A queue flop's SI). Its SPEF holds
73 fewer nets than route-03's (118,065 against 118,138): the swaps were
made with the global router's incremental mode open, which the swap
needs to avoid a crash, and the swapped cells' nets lost their wires.
The result is not used; the stage has to keep the wires before it can
be signed off.

6. Not run
==========

Excerpts of the reports named above are in runs/reports/route_03/.

No run was recorded with ``--record``, since the run has misses. The
antenna check is not applicable in the command for this kit.
