..
   ===========================================================================
   runs.rst: table of implementation runs
   ===========================================================================

====================
repeater_pcs: Runs
====================

Each run of the flow that decided something is listed below, with the
stage it reached and its figures at the slow corner (SS, 0.63 V, 100 C,
5% derate, ideal clocks before the tree). Slack and TNS are for core_clk
in ps. A dash means the stage was not reached or the figure not taken.

============  ==============================  ==========  =======  ========  ======  ========  =====  ==============================
Run           RTL                             Stage       WNS      TNS       Hold    Overflow  DRC    Cells / area (um2)
============  ==============================  ==========  =======  ========  ======  ========  =====  ==============================
synth-01      tree before commit ffa7856      synthesis   \-       \-        \-      \-        \-     121,363 / 26,970 with memories
place-01      tree before commit 009d680      detailed    -110.0   -4,910    \-      \-        \-     \-
place-02      tree between 009d680, 68d7fe9   detailed    -25.9    -454      \-      \-        \-     115,802 / 26,817 with memories
grt-01        place-02 database               global rt.  -83.8    -28,955   +15.0   0         \-     116,606 / 28,946 cells
place-03      commit e145461 (RTL freeze)     detailed    -9.7     -66.6     \-      \-        \-     116,279 / 26,781 with memories
route-01      place-03 database               GDS         -6.5     -8.0      +4.5    0         0      29,034 with memories, 58%
eco-01        route-01 database               ECO route   \-       \-        \-      \-        \-     stopped in detailed route (DRT-1231)
eco-02        route-01 database               ECO route   \-       \-        \-      \-        \-     stopped in detailed route (DRT-1231)
eco-03        route-01 database               ECO route   \-       \-        \-      \-        \-     killed for memory in detailed route
eco-04        route-01 database               ECO route   +5.2     0.0       \-      \-        \-     stopped twice by DRT-1231, halted
route-02a     keep_names synthesis            global rt.  +0.8     0.0       +15.0   0         \-     116,584 / 26,790 with memories
route-02b     commit 1970358                  clock tree  \-       \-        \-      \-        \-     cut off by a machine shutdown
route-03      commit 1970358                  GDS         -3.1     -6.6      +2.8    0         0      117,169 cells, 57.2%
eco-vt-01     route-03 database               VT swap     +8.7     0.0       \-      \-        \-     73 nets lost their wires
eco-05        route-03 database               ECO, GDS    +8.7     0.0       +2.8    \-        0      117,186 cells, 30 VT swaps, 1 buffer
grt-04a       commit 20bb232 (LVT tree)       global rt.  +0.7     0.0       +15.0   0         \-     clock tree judged only
route-04      commit 3789fb7                  GDS         +7.2     0.0       -4.1    0         0      116,088 cells, 57.1%
eco-06        route-04 database               ECO, GDS    +7.2     0.0       +0.6    \-        0      116,089 cells, 1 hold buffer
place-05      commit cfddde4 (gate change)    global pl.  \-       \-        \-      \-        \-     116,524 / 26,790 with memories
ci-01         commit 980913d                  quick pl.   \-       \-        \-      \-        \-     112,390 cells, 8 of 8 CI pass
ci-02         commit 8831420                  quick pl.   \-       \-        \-      \-        \-     112,390 cells, changed parts
route-05      commit 9e4cdf0 (gate change)    GDS         +6.3     0.0       +8.2    0         0      115,991 cells, 57.0%
eco-07        route-05 database               ECO, GDS    +6.3     0.0       +8.2    \-        0      115,992 cells, 1 slew buffer
eco-08        route-05 database, f492fc4      ECO, GDS    +6.3     0.0       +8.2    \-        \-     no cell added; its views committed
release-1.0   commit 3e4f4ba, clean clone     signoff     +6.3     0.0       +8.2    0         0      SIGNOFF PASS, route-05 reproduced
ci-03         commit 3e4f4ba, clean clone     quick pl.   \-       \-        \-      \-        \-     .ci/run 8 of 8 in 9 min 37 s
power-01      commit 3e4f4ba, clean clone     ECO, power  +6.3     0.0       +8.2    0         \-     release-1.0 reproduced, 116.7 mW
route-06      commit beae8e4 (leaf gates)     global rt.  +11.2    0.0       +15.0   0         \-     116,500 synthesized, four trees
release-1.1   commit 517991c, clean clone     signoff     +13.0    0.0       +6.1    0         0      SIGNOFF FAIL on 4, 77.5 mW
eco-09        release-1.1 database            ECO, GDS    +13.0    0.0       +6.9    \-        \-     2 slew and 2 hold buffers
route-07      commit 41a6f16 (fixes)          clock tree  \-       \-        \-      \-        \-     stopped in detailed route
ci-04         commit a643f55, clean clone     quick pl.   \-       \-        \-      \-        \-     .ci/run 8 of 9 in 9 min 12 s
rtl-01        route-07 floorplan database     rtl probes  \-       \-        \-      \-        \-     SDFH scan flops trip rtl check
route-08      commit 8be28e1, route-07 dbs    ECO, views  +9.1     0.0       +6.0    0         0      118,817 placed, 57.6%
ci-05         commit 7e348f6, clean clone     quick pl.   \-       \-        \-      \-        \-     .ci/run 9 of 9 in 17 min 23 s
release-1.1b  commit e81daef, clean clone     signoff     +9.1     0.0       +6.0    0         0      SIGNOFF OPEN (rtl tool), 77.5 mW
ci-06         commit 7f60709, clean clone     quick pl.   \-       \-        \-      \-        \-     .ci/run 9 of 9 in 12 min 13 s
rtl-02        route-08 ECO database           rtl check   \-       \-        \-      \-        \-     same 2,540 registers differ
cts-01        route-08 placed database        clock tree  +10.5    \-        +14.8   \-        \-     no pre_cts move: worse spread
route-09      commit fbb31e4 (review notes)   ECO         \-       \-        \-      \-        \-     exit 0, databases lost
ci-07         commit fbb31e4, clean clone     quick pl.   \-       \-        \-      \-        \-     .ci/run 9 of 9 in 30 min (3 jobs)
rtl-03        commit 41fe0ef floorplan db     rtl check   \-       \-        \-      \-        \-     same 2,479 registers differ
release-1.1c  commit fbb31e4, clean clone     signoff     +9.1     0.0       +6.0    0         0      SIGNOFF OPEN (rtl tool), 77.5 mW
rtl-04        release-1.1c ECO database       rtl check   \-       \-        \-      \-        \-     same 2,540 registers differ
rtl-05        41fe0ef floorplan, SE tied low  rtl probe   \-       \-        \-      \-        \-     same 2,479: hold not the cause
rtl-06        floorplan, memory gates out     rtl probe   \-       \-        \-      \-        \-     2,528 registers differ
rtl-07        floorplan, register gates out   rtl probe   \-       \-        \-      \-        \-     2,484 registers differ
rtl-08        floorplan, all leaf gates out   rtl probe   \-       \-        \-      \-        \-     PASS: SDFH with leaf gates fails
rtl-09        floorplan, paths on core_root   rtl probe   \-       \-        \-      \-        \-     2,005 differ: not gates in series
views-01      release-1.1c database           views       \-       \-        \-      \-        \-     trunk report = release-1.1b's
views-02      release-1.1c ECO database       views       \-       \-        \-      \-        \-     area, leakage; rebuilt 5 of 5
tb-01         commit ec9354f                  benches     \-       \-        \-      \-        \-     bench 19/19, mutants 27/30, 20/20
ci-08         commit bc3e175, clean clone     quick pl.   \-       \-        \-      \-        \-     .ci/run 9 of 9 in 33 min (6 jobs)
release-1.1d  commit 2ffaabd, clean clone     signoff     +9.1     0.0       +6.0    0         0      SIGNOFF OPEN (rtl tool), 77.5 mW
review-01     release 1.2 RTL, probe          top bench   \-       \-        \-      \-        \-     R27 to R34; rows 2 to 5 take 457
tb-02         release 1.2 RTL                 unit bench  \-       \-        \-      \-        \-     36 of 36, gate_due 458 passes
rtl12-01      release 1.2 RTL                 benches     \-       \-        \-      \-        \-     bench 19/19, mutants 27/30, 20/20
due-01        release 1.2 RTL                 top bench   \-       \-        \-      \-        \-     block 0 at unit 459 cycles
duty-01       release 1.2 RTL                 top bench   \-       \-        \-      \-        \-     tx gates shut 31.69%, 31.64%
replay-01     commit 2ffaabd                  benches     \-       \-        \-      \-        \-     replay margin >= 15,000 ppm
replay-02     release 1.2 RTL                 benches     \-       \-        \-      \-        \-     same ranges as replay-01
ci-09         commit fb2dcde, clean clone     quick pl.   \-       \-        \-      \-        \-     .ci/run 9 of 9 in 30 min (6 jobs)
patch-01      release-1.1d ECO database       ECO route   \-       \-        \-      \-        \-     guide on M5, 18 nets unrouted
patch-04      release-1.1d ECO database       patch GDS   +9.1     0.0       +6.0    \-        0      8 spares, 18 nets; frozen layers
patch-04b     patch-04 database               frozen      \-       \-        \-      \-        \-     17 of 18; goals 0 cells, 18 nets
patch-04c     patch-04 database               frozen      \-       \-        \-      \-        \-     frozen PASS, 17 of 17
tb-03         commit cffdfa9                  unit bench  \-       \-        \-      \-        \-     hold at 16 phases: lag -4 to 41
tb-04         3ef4bc6 and cffdfa9             unit bench  \-       \-        \-      \-        \-     underruns before, none after
tb-05         commit cffdfa9                  unit bench  \-       \-        \-      \-        \-     boundary 256 of 256 at 459 to 464
tb-06         cffdfa9, five mutants           unit bench  \-       \-        \-      \-        \-     all five caught
rtl13-01      commit cffdfa9                  benches     \-       \-        \-      \-        \-     bench 19/19, mutants 27/30, 20/20
ports-01      commit cffdfa9                  top bench   \-       \-        \-      \-        \-     lead 10.3 to 20.5 ns, idle 0.19/cw
release-1.3a  commit cffdfa9, clean clone     signoff     +8.0     0.0       +5.2    0         0      SIGNOFF FAIL (rebuilt), 77.5 mW
release-1.3b  commit cf37434, clean clone     views       +8.0     0.0       +5.2    0         0      rebuilt 5 of 5; ECO db = 1.3a's
rtl13-02      release-1.3a synthesis          rtl check   \-       \-        \-      \-        \-     2,558 differ on synthesized netlist
rtl13-03      3ef4bc6 synthesis               rtl check   \-       \-        \-      \-        \-     PASS 7 of 7: failure comes with cffdfa9
rtl13-04      cffdfa9, floor half only        rtl check   \-       \-        \-      \-        \-     2,330 differ: the floor trips it
rtl13-05      cffdfa9, floor as one-bit flag  rtl check   \-       \-        \-      \-        \-     2,552 differ: not the SDFF mapping
rtl13-06      cffdfa9, patience 32            rtl check   \-       \-        \-      \-        \-     2,558 differ: not a time-out
rtl13-07      3ef4bc6, HOLD_CYCLES 31         rtl check   \-       \-        \-      \-        \-     PASS 7 of 7
rtl13-08      cffdfa9, no floor register      rtl check   \-       \-        \-      \-        \-     2,543 differ
rtl13-09      cffdfa9, floor for every block  rtl check   \-       \-        \-      \-        \-     2,553 differ
lockstep-01   release-1.3a ECO netlist        lockstep    \-       \-        \-      \-        \-     12 of 12 runs, no mismatch
lockstep-02   the same, one gate mutated      lockstep    \-       \-        \-      \-        \-     FAIL as it must (4 runs)
lockstep-03   release-1.3a synthesis          lockstep    \-       \-        \-      \-        \-     12 of 12 runs, no mismatch
lockstep-04   release-1.3c ECO netlist        lockstep    \-       \-        \-      \-        \-     12 of 12 runs, no mismatch
release-1.3c  commit 990aaf8, clean clone     signoff     +8.0     0.0       +5.2    0         0      SIGNOFF OPEN (rtl), 77.5 mW
ci-10         commit d7cec90, clean clone     quick pl.   \-       \-        \-      \-        \-     .ci/run 9 of 9 in 15 min (15 jobs)
tb-07a        commit 0fa3275 (age form)       unit bench  \-       \-        \-      \-        \-     FAIL: pause 459/11/48 runs dry
rel-1.4-0     commit 0fa3275, clean clone     global pl.  \-       \-        \-      \-        \-     stopped, the rule was replaced
tb-08         c4d64d6 and 0fa3275             unit bench  \-       \-        \-      \-        \-     pause 10, 11: 16 of 60 fail before
tb-09         commit 1d6fd34                  unit bench  \-       \-        \-      \-        \-     pause 9 to 12: 120 of 120, 16 fails
tb-07         commit 1d6fd34                  unit bench  \-       \-        \-      \-        \-     suite passes, 93 runs
tb-10         1d6fd34, six mutants            unit bench  \-       \-        \-      \-        \-     all six caught
tb-11         commit 1d6fd34                  unit bench  \-       \-        \-      \-        \-     rule checked per decision, passes
pause-01      commit 1d6fd34                  top bench   \-       \-        \-      \-        \-     49 to 0 pause 4 to 8 cycles
gap-01        commit 1d6fd34                  unit bench  \-       \-        \-      \-        \-     line runs dry at 1-5, 2-5 supply
release-1.4a  commit 1d6fd34, clean clone     signoff     +6.5     0.0       +5.9    0         0      SIGNOFF FAIL (rebuilt), 77.5 mW
release-1.4b  release-1.4a database, 4ea20b3  signoff     +6.5     0.0       +5.9    0         0      SIGNOFF OPEN (rtl), rebuilt 5/5
ci-11         commit d3723fc, clean clone     quick pl.   \-       \-        \-      \-        \-     .ci/run 9 of 9 in 33 min (4 jobs)
rtl14-01      release-1.4a synthesis          rtl check   \-       \-        \-      \-        \-     PASS: synthesis is not the cause
rtl14-02      the same, -nofsm                rtl check   \-       \-        \-      \-        \-     PASS
rtl14-03      the same, -noshare              rtl check   \-       \-        \-      \-        \-     PASS
rtl14-04      release-1.4a floorplan          stand-in    \-       \-        \-      \-        \-     PASS
rtl14-05      release-1.4a placement          stand-in    \-       \-        \-      \-        \-     PASS
rtl14-06      release-1.4a clock tree         stand-in    \-       \-        \-      \-        \-     PASS
rtl14-07      release-1.4a global route       stand-in    \-       \-        \-      \-        \-     2,555 registers differ
rtl14-08      release-1.4a detailed route     stand-in    \-       \-        \-      \-        \-     2,555 registers differ
rtl14-09      release-1.4a final base         stand-in    \-       \-        \-      \-        \-     2,555 registers differ
rtl14-10      release-1.4a ECO                stand-in    \-       \-        \-      \-        \-     2,555 registers differ
rtl14-11      release-1.4a placement          rtl check   \-       \-        \-      \-        \-     PASS with scan flops
rtl14-12      release-1.4a clock tree         rtl check   \-       \-        \-      \-        \-     PASS with scan flops
rtl14-13      global route, sizes undone      stand-in    \-       \-        \-      \-        \-     2,555 registers differ
rtl14-14      global route, buffers undone    stand-in    \-       \-        \-      \-        \-     2,555 registers differ
rtl14-15      global route, swaps undone      stand-in    \-       \-        \-      \-        \-     PASS
rtl14-16      clock tree, both swaps made     stand-in    \-       \-        \-      \-        \-     2,555 registers differ
rtl14-17      clock tree, NAND3 swap          stand-in    \-       \-        \-      \-        \-     2,555 registers differ
rtl14-18      clock tree, NAND2 swap          stand-in    \-       \-        \-      \-        \-     PASS
rtl14-19      clock tree, NAND3 swap          rtl check   \-       \-        \-      \-        \-     2,542 registers differ
tb-12         commit 53d9134                  top extra   \-       \-        \-      \-        \-     catch-up PASS, mutant fails
mut-01        commit 53d9134 tree             mutants     \-       \-        \-      \-        \-     27/30, 20/20
release-1.5a  commit beca54b, clean clone     signoff     +11.0    0.0       +6.0    0         0      SIGNOFF FAIL (rebuilt), rtl PASS
rtl15-01      release-1.5a global route       rtl check   \-       \-        \-      \-        \-     PASS
ci-12         commit f50a637, clean clone     quick pl.   \-       \-        \-      \-        \-     .ci/run 9 of 9 in 33 min (4 jobs)
release-1.5b  release-1.5a database, f2c66b2  signoff     +11.0    0.0       +6.0    0         0      SIGNOFF PASS, 30 checks
release-1.5c  release-1.5a database, d011ba4  signoff     +11.0    0.0       +6.0    0         0      SIGNOFF PASS, 30 checks
release-1.5d  release-1.5a database, d011ba4  --release   +11.0    0.0       +6.0    0         0      FAIL: mutants 25/30 top bench
ci-13         commit d011ba4, clean clone     quick pl.   \-       \-        \-      \-        \-     .ci/run 9 of 9 in 30 min (4 jobs)
============  ==============================  ==========  =======  ========  ======  ========  =====  ==============================

