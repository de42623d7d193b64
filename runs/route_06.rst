..
   ===========================================================================
   route_06.rst: leaf gates in the clock tree, judged at global route
   ===========================================================================

====================================================
Run route-06: the leaf gates' tree, to global route
====================================================

1. What was run
===============

Run route-06 took the RTL with the memory and receive leaf gates (commit
beae8e4) and the spare cells through synthesis, placement, four versions
of the clock tree stage and global route, at ``NUM_CORES=4`` in the main
checkout, on 22 December. Synthesis gave 116,500 cells with 27 ICGs: the
five regional gates, 16 memory gates and six register gates. Global
placement placed 1,110 spare cells in 111 groups, 1.00% of 110,903 logic
cells, and detailed placement legalized them.

2. Clock tree
=============

The four trees differ only in where the register gates stand and how they
are clocked. Figures are at the slow corner with placement parasitics,
after the stage's balancing.

=========  ==========================================  =======  ========  ======
Tree       Register gates                              Latest   Gate      Skew
                                                       sink     spread
=========  ==========================================  =======  ========  ======
1          At their registers' centre, one BUFx4       381.7    9.5       67.5
           driver beside the receive gate
2          Moved beside the receive gate before the    359.0    27.4      60.3
           tree, straight on its output
3          As 2, through one BUFx8 driver              352.5    6.9       61.4
4          As 3, and moved beside the receive gate     346.6    6.9       60.0
           again after the tree
=========  ==========================================  =======  ========  ======

In tree 1 the driver took 55 ps to charge about 150 um of wire to the
three gates, so the 2,728 result-copy registers of each receive region came
40 to 50 ps after the rest of the region, and the balancing raised every
other region to match. In tree 2 the three gates' pins on the receive
gate's output slowed it by 19 ps, and the trunk sizing could not hold the
five gate outputs within 20 ps. After the tree builder the register gates
stood at their registers' centre again, so in tree 3 the shared driver
still charged the long wires (37 to 49 ps). Tree 4 moves them back beside
the receive gate after the tree is built, where each gate drives its own
wire to its tree. Its latest sinks are the result copies of receive B
(346.6 ps). In tree 3 the memory pins arrived at 306.7 to 340.2 ps,
within their regions' leaves.

The stage's repair then met setup by +10.3 ps and hold by +14.8 ps, with
4,119 hold buffers (release 1.0's tree stage: 2,704).

3. Global route
===============

Global route of tree 4 had no overflow (19.1% of the resources used,
891,863 um of wire) and met timing, as given in the table below
(runs/reports/route_06/grt_slack.txt).

=========  =========  =========
Corner     Setup WNS  Hold WNS
=========  =========  =========
SS         +11.2 ps   +30.6 ps
FF         +277.3 ps  +15.0 ps
=========  =========  =========

The run stopped there, and release-1.1 took the same commits from a clean
clone through sign-off. The gate duty probe on this RTL
(runs/reports/route_06/gate_duty.txt) gave the pair gates open in 56.3%
of the window, the result gates in 0.3%, the codeword-buffer memory gates
in 18.0% and the retransmit memory gates in 4.5%.
