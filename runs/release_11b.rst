..
   ===========================================================================
   release_11b.rst: the second clean-clone run of release 1.1
   ===========================================================================

==================================================================
Runs route-08, ci-05 and release-1.1b: the fixed flow laid out
==================================================================

1. Route-08: the fixed flow to its ECO stage
=============================================

Run route-08 is ``make eco NUM_CORES=12`` in the main checkout at commit
8be28e1. It took up route-07's databases, whose stage keys still matched
(synthesis, floorplan, placement and clock tree at four threads, global
route at twelve), and ran detailed route (10 threads, 57 min, 42.0 GB at its
peak, 0 violations after eight passes), fill, the final report, GDS and the ECO stage. A global
placement of the same input at twelve threads gave a database equal to
the four-thread one byte for byte (SHA-1 a94513b2), so the thread count
of those stages does not change the layout.

The ECO stage's own sessions gave the figures in the table below.

==================================  ==========  ===========  ==========
Figure                              before      after swaps  after ECO
==================================  ==========  ===========  ==========
Setup worst slack, SS func          -11.1 ps    +9.1 ps      +9.1 ps
Hold worst slack, FF func           +6.0 ps     +6.0 ps      +6.0 ps
Hold worst slack, FF shift          +11.3 ps    +11.3 ps     +11.3 ps
Pins over the slew limit, SS func   13          0            0
==================================  ==========  ===========  ==========

The Vt swaps closed setup and the slew limit, so the ECO stage placed and
routed no new cell. The stage's sign-off subset (drc, lvs, routing, slack,
electrical) passed, but for electrical's item that the pending row of the
scan_clk slew no longer covered any failure; ``signoff run --only
constrained,clocks,sdc`` on the same database passed clocks (19 of 19)
and sdc (26 of 26), and constrained but for the same kind of item for the
spare flops' row. The spare-cell check passed (1,110 cells in 111 groups,
0.94% of 117,485 logic cells). ``make view-files`` then wrote the views:
the LEF equals release-1.0's byte for byte, and the four Liberty views were
committed in e81daef together with the spare-cell table, with tb/pending
narrowed to the rtl row.

2. Ci-05
========

Run ci-05 is ``.ci/run`` in a clean clone of commit 7e348f6 with an empty
HOME and ``CI_JOBS=6``, while route-08's ECO stage and sign-off subset
ran on the same machine. All nine parts passed in 17 min 23 s: mutants in
571 s, quick-place in 454 s, gates in 203 s, early in 120 s and bench in
108 s.

3. Release-1.1b
===============

Run release-1.1b is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in
a clean clone of commit e81daef, with no build folder, started at 05:36 on
23 December as one command; it took 3 h 0 min. Its synthesis, floorplan, placement, routed
and ECO databases and its final netlist equal route-08's byte for byte
(SHA-1 of each compared; only the GDS files differ, in their time stamps),
and the four Liberty views and the LEF that it wrote equal the committed
ones.

The sign-off run inside it gave SIGNOFF OPEN: 27 checks passed, and the
only failure is rtl, under its pending row whose reason starts with
'tool:' (runs/reports/release_11b/signoff_summary.txt). The failures of
release-1.1 in electrical, constrained and rebuilt are gone. The rtl check
failed as on the earlier databases: 2,540 of 18,335 registers and
status_uncorrect_a, after 132 registers of the RTL found no partner
(run rtl-01). The figures of the run are given in the table below.

==================================  ====================  ====================  ====================
Figure                              release-1.1b          release-1.1           release-1.0
==================================  ====================  ====================  ====================
Power, workload at TT               77.5 mW               77.5 mW               116.7 mW
Setup, SS func                      +9.1 ps               +13.0 ps              +6.3 ps
Hold, FF func and shift             +6.0 ps               +6.1 ps               +8.2 ps
Slew and capacitance                pass                  FAIL, 398.6 ps        pass
Clock pin slew at TT                55.7 ps (limit 60)    57.7 ps               49.3 ps
core_clk insertion, skew at SS      325.9 ps, 66.6 ps     316.3 ps, 60.2 ps     309.1 ps, 50.8 ps
Gate output spread, SS and FF       5.2 ps, 9.0 ps        9.6 ps, 10.3 ps       11.8 ps, 7.0 ps
Leaf gate enables, worst            setup 281.9 ps SS,    setup 254 ps,         \-
                                    hold 88.8 ps FF       hold 92 ps
Flops behind gates that close       91.1% (16,088)        91.2% (16,088)        91.1% (15,864)
Static IR drop                      0.36%                 0.36%                 0.67%
Cells placed, utilization           118,817, 57.6%        119,052, 57.6%        115,991, 57.0%
Coverage, lines and branches        99.0%, 98.6%          99.0%, 98.6%          99.0%, 98.9%
Mutants                             26/30, 20/20          26/30, 20/20          27/30, 20/20
Checks passed                       27, rtl open          24                    28 (PASS)
==================================  ====================  ====================  ====================

By group the power is that of release-1.1 to within 0.03 mW: memories
45.1 mW, flip-flops 14.2 mW, clock network 6.9 mW and other logic
11.4 mW (runs/reports/release_11b/power_breakdown.txt). The clock figures
are those of scripts/clock_report.py on the ECO database
(runs/reports/release_11b/clocks.txt); the register-gate leaves arrived
at 271.1 to 312.6 ps and the memory clock pins at 282.2 to 318.8 ps at the
slow corner. The eight spare flops of the configuration unit are now
clocked by the solver region's free tree, and constrained passed 19 of
19; the scan_clk branches to the receive multiplexers are buffered, and
electrical passed 13 of 13. The mutant check of this run still counts the
memory gate mutant as a survivor, since the extra bench that catches it
came back in commit 678b21c, after e81daef.

The own checks: the clock report, the M7 reservation (1,677 tracks, no
shape on any), the SLVT share (0.7%), scan shift through all 16 chains,
the four-state reset check, the shift exception proof and the spare-cell
check (1,110 cells in 111 groups, 0.94%) passed. The rtl stand-in
(tests/rtl_standin, 12 threads) put the 18,159 scan flops back to their
DFFHQN twins, after tracing each SE pin through 1,067 nets of the scan_en
buffer tree, and signoff's rtl check passed 7 of 7 items on that netlist
in 937 s (runs/reports/release_11b/rtl_standin.txt); 61 of 55,993 compare
points rest on its random runs, as on the synthesized netlist. ``make
views`` then wrote the trunk report: the gates were closed for the same
shares of the workload as in release-1.1 (pair gates 43.96%, result gates
99.69%, codeword-buffer memory gates 82.3 to 82.6%, retransmit memory
gates 95.2 to 95.7%; runs/reports/release_11b/trunk_report.txt), and the
LEF reservation check found all 1,677 tracks open.

``signoff run --release`` was not run, since it allows nothing open and
the rtl row is. The run recorded its figures in runs/signoff.csv.

4. Ci-06
========

Run ci-06 is ``.ci/run`` in a clean clone of commit 7f60709 (the extra
bench back in the sign-off configuration, and these records) with an
empty HOME and ``CI_JOBS=15``, on an otherwise idle machine. All nine
parts passed in 12 min 13 s; mutants took 339 s with the extra bench.

5. Not done
===========

* The rtl check's failure on the scan flops is not understood from the
  inside: the check's scripts were not read (run rtl-01).
* The views, the records and the clean clone's sign-off used commit
  e81daef; commit 678b21c, which brings back the extra bench that catches
  the memory gate mutant, was checked by ``make mutants`` and ``make
  bench`` in the main checkout only.