The records of these runs are place_01.rst, place_02.rst, grt_01.rst,
place_03.rst, route_01.rst, eco_03.rst (eco-03 and eco-04),
route_02.rst (route-02a and route-02b), route_03.rst (route-03 and
eco-vt-01), eco_05.rst, route_04.rst (grt-04a, route-04 and eco-06), ci_01.rst
(ci-01, ci-02 and ci-03), route_05.rst (route-05, eco-07 and eco-08) and
release_10.rst (release-1.0), power_01.rst (power-01), route_06.rst
(route-06), release_11.rst (release-1.1, eco-09, route-07 and ci-04),
rtl_01.rst (rtl-01) and release_11b.rst (route-08, ci-05, release-1.1b and
ci-06) and route_09.rst (rtl-02, cts-01, route-09 and ci-07) and release_11c.rst
(rtl-03 and release-1.1c), rtl_04.rst (rtl-04 to rtl-09) and views_02.rst
(views-01, views-02, tb-01 and ci-08), release_11d.rst (release-1.1d) and
release_12a.rst (review-01, tb-02, rtl12-01, due-01, duty-01, replay-01,
replay-02, ci-09, patch-01 to patch-04, patch-04b and patch-04c),
release_13a.rst (tb-03 to tb-06, rtl13-01 to rtl13-05, ports-01,
release-1.3a and release-1.3b), release_13c.rst (rtl13-06 to rtl13-09,
lockstep-01 to lockstep-04, release-1.3c and ci-10), release_14a.rst
(tb-07 to tb-11, tb-07a, rel-1.4-0, pause-01, gap-01, release-1.4a,
release-1.4b and ci-11), release_15a.rst (rtl14-01 to rtl14-19,
rtl15-01, tb-12, mut-01, release-1.5a, release-1.5b and ci-12),
release_15c.rst (release-1.5c, release-1.5d and ci-13). Cts-01's
slack is the clock tree stage's own log. Route-08's and release-1.1b's slack is sign-off's on the
same ECO database; ci-05 ran at ``CI_JOBS=6`` beside route-08. The eco-09
figures are the ECO stage's own sessions and its router's check, run on a
copy of release-1.1's base database; sign-off did not judge its layout. Route-01's figures are the flow's own
extraction after routing (hold at the fast corner, DRC from the detailed
router); the sign-off figures are in route_01.rst and route_03.rst.
Run grt-01 used clock tree and routing scripts that were not yet
committed. The eco-04 slack is the ECO's own repair on route-01's
parasitics, before routing. The eco-05 figures are the stage's own
one-corner sessions on the variant's extraction, and its DRC is
sign-off's on the variant. Place-05 is ``make check-flow`` at 3 threads on
the transmit gate change before it was merged: check_place.tcl was clean
in both modes there, and the same script reported 4,127 failures (two
tied gate enables and 4,125 unconstrained endpoints) on route-04's placed
database of the RTL before the change. Ci-01 and ci-02 are the CI runs
on the quick placement that CI checks, at ``CI_JOBS=3``. Their cells are
those of the quick database, without design repair's buffers.
