..
   ===========================================================================
   route_04.rst: SLVT clock network, sink slew splits, rebuild and sign-off
   ===========================================================================

====================================================================
Run route-04: SLVT clock network, slew repairs and full sign-off run
====================================================================

1. What was run
===============

Run route-04 rebuilt the block from synthesis at 12 threads
(``make gds NUM_CORES=12``) on the flow of commit 3789fb7. That commit
carries the frozen outline, design repair 20% inside the slew and
capacitance limits, an LVT BUFx12f on the scan_clk port, clock tree
cells moved to SLVT after the tree is built, clock nets split where a
sink sees over 50 ps of slew at the slow corner, and setup repair to
10 ps past zero. The RTL is that of route-03.

Two trees were judged at global route before it on the same
placement. Grt-04a (commit 20bb232, the LVT tree of the last commit
before it) met setup by 0.7 ps and hold by 15.0 ps at global route with
no overflow, but its latest core_clk sink was at 380.6 ps at the slow
corner (placement parasitics), and 83 sink pins read over 60 ps at the
typical corner, worst 100.5 ps (u_tx_reset.stages, on a tx_root leaf 140
um long) and 78.5 ps (transmit A leaves stretched to 92 um with 30
sinks). Moving the same tree to SLVT in a session of its own gave
318.9 ps, and splitting the slow nets left no flop over 44.4 ps at
typical. Both went into route-04.

2. Flow figures
===============

The flow's own slack (ps, core_clk; hold at the fast corner) by stage is
given in the table below.

=================  =======  ========  ======  ========  =====
Stage              WNS      TNS       Hold    Overflow  DRC
=================  =======  ========  ======  ========  =====
Grt-04a, GRT       +0.7     0.0       +15.0   0         \-
Clock tree         +11.5    0.0       +14.9   \-        \-
Global route       +10.9    0.0       +15.0   0         \-
Routed, extracted  +7.2     0.0       -4.1    \-        0
ECO stage          +7.2     0.0       +0.6    \-        0
=================  =======  ========  ======  ========  =====

Synthesis gave 116,584 cells (26,790 um2 with memories), as in route-03.
The clock tree stage moved 751 clock cells to SLVT, split 29 clock nets
in three rounds, and added 2,387 hold buffers (3,530 in route-03); global
route added 383 more and 8 slew buffers on 4 nets. Detailed routing took
1 h 57 min at 12 threads, peaked at 44.9 GB, and converged from 33,021
violations after the first pass to none; no antenna violation was found.
Stage times: synthesis 11 min, floorplan 3 min, placement 18 min, clock
tree 19 min, global route 25 min, detailed route 1 h 57 min, fill, final
report and GDS 12 min.

The routed block missed hold at the fast corner on one path, by 4.1 ps:
u_tx_path_a.u_retransmit.write_value[29] into memory 3's wd_in[29], whose
clock pin is reached 61 ps after the launching flop's (211.7 against
150.8 ps) and which asks 50 ps of hold. Global route had read the same
path over its 15 ps margin.

3. ECO stage (eco-06)
=====================

``make`` of the ECO variant's GDS on the routed base, at 6 threads, on the
flow's own extraction. Setup met its 5 ps margin, so no cell was swapped.
Hold repair added one buffer (net18773) on the memory input, and its two
nets were routed with every other net held: the router ended with no
violation. The DEF comparison found every other net's text equal to the
base's. The stage's own figures are given in the table below.

=================================  ========  ===========
Figure                             Routed    After ECO
=================================  ========  ===========
Setup WNS, SS func (ps)            +7.16     +7.16
Hold WNS, FF func (ps)             -4.07     +0.57
Hold WNS, FF shift (ps)            +10.70    +10.70
Pins over the slew or cap limit    0         0
Signal nets / nets without wire    117,128   117,129 / 0
=================================  ========  ===========

The ECO took 33 min from the routed base to its GDS.

4. Sign-off
===========

