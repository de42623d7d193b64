..
   ===========================================================================
   release_11.rst: the first clean-clone run of release 1.1
   ===========================================================================

============================================================
Run release-1.1: clean-clone ``make signoff``, FAIL on four
============================================================

1. What was run
===============

Run release-1.1 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in
a clean clone of commit 517991c, with no build folder, from 23:45 on 22
December to 02:08 on 23 December, as one command. The commit holds the
memory clock gates, the receive leaf gates and the spare cells of
*repeater_pcs: Specification*, section 18, with an empty tb/pending. Its
stages up to the clock tree reproduced route-06's fourth tree exactly
(latest sink 346.6 ps at placement parasitics, gate outputs within 6.9 ps,
4,119 hold buffers), although route-06 ran at four threads.

The sign-off run inside it gave SIGNOFF FAIL: 24 checks passed, and rtl,
electrical, constrained and rebuilt failed (runs/reports/release_11/
signoff_summary.txt). The own checks then failed on the spare-cell check,
and ``make views`` stopped at the trunk report. Release 1.1 is therefore
not signed off.

2. Figures
==========

The power goal is met: the workload drew 77.5 mW at the typical corner,
against 116.7 mW in release-1.0 and the 90 mW goal (goals 4 of 4 passed).
The figures of the run are given in the table below.

==================================  ====================  ================================
Figure                              release-1.1           release-1.0
==================================  ====================  ================================
Power, workload at TT               77.5 mW               116.7 mW
Setup, SS func                      +13.0 ps              +6.3 ps
Hold, FF func and shift             +6.1 ps               +8.2 ps
Clock pin slew at TT                57.7 ps (limit 60)    49.3 ps
core_clk insertion, skew at SS      316.3 ps, 60.2 ps     309.1 ps, 50.8 ps
Gate output spread, SS              9.6 ps                11.8 ps
Flops behind gates that close       91.2% (16,088)        91.1% (15,864)
Static IR drop                      0.36%                 0.67%
Cells placed, utilization           119,052, 57.6%        115,991, 57.0%
Coverage, lines and branches        99.0%, 98.6%          99.0%, 98.9%
Mutants                             26/30, 20/20          27/30, 20/20
==================================  ====================  ================================

By group, the memories fell from 74.8 to 45.1 mW (40.0 of it the fixed
2.5 mW a memory), the flip-flops from 20.9 to 14.2 mW and the clock
network from 9.8 to 6.9 mW, and other logic stayed at 11.4 mW
(runs/reports/release_11/power_breakdown.txt). A codeword-buffer memory
now draws 3.11 mW and a retransmit memory 2.72 mW. Over the workload the
pair gates were closed in 44.0% of the cycles, the result gates in 99.7%,
the codeword-buffer memory gates in 82.3 to 82.6% and the retransmit memory
gates in 95.2 to 95.7% (trunk_report.txt). Every leaf gate's enable met
setup by 254 ps and hold by 92 ps or more at both corners (clocks.txt).
Scan shift through the 16 chains, the four-state check and the shift
exception proof passed.

3. The four failures
====================

electrical: two pins over the 320 ps slew limit, the test inputs (B1) of
the receive clock multiplexers, at 398.6 and 334.7 ps at SS. scan_clk runs
unbuffered from its pin buffer on the south edge to all four multiplexers,
and the resizer leaves a net that reaches a clock pin alone. The clock
tree stage now buffers the branches to the three port multiplexers
halfway (trunk.tcl), and the ECO stage buffers any pin that the resizer
leaves over its limit. That ECO rule was run on this run's routed block
as eco-09: both pins came under the limit, the router's check of the ECO
route was clean, and hold rose to +6.9 ps.

constrained: the eight spare flops of the configuration unit were clocked
in no mode. The spare-cell hook took the last output net of any instance
named u_core_mux, which was the inverter of the multiplexer's select, not
the clock. The hook now takes the output of the cell that the core_clk pin
drives, and the spare-cell check now traces every spare flop's clock back
to a clock pin; on this run's database it fails on those eight flops. The
same check showed that the ECO stage's DEF round trip drops the spare
gates' dont_touch, which eco_merge.tcl now sets again.

rebuilt: the committed LEF and Liberty views are release-1.0's, and no
layout of this RTL had written views before the run.

rtl: the comparison of the final netlist with the RTL found 2,540 of
18,335 registers whose next states differ, most in the transmit units, the
receive units, the correction units and the configuration unit, and the
output status_uncorrect_a. equiv (final netlist against synthesis) passed,
and gatesim passed all 24 runs on the synthesized and the final netlist.
The check was repeated with ``signoff run --only rtl`` on earlier
databases of the same RTL, as given in the table below. It passes on the
synthesized netlist and fails in the same way from the floorplan stage on,
with the spare cells and without them, so the difference comes in with the
floorplan stage (the flow's buffer removal, the scan swap) acting on the
new RTL, and not from the spare cells, placement or the clock tree. Its
cause has not been found.

==============================================  ==================================
Database                                        rtl
==============================================  ==================================
Synthesized netlist (route-06)                  PASS, 7 of 7 items
Floorplan, after the scan swap (route-07)       FAIL, 2,479 registers
Placed, route-06 (spare flops as in this run)   FAIL, 2,540 registers
Clock tree stage, fixed spare hook (route-07)   FAIL, 2,540 registers
The same with every spare and tie cell removed  FAIL, 2,540 registers
==============================================  ==================================

The trunk report stopped on the memory gates of the transmit regions: a
memory's select can be high in a cycle whose edge the transmit gate holds
back, so its gated clock is closed more often than its enable says. The
report now fails a leaf gate only when its gated clock runs more often
than its enable allows.

4. Not done
===========

Run route-07 took the fixed flow in the main checkout through the clock
tree stage (latest sink 343.2 ps at placement parasitics, gate outputs
within 7.3 ps, the spare-cell check passing) and was stopped in detailed
routing, because the rtl failure would change the layout again. signoff
--early on its global placement passed constrained with 19 of 19 items,
so every register, the spare flops included, is clocked there. No run of
the fixed flow has been made from an empty build, and the views
of this RTL are not committed. The next run must first write them from a
layout of the fixed flow, then reproduce it from a clean clone.

Run ci-04 was ``.ci/run`` in a clean clone of commit a643f55 with an empty
HOME and ``CI_JOBS=15``: 8 of its 9 parts passed in 9 min 12 s, gates
among them (2 min 59 s). The mutants part failed, because the mutant
check's Verilator build of the extra bench replay_banks_tb stops on a fork
inside a task. The extra bench was then taken out of the sign-off
configuration; it stays in ``make gates``. CI was not run again after that
change.
