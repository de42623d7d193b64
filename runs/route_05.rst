..
   ===========================================================================
   route_05.rst: first layout of the transmit gate change
   ===========================================================================

========================================================
Run route-05: transmit gates that close, rebuilt to GDS
========================================================

1. What was run
===============

Run route-05 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a
clean clone of commit 9e4cdf0, with an empty build folder. It is the first
layout of the RTL whose transmit A and B gates close between pacing steps
(*repeater_pcs: Specification*, section 14.2), and the first full run
with the ECO stage inside ``make signoff``. The flow is that of route-04
with the ECO's hold margin raised from 0 to 5 ps.

The target ran from synthesis through the ECO stage's GDS and its timing
table in 4 h 18 min 40 s. It was then stopped during ``view-files`` by a
watcher script that was meant to stop only the sign-off step inside the
target (the committed views were still route-04's, so the rebuilt check
could only fail there), and that matched the recipe's shell instead. The
remaining steps were run on the same build folder as separate commands:
``make -j6 view-files``, the new LEF and Liberty views committed in views/
(commit 3bcf4c9), ``make own-checks``, and the sign-off run from the main
checkout with its build folder pointed at the clone's. The first sign-off
run failed the crossings check after 6 minutes: the Gray pointer entry
listed bit 3 of the binary counts, which synthesis had kept in place of
the equal Gray bit on route-04's RTL, and which no longer matched any
crossing. The entry was corrected (commit 931d79b) and the run started
again.

Earlier, at 05:28, a ``make -n signoff`` in the clone ran the sign-off
step for real, because its recipe line holds ``$(MAKE)``. That run read a
half-built ECO variant for 10 minutes at 12 threads beside the ECO stage,
ended in FAIL, and its rewrite of runs/signoff.csv in the clone was undone.
Its only effect on route-05 is the ECO stage's time.

2. Flow figures
===============

The flow's own slack (ps, core_clk; hold at the fast corner in func) by
stage is given in the table below.

=================  =======  ========  ======  ========  =====
Stage              WNS      TNS       Hold    Overflow  DRC
=================  =======  ========  ======  ========  =====
Clock tree         +10.4    0.0       +11.9   \-        \-
Global route       +10.5    0.0       +15.0   0         \-
Routed, extracted  +6.3     0.0       +8.2    \-        0
ECO stage          +6.3     0.0       +8.2    \-        0
=================  =======  ========  ======  ========  =====

Synthesis gave 116,524 cells (26,790 um2 with memories), as in place-05.
The clock tree stage moved 752 clock cells to SLVT, split 27 clock nets in
three rounds, and added 2,704 hold buffers; global route added 190 more,
29 setup buffers and 10 slew buffers on 6 nets. Detailed routing at 10
threads took 2 h 15 min and peaked at 44.3 GB (route-04: 1 h 57 min and
44.9 GB at 12 threads), so ten threads buy little memory. It converged
from 31,973 violations after the first pass to none.

Stage times are given in the table below.

===========================  =========
Stage                        Time
===========================  =========
Synthesis                    10 min 54 s
Floorplan                    2 min 15 s
Placement                    15 min 13 s
Clock tree                   13 min 16 s
Global route                 16 min 41 s
Detailed route               2 h 14 min 58 s
Fill, final report, GDS      13 min 20 s
ECO stage to its GDS         52 min
===========================  =========

3. ECO stage (eco-07)
=====================

Setup (+6.3 ps) was above the ECO's 5 ps margin and hold at FF (+8.2 ps
in func, +13.1 ps in shift) above its new 5 ps margin, so no cell was
swapped and no hold buffer was added. Design repair found one pin within
its 3% slew margin and buffered it (net11107, new net net19485). The two
nets were routed with every other net held, and the router ended with no
violation. The DEF comparison found every other net's text equal to the
base's.

=================================  ========  ===========
Figure                             Routed    After ECO
=================================  ========  ===========
Setup WNS, SS func (ps)            +6.28     +6.29
Hold WNS, FF func (ps)             +8.20     +8.20
Hold WNS, FF shift (ps)            +13.14    +13.14
Pins over the slew or cap limit    0         0
Signal nets / nets without wire    117,031   117,032 / 0
=================================  ========  ===========

4. Sign-off
===========

The sign-off run (``signoff run signoff/repeater_pcs.toml -j 13 --record``
from the main checkout, out folder build/signoff/full) on eco-07's
database took 69 min and gave SIGNOFF FAIL: 27 checks passed, and drc and
routing failed. Its last lines:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2507 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (164.87, 57.88)
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (185.68, 49.47), (160.01, 78.27)
   FAIL  routing      5 of 9 items passed, 3006 s
           fail rules/Corner_Spacing/M2: 1 ... net10916 and net11107 at 164.868 57.879 um
           fail rules/Corner_Spacing/M3: 3 ... _069312_ and net19485 at 161.919 70.410 um, _071184_ and net11107 ...
           fail rules/Lef58EolKeepOut/M4: 3 ... _068700_ and net19485 at 167.737 67.824 um ...
           fail rules/Lef58SpacingEndOfLine/M4: 1 ... _068700_ and net19485 at 167.737 67.836 um
   SIGNOFF FAIL repeater_pcs (not signed off): 27 passed; failed: routing, drc

