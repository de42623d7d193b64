..
   ===========================================================================
   eco_05.rst: ECO stage on route-03 with every kept wire proven
   ===========================================================================

=====================================================
Run eco-05: VT swaps and a slew buffer on route-03
=====================================================

1. What was run
===============

``make eco`` on the flow of commit ae679fe, at 4 threads, in a build
folder that held route-03's final views (6_final.odb, .v, .sdc, .spef,
.gds) and the per-corner parasitics of its sign-off run. The earlier
stages were not run again: their results were placeholders behind
up-to-date keys, and the stage started no synthesis or placement. The
flow part took 47 min (18:27 to 19:14 UTC), of which the held-net route
took 12 min. The sign-off groups drc, lvs, slack and electrical then ran
on the variant eco with their own out folder (build/signoff/eco).

Note that route-03's sign-off SPEF files for SS, TT and FF are the same
extraction, equal to the flow's 6_final.spef except for the date line.

2. Cause and fix
================

Run eco-vt-01 made its swaps through repair_timing with the global
router's incremental mode open, and the swapped cells' nets lost their
wires (73 D_NETs missing from its SPEF). The swaps are now only chosen
in that kind of session. A second session, with no timing and no global
router, applies them by ``swapMaster`` and compares every signal net's
wire (id and element count) and every cell's place before and after. It
then extracts the block again with the final report's rules and compares
each net's total capacitance with route-03's SPEF:

::

    Swaps applied: 30
    Wires changed by the swaps:  0
    Instances moved:             0
    Nets without a wire:         0
    D_NET in base:              118138
    D_NET in new:               118138
    nets with other total cap:  0

The 30 swaps are 28 cells on the transmit B queue paths (repair_timing
limited to VT swaps, 5 ps margin) and the two drivers of the 17 slew
pins: the BUFx5 on the core reset tree (54 loads) and the scan_clk port
buffer. Each LVT master was checked to have the RVT master's outline and
pin shapes. The reset tree net still had 10 pins over 320 ps after its
driver's swap (up to 332.2 ps), so repair_design added one BUFx8
(wire19813) there.

An ECO route over the whole die costs about 40 GB and two hours here
(eco-04), and a trial of it in this run's form had not finished pin
access after 20 min. The two changed nets were therefore routed in a
session from the DEF in which every other net is held as special wiring,
so that the router sees it as fixed metal. Pin access, track assignment
and two routing passes took 12 min at a peak of 3.4 GB. The first pass
left 6 violations and the second none; no DRT-1231 stop occurred. The
two routed nets were spliced back into the DEF and the block read from
it, with no net left without a wire.

The final DEF of the variant was then compared net by net with
route-03's (flow/eco/def_compare.py, which joined the stage after this
run and was run on its views): every net has the same text except
net14420, the reset tree net that was routed again, and net19796, the
buffer's new net.

3. Figures
==========

The table below gives the stage's own figures, each from a session with
one corner loaded: before and after the swaps on route-03's per-corner
SPEF (valid for the swapped block since its wires are proven equal), and
after the ECO on the variant's own extraction. Slack is in ps, for the
worst path of the mode.

================================  ========  ===========  =========
Figure                            route-03  after swaps  after ECO
================================  ========  ===========  =========
Setup worst slack, SS func        -3.14     +8.69        +8.69
Setup TNS, SS func                -6.65     0            0
Setup failing endpoints, SS func  3         0            0
Hold worst slack, FF func         +2.76     +2.76        +2.75
Hold worst slack, FF shift        +6.50     +7.17        +7.17
Pins over slew limit, SS func     17        10           0
Pins over capacitance limit       0         0            0
Signal nets                       118,202   118,202      118,203
Nets without a wire               0         0            0
Cells without fill                117,185   117,185      117,186
================================  ========  ===========  =========

The func figures before the ECO equal route-03's sign-off figures
(setup -3.141 ps on 3 endpoints, FF hold +2.764 ps, 17 slew pins). The
shift hold figure does not: sign-off read +1.25 ps at FF on the same
path (rst_n to the first core reset stage), since it applies the port
budgets of the sign-off configuration, which this session does not. The
swaps make that path 0.67 ps better (the scan_clk port buffer is faster).

4. Sign-off on the variant
==========================

``signoff run signoff/repeater_pcs.toml -D variant=eco --only
drc,lvs,slack,electrical -j 4`` took 49 min. Its figures on the variant
are given below next to those of route-03's full run.

==========================  ======================  ======================
Check                       route-03                eco-05
==========================  ======================  ======================
setup func SS               -3.141 ps, 3 endpoints  +8.691 ps
hold func FF                +2.764 ps               +2.753 ps
hold shift FF               +1.250 ps               +2.353 ps
slew (electrical)           17 pins, worst 361.9    none over the limit
DRC (113 of 561 windows)    pass, 0 violations      pass, 0 violations
LVS                         pass                    pass
==========================  ======================  ======================

Slack and electrical still read FAIL, each on one item only: the pending
rows for the setup and slew misses (repeater_pcs:slack:setup/func/SS and
repeater_pcs:electrical:slew/*) have nothing left under them. The rows
stay while the base variant still carries those misses. The stage's own
gate takes drc and lvs, which passed.

The whole ``make eco`` took 1 h 36 min, with a largest process of
6.7 GB. The longest steps were the final report (13 min, 4.8 GB) and the
sign-off groups.

5. Not run or open
==================

* Clock pin slew at TT (69 pins over 60 ps) and the core clock insertion
  are not addressed by this stage.
* The DRT-1231 retry in the held-net route was not triggered, so it has
  not run on this block. The swap, wire and capacitance checks were each
  seen to fail on a bad input (a BUFx5 to BUFx8 swap, a SPEF with one
  net removed and one changed, and eco-vt-01's SPEF with 73 nets
  missing), as was the hold guard on a lowered hold figure.
* The DEF comparison fails on eco-vt-01's DEF (73 nets with other text,
  none routed again).
* The whole-die detailed route in the ECO session was stopped in pin
  access and is not part of the stage.
* The routed block is read back from the spliced DEF, so the odb keeps
  no global route guides from before. Round the new buffer, 86 fill and
  decap cells gave way to 269 plain fillers, which removes a little
  decap.
* Sign-off ran only drc, lvs, slack and electrical on the variant. The
  clocks, routing, IR and power groups were not run on it.
* Hold repair was not needed (worst FF hold above the 0 ps ECO margin),
  so repair_timing -hold did not run.
