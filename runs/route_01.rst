..
   ===========================================================================
   route_01.rst: clock trees, routing and GDS of the frozen RTL
   ===========================================================================

==================================================
Run route-01: clock trees, routing and final views
==================================================

1. What was run
===============

The database of run place-03 was taken through the committed stages with
``make grt`` and ``make gds`` on 12 threads: the core_clk trunk to the
five regional gates and the trees below them (CTS 17.5 min, with repair
after a second read of the SDC), global route with repair (22 min),
detailed route, fill, extraction and the final report, and the GDS.
``scripts/clock_report.py`` was run on the global-route database.

2. Clock trees
==============

The clock figures below are at the slow corner on the global-route
database, with the platform's wire estimate (ps).

==========  =========  ====  =========================
Domain      Insertion  Skew  Limit
==========  =========  ====  =========================
core_clk    455.5      63.8  350 / 80 (insertion miss)
rxa_clk     144.7      4.2   350 / 80
rxb_clk     143.8      5.1   350 / 80
tx_clk      272.5      55.1  350 / 80
==========  =========  ====  =========================

The gate outputs spread over 29.2 ps at the slow corner and 16.9 ps at the
fast one, against 20. The trunk places a 40 ps balance pad ahead of the
receive A and solver gates, which overshoots by 18 and 25 ps, and then
gives three gates the RVT variant of the x4 cell, which overshoots by up
to 29 ps the other way:

::

    Balance gate    rxa      22.4 ps short,  1 pads,  18.2 ps off
    Balance gate    solver   33.1 ps short,  1 pads,  24.7 ps off
    Balance gate    rxb      45.2 ps short, ICGx4_ASAP7_75t_R, -28.4 ps off
    Balance gate    txa      45.1 ps short, ICGx4_ASAP7_75t_R, -28.8 ps off

In grt-01, with ICGx1 gates whose RVT variant is only 11 ps slower, the
same steps landed within 11.3 ps. The regional trees take 170 to 230 ps
below the gates with 20-sink leaf clusters. Of 17,459 core_clk flops,
91.7% are behind the gates, and 73.0% behind the three that close.

3. Timing and routing
=====================