Every marker touches net11107 or net19485, the two nets of the ECO's one
slew buffer, so the routed base was clean there. The ECO routes its nets
with every other net turned into special wires, so that the router
leaves them alone, and the router's own pass ended with no violation.
The router does not hold its corner-spacing and end-of-line rules
against special wires, which sign-off's fresh check with every wire
fixed does. The buffer was not needed: the pin lay within the 3% slew
margin of the ECO, and no pin of the base is over its limit.

The fix (commit f492fc4) sets the ECO's slew margin to 0, so that only a
pin over its Liberty limit gets a buffer, puts the ECO margins into the
stage's key so that a new margin reruns the stage, and adds the routing
check to the stage's own sign-off subset (``make eco``), which would have
stopped eco-07. The ECO's routing against special wires remains a
weakness for the next buffer it has to route (section 6).

The other figures of the run are given in the table below.

==============================  ==================================  ==================================
Figure                          route-04 with eco-06                route-05 with eco-07
==============================  ==================================  ==================================
Setup, func SS                  +7.2 ps                             +6.3 ps (solver, discrepancy)
Hold, func and shift FF         +0.6 ps                             +8.2 ps (transmit A to receive A)
Electrical slew, worst          279.6 ps                            275.4 ps, 0 pins over
Clock pin slew at TT            50.4 ps, 0 of 18,187 over           49.3 ps, 0 of 18,157 over
IR drop, VDD / VSS              0.63% / 0.60%                       0.67% / 0.61%
Power at TT, workload           129.3 mW                            116.7 mW
Latency, throughput             544.1 ns, 100%                      543.3 ns, 100%
Coverage, lines / branches      98.97% / 98.93%                     98.98% / 98.94%
Mutants, all / control          27/30, 20/20                        27/30, 20/20 (same survivors)
Synthesized cells               116,968                             116,508
==============================  ==================================  ==================================

The power fell by 12.6 mW with the transmit gates closing in 32.3% of the
workload's cycles. The run was recorded with --record, and its rewrite of
runs/signoff.csv was not committed, since the run failed.

5. Own checks
=============

``make own-checks`` on the ECO stage's database gave the figures in the
table below.

==========================  ==================  ==================
Figure                      route-04 with eco   route-05
==========================  ==================  ==================
core_clk insertion, SS      316.2 ps            309.1 ps
core_clk skew, SS           54.6 ps             50.8 ps
gate output spread, SS/FF   11.6 / 13.0 ps      11.8 / 7.0 ps
rx/tx clock insertion, SS   118.1/115.7/185.6   114.0/112.9/181.7
flops behind any gate       91.7%               91.1%
behind gates that close     73.0%               91.1%
utilization                 57.1%               57.0%
SLVT share                  0.7% (LVT 4.9%)     0.7% (LVT 5.0%)
M7 reserved tracks          1,677 free          1,677 free
scan shift                  all 16 chains pass  all 16 chains pass
four-state reset check      pass                pass
shift exception proof       115 flops pass      114 flops pass
==========================  ==================  ==================

Every gate enable now has slack at both corners, the transmit gates
included: the least is 500.9 ps of setup (transmit A, SS) and 165.7 ps of
hold (solver, FF).

6. ECO rerun and what was not run
=================================

The ECO stage of commit 9b0579e, whose three sessions open the database
through one procedure, was run again on a copy of route-05's routed base.
Its swap list, routed net list, DEF, netlist and SPEF (the date line
aside) equal eco-07's, and its GDS differs only in the streams' dates.

The ECO's detailed routing against special wires is not fixed at its
cause. The DRT-1231 retry of the ECO has still never been triggered. The
sign-off DRC ran on 113 of the die's 561 windows, as in every run of the
command, so the other windows of eco-07 were not judged by it; the
router's check in the routing group covers the whole die.

7. ECO rerun eco-08
===================

The ECO stage of commit f492fc4 (slew margin 0) ran on route-05's routed
base in the main checkout. No pin was over its limit, setup (+6.28 ps) and
hold (+8.20 ps func, +13.14 ps shift) were above the stage's margins, so
no cell was changed, no net was routed, and the DEF comparison found every
net's text equal to the base's. ``make -j6 view-files`` and ``make
own-checks`` then ran on it, and its LEF and Liberty views are committed
(commit 0d39f9f). Its sign-off run was not made on this build folder:
run release-1.0 (release_10.rst) rebuilt route-05 and eco-08 exactly in a
clean clone of commit 3e4f4ba and gave SIGNOFF PASS on them.