``signoff run signoff/repeater_pcs.toml -j 13 --record`` on the ECO
stage's database (variant eco), out folder build/signoff/full, after
``make view-files`` had written the views that views/ now holds.
The run took 70 min and gave SIGNOFF PASS: 29 checks passed and
none failed, with frozen, antenna, levels, faults and record not
applicable (record wrote 15 figures to runs/signoff.csv). Its last lines:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 504 s
   PASS  clocks       19 of 19 items passed, 1142 s
   PASS  rtl          7 of 7 items passed, 3978 s
   figures: bench_latency_ns=544.1 bench_throughput_pct=100 ... power_mw=129.27
            period_ns=1 setup_slack_ns=0.007161 hold_slack_ns=0.000566
   SIGNOFF PASS repeater_pcs: 29 passed; not applicable: frozen, antenna, levels, faults, record

Other figures of the run: IR drop 0.63% (VDD, 4.4 mV), power 129.3 mW at
TT on the workload, coverage 98.97% lines and 98.93% branches, mutants
27 of 30 and 20 of 20, 116,968 synthesized cells, worst electrical slew
279.6 ps at SS, worst clock pin slew at TT 50.4 ps. DRC sampled 113 of
561 windows, as in every run of the command.

A first sign-off run on the same database, with route-03's pending rows
still in place, was stopped after 18 minutes: electrical and slack had
passed every item and failed only on their pending rows, which had
nothing left under them. The rows were removed and the run was started
again.

The checks that failed in route-03 read as in the table below.

==========================  ==============================  ==============================
Check                       route-03                        route-04 with eco-06
==========================  ==============================  ==============================
setup func SS               -3.1 ps, 3 of 37,485            +7.2 ps
hold func FF                +2.8 ps                         +0.6 ps (one memory input)
hold shift FF               +1.3 ps                         +0.6 ps (the same path)
slew (electrical)           17 pins, worst 361.9 ps         pass
clock pin slew at TT        69 pins, worst 99.8 ps          pass
record                      no row                          recorded (runs/signoff.csv)
==========================  ==============================  ==============================

scripts/timing_triage.py on the run's reports (runs/reports/route_04/
timing_triage.txt) puts the nearest endpoints in transmit A: the memory
data inputs at FF hold (+0.6 ps, both modes) and three register paths at
SS setup (+7.2 ps). The reports hold at most five paths a group, and the
triage says so; the full endpoint list has 2,588 FF hold endpoints below
+20 ps, none below zero.

5. Own checks
=============

``make own-checks`` on the ECO stage's database (the gated share was
taken again by hand with clock_report.py of commit 7648c57, which counts
only gates whose enable can close):

==========================  ==================  ==================
Figure                      route-03            route-04 with eco-06
==========================  ==================  ==================
core_clk insertion, SS      409.7 ps (miss)     316.2 ps
core_clk skew, SS           55.9 ps             54.6 ps
gate output spread, SS/FF   18.8 / 17.5 ps      11.6 / 13.0 ps
rx/tx clock insertion, SS   130.7/129.7/205.3   118.1/115.7/185.6
flops behind any gate       91.7%               91.7%
behind gates that close     \-                  73.0%
utilization                 57.2%               57.1%
SLVT share                  0% (LVT 5.9%)       0.7% (LVT 4.9%)
M7 reserved tracks          1,677 free          1,677 free
scan shift                  all 16 chains pass  all 16 chains pass
four-state reset check      pass                pass
shift exception proof       115 flops pass      115 flops pass
==========================  ==================  ==================

The worst flop clock pin at the typical corner, read by the project's own
session on the routed base's extraction, is 50.4 ps (u_tx_path_b's
tx_data registers); the rxa gate's clock pin reads 72.2 ps, and sign-off
does not count gate clock pins among the clock sinks it judges.

6. Not run
==========

``make signoff`` was not run as one command: the stages were run by hand
in the order that it now follows. The views' trunk report was not
refreshed on this run's activity. Excerpts of the reports named above
are in runs/reports/route_04/.