After the tree, repair met setup at the slow corner (from -230 ps on the
transmit encoder's enable chain, 2,285 endpoints) and inserted 3,580 hold
buffers. Global route had no overflow on any layer (M7 at 0.03% use, the
reserved tracks obstructed), and its repair left the slack below.

::

    Slack at global route (ps)
      corner clock       setup_wns  setup_tns   hold_wns   hold_tns
      slow   core_clk          0.1        0.0       25.9        0.0
      fast   core_clk        268.3        0.0       15.0        0.0

Antenna repair found no violation. Detailed routing used up to 44.6 GB
on 12 threads and took 1 h 49 min. The first two iterations took about
35 minutes each, and the count then fell fast:

::

    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 3760.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The antenna check after routing found no violation. With the flow's own
extraction, the routed slack is given below.

::

    Slack after routing, extracted parasitics (ps)
      corner clock       setup_wns  setup_tns   hold_wns   hold_tns
      slow   core_clk         -6.5       -8.0        6.4        0.0
      fast   core_clk        286.1        0.0        4.5        0.0

The flow's static IR analysis read a worst drop of 18.9 mV (2.99%).

4. What failed
==============

The first sign-off run on this database stopped in every check that reads
the netlist (equiv, rtl, structure, crossings):

::

    ERROR: Cannot add cell `\clk_trim_core_clk15515' because a signal with
    the same name was already created

The trunk balancing inserts its pads with ``insert_buffer -buffer_name
NAME -net_name NAME``, which appends one counter to both, so pad 15515
drives a net of its own name. The same collision made the flow's SPEF
reader skip such nets (STA-1652). The final stage now renames those nets
before the views are written (flow/route/pre_final_report.tcl), and the
final stage and GDS were run again on the routed database.

5. Sign-off run
===============

``signoff run signoff/repeater_pcs.toml -j 8`` ran in full on the renamed
final views in about 75 minutes (out folder build/signoff/full). It ended
``SIGNOFF FAIL``: 24 checks passed, five failed (rtl, slack, clocks,
electrical, record) and five had nothing to judge. The checks and their
verdicts are listed below.

===========  =======  ======================================================
Check        Verdict  Figure or cause
===========  =======  ======================================================
lock         pass
design       pass
bench        pass     latency 544.1 ns, throughput 100%
coverage     pass
mutants      pass     three survivors, the ones listed in the README
gatesim      pass     20 of 20 runs, synthesized and final netlists
size         pass     116,263 cells
equiv        pass     compared with scan_en at 0
rtl          fail     3,765 of 17,817 registers differ; rst_n taken as
                      synchronous in design.json
structure    pass
crossings    pass     8 of 8; the shift mode is not searched
placement    pass
macros       pass
grid         pass
routing      pass
antenna      N/A      the kit has no antenna rules
power        pass     131.3 mW on the workload, 85.2 mW of it memories
ir           pass     0.70% (4.91 mV), fed over the M7 pin shapes
drc          pass     113 of 561 windows, stock-block rules not judged
lvs          pass     metal and vias traced to the cells' pins
corners      pass
parasitics   pass
slack        fail     setup -6.5 ps at SS (4 endpoints, solver); shift hold
                      -168 ps (99 endpoints); shift output hold -13.5 ps
clocks       fail     clock pin slew 136.7 ps at TT on 27 pins, against 60
electrical   fail     slew 1.905 ns on the test_mode net; 16 scan ports
                      without a buffer
sdc          pass
constrained  pass
exceptions   pass
goals        pass     latency and throughput
record       error    runs/signoff.csv has no row for the block yet
frozen,      N/A      nothing frozen, no hardened block, no listed view,
levels,               no fault, no antenna rules in the kit
rebuilt,
faults,
antenna
===========  =======  ======================================================

The causes are as follows. The rtl check matched registers by name, and
synthesis left 403 memory-derived flops with generated names (such as
``_211436_``), so 627 registers of the RTL had no partner and the 3,765
registers that they feed were compared from unmatched start states. The
bench passes on the final netlist from four starts (gatesim), but the
differences are not yet shown to come from the names alone. design.json
called rst_n synchronous, while the design synchronizes it with an
asynchronous assert; design.json now says so. The func SDC holds test_mode, scan_en and
scan_clk at their functional values by case analysis, so the flow's design
repair never buffered the net from the INVx1 after test_mode (34 loads at
up to 1.9 ns). The scan ports were joined to their chains after the flow
buffered the ports. The shift hold misses are functional crossings into a
synchronizer's first stage, whose D the scan flop ignores while scan_en is
high. The shift SDC now names those D pins in a false path for hold. Its
proof is the scan flop's function, QN = !(SE ? SI : D), with scan_en held
at 1 by case analysis in shift, and the scan shift simulation shows every
chain flop taking SI. A second false path, for rst_n into its reset
synchronizer (bypassed by test_mode in shift), was taken out again because
the constrained check requires a port timed for setup to keep its hold
check; that miss stays pending. The
other misses stand in signoff/pending with their figures.

The project's own checks on the routed database gave the figures below
(``make own-checks``).

======================================  ==================================
Check                                   Result
======================================  ==================================
core_clk insertion, slow corner         426.5 ps against 350 (miss)
core_clk skew, slow corner              68.7 ps against 80
Gate output spread, slow and fast       37.6 ps and 14.3 ps against 20
                                        (slow misses)
Gated share of core_clk flops           91.7%
M7 reservation                          1,677 tracks obstructed, no shape
                                        on a reserved track
Utilization, cells and macros           57.2% of the core
SLVT share                              0% (LVT 7.0%)
Scan shift, 16 chains                   all pass (369 s)
Four-state reset check                  pass
======================================  ==================================

6. ECO attempt eco-01
=====================

flow/eco/eco_final.tcl was run on the routed database with 8 threads
(``make eco``). Design repair with test_mode and scan_en released found
six slew violations and inserted 13 buffers, 17 port buffers went in
front of scan_clk and scan_in, and setup repair on the routed parasitics
resized four cells. After legalization the changed cells touched 62
nets. Detailed routing then stopped 16 minutes in:

::

    [ERROR DRT-1231] Pin u_tx_path_b.u_transmit.u_queue.second\[34\]$_SDFF_PN0_/SE does not have access point

The pin is on the scan enable tree that design repair had just rebuffered,
and the session, read fresh from the database, had computed no pin access
points. The script now runs ``pin_access`` ahead of the router. The
second attempt (eco-02) computed the access points first and stopped at
the same pin, 20 minutes into the router, so the missing access point is
not a matter of the session. The legalized ECO database shows the flop
unmoved, with no new cell within 1.5 um of it, and its SE pin on net15206
of the scan enable tree, whose old wire was kept because no cell on it
changed. The next step is to destroy the wires of every net on a pin that
the router reports, and of the whole scan enable tree, and route again.
No sign-off run has been made
on an ECO database, so the sign-off figures above remain those of
route-01.
