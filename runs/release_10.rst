..
   ===========================================================================
   release_10.rst: the clean-clone run of release 1.0
   ===========================================================================

=====================================================
Run release-1.0: clean-clone ``make signoff``, PASS
=====================================================

1. What was run
===============

Run release-1.0 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in
a clean clone of commit 3e4f4ba, with no build folder, on an otherwise idle
machine of 15 cores and 48 GB with a 24 GB swap file. It ran as one command,
with no step run by hand, from 11:27 to 13:48: synthesis through the base
GDS in 1 h 22 min, the ECO stage and its GDS by 13:03, its timing table by
13:04, then the view files, the full sign-off run (13:11 to 13:41), the own
checks and ``make views`` (trunk report and integration tables). Its log
holds no error line from make, and the recipe fails if any of its steps
fails, so every step inside it passed.

The flow of 3e4f4ba is that of route-05 (commit 9e4cdf0) with the ECO
stage's slew margin at 0 (commit f492fc4); the commits between them change
the ECO stage's code layout, CI, the crossings entry and the documents.
The RTL is route-05's.

Then ``signoff run signoff/repeater_pcs.toml -j 13 --release --out
build/signoff/release`` ran in the main checkout, on the same build folder,
with runs/signoff.csv replaced by the one that release-1.0 recorded.

2. Verdicts
===========

The full sign-off run inside ``make signoff`` (signoff 1.6d):

    SIGNOFF PASS repeater_pcs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

lock was not applicable there because the clean clone lies where the
locked limits cannot be read, and record because that run wrote the
record. The release run read both:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS repeater_pcs: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt check passed 5 of 5: the LEF and the four Liberty views that
this run wrote are byte for byte those committed in views/ (commit
0d39f9f, written from eco-08). Both summaries are in
runs/reports/release_10/signoff_summary_full.txt and
signoff_summary_release.txt.

3. Flow figures and reproduction
================================

=================  =======  ========  ======  ========  =====
Stage              WNS      TNS       Hold    Overflow  DRC
=================  =======  ========  ======  ========  =====
Clock tree         +10.4    0.0       +11.9   \-        \-
Global route       +10.5    0.0       +15.0   0         \-
Routed, extracted  +6.28    0         +8.20   \-        0
ECO stage          +6.28    0         +8.20   \-        0
=================  =======  ========  ======  ========  =====

Slack is core_clk in ps (setup at SS, hold at FF in func; shift hold
+13.14 ps). The clock tree stage added 2,704 hold buffers, global route
190 hold, 29 setup and 10 slew buffers on 6 nets, as in route-05. The
global-route timing report is equal to route-05's line for line, and the
routed block has 115,991 logic cells, 117,031 signal nets and 292,324
instances, the numbers of route-05's base. The ECO stage found no pin
over its limit and no slack under its margins, and changed nothing
(runs/reports/release_10/eco_table.txt). The run thus reproduced route-05
and eco-08 at 12 threads (10 in detailed route): the same counts, the
same slack, and the same views.

Stage times (wall) were: synthesis 4 min 42 s, global placement 4 min
41 s, clock tree 6 min 17 s, global route 7 min 20 s, detailed route
48 min 42 s at 10 threads (peak 44.2 GB, route-05: 2 h 15 min, 44.3 GB),
final report 5 min 38 s, ECO stage about 15 min including its report.
This machine routed 2.8 times faster than route-05's at the same thread
count; its processor was not compared.

4. Figures of the release
=========================

From the full sign-off run and the own checks of release-1.0:

=====================================  =========================================
Figure                                 release-1.0
=====================================  =========================================
Setup, SS func                         +6.3 ps (u_solver, discrepancy to
                                       operand)
Hold, FF func and shift                +8.2 ps (u_tx_path_a to u_rx_path_a)
Slew, worst pin (limit 320 ps)         316.7 ps at SS, _124511_/A; 0 pins over
Capacitance, worst pin                 13.2 fF of 23.0 at SS; 0 pins over
Clock pin slew at TT (limit 60 ps)     49.3 ps; 0 of 18,157 pins over
Static IR drop                         0.67% VDD (4.67 mV), 0.61% VSS
Power, workload at TT                  116.7 mW (74.8 mW of it memories)
Latency, throughput                    543.3 ns, 100%
Coverage                               98.98% lines, 98.94% branches
Mutants                                27 of 30, 20 of 20
Synthesized cells                      116,508 (signoff size)
DRC, LVS, routing                      clean (drc deck 258 rules, 113 of 561
                                       windows; router 0 violations, 0 opens)
core_clk insertion, SS                 309.1 ps; skew 50.8 ps
Gate output spread                     11.8 ps SS, 7.0 ps FF
Gated share of core_clk flops          91.1% (15,864 of 17,419)
Transmit gates closed, workload        32.26% (txa), 32.24% (txb)
SLVT share, utilization                0.7%, 57.0%
M7 reservation                         1,677 tracks, none obstructed
Scan shift, xcheck, shift exceptions   pass, pass, pass (114 flops)
=====================================  =========================================

The worst slew pin, _124511_/A, is 1% under its limit. Eco-07 had buffered
it under a 3% margin, and that buffer's routing broke the spacing rules;
eco-08 and this run leave it, as the ECO stage now repairs only pins over
their limit. The timing triage of the run is in
runs/reports/release_10/timing_triage.txt: no endpoint fails, five setup
endpoints in u_solver and hold endpoints at FF lie within 20 ps.

5. What was not run
===================

The sign-off DRC deck ran on 113 of the die's 561 windows, as in every run
of the command; the router's own check covers the whole die. The ECO
stage's DRT-1231 retry was not triggered, since the stage routed nothing.
