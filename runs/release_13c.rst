..
   ===========================================================================
   release_13c.rst: record of the rtl check's failure and release 1.3's run
   ===========================================================================

================================================================================
repeater_pcs: Runs rtl13-06 to rtl13-09, lockstep-01 to 04, release-1.3c, ci-10
================================================================================

1. Why
======

signoff's rtl check fails on the synthesized netlist of commit cffdfa9,
the RTL of release 1.3, and passes on that of 3ef4bc6, the RTL before the
start rule (runs rtl13-02 and rtl13-03, runs/release_13a.rst). The runs
below look for the part of the change that trips it, and test the new
RTL against its netlists by another means.

All runs below ran on 24 and 25 December on one machine of 15 cores and
47 GB, beside run release-1.3c.

2. The rtl check on variants of the RTL
=======================================

Each run synthesized a copy of the RTL with ``make synth NUM_CORES=2`` in
a clean clone, copied 1_synth.odb to the variant synth_rtl, and ran
``signoff run signoff/repeater_pcs.toml -D variant=synth_rtl --only rtl
-j 2``, as rtl13-02 to rtl13-05 did.

========  ===============================================  ========================================
Run       RTL                                              rtl check
========  ===============================================  ========================================
rtl13-02  cffdfa9                                          fails: 2,558 registers, 146 of the RTL
                                                           without a partner
rtl13-03  3ef4bc6                                          PASS, 7 of 7
rtl13-06  cffdfa9, with patience 32 in place of 4          fails as rtl13-02, 712 s against 731
rtl13-07  3ef4bc6 with HOLD_CYCLES 31 in place of 32       PASS, 7 of 7, 64 points on random
                                                           cycles
rtl13-08  cffdfa9 with start_delay as a continuous         fails: 2,543 registers, 133 of the RTL
          assignment, so no register of its own            without a partner
rtl13-09  cffdfa9 with the floored delay used for every    fails: 2,553 registers, 145 of the RTL
          block, so no start-block multiplexer             without a partner
========  ===============================================  ========================================

The check's verdict does not follow its time-outs (rtl13-06), and a
change of a constant in the same module of 3ef4bc6 keeps it passing
(rtl13-07). The register of the floor is not needed to trip it either
(rtl13-08), nor the start block's multiplexer (rtl13-09): the floor's
comparison on FORWARD_DELAY and the sum after it are enough. With those the check again finds no partner for the same registers
of the configuration parsers, receive FIFOs, correction units and solver,
which the change does not touch, and which rtl13-03 and rtl13-07 pair.
Why the added logic moves the pairing of registers that are not in its
fan-in or fan-out was not found; the check's own sources were not read.
A first try of rtl13-09 was stopped during synthesis to leave memory to
release-1.3c's detailed route, and was started again afterwards. Reports:
runs/reports/release_13c/rtl13_06_patience32.txt, rtl13_07_hold31.txt,
rtl13_08_comb_floor.txt and rtl13_09_floor_all.txt.

3. The netlist against the RTL in lockstep
==========================================

tests/rtl_lockstep runs every run of the top bench on the RTL and a
netlist side by side. Both copies get the same inputs, the bench sees the
RTL's outputs, and the 69 functional output bits of the two copies are
compared every 100 ps once the four resets have first been released. A
difference that still stands 1 ps later is counted as a mismatch. Cells
are the kit's Liberty functions, as in the scan shift check, and every
register starts at 0.

===========  ==========================================  ===========================================
Run          Netlist                                     Result
===========  ==========================================  ===========================================
lockstep-01  release-1.3a's ECO database                 PASS: 12 of 12 runs, 5,838,542 samples,
                                                         no mismatch, bench PASS in each
lockstep-02  the same, with one gate in front of         FAIL as it must: 4 runs with mismatches
             u_config.loss_count[2] given the            (uncorrectable, lock, replay, config),
             complement function (--mutate)              while the bench passed all 12
lockstep-03  the synthesized netlist of cffdfa9, on      PASS: 12 of 12 runs, 5,838,542 samples,
             which rtl13-02 fails                        no mismatch
lockstep-04  release-1.3c's ECO database, with the       PASS: 12 of 12 runs, 5,838,542 samples,
             committed script (runs side by side)        no mismatch, 639 s at 3 jobs
===========  ==========================================  ===========================================

The config run writes FORWARD_DELAY = 459, so the floor is in use in it.
The netlist on which the rtl check reports 2,558 differing registers
gives the RTL's outputs in every sample of every run (lockstep-03). This
is a simulation on the bench's traffic, not a proof: a difference that the
bench does not reach, or that needs other start states, is not seen.
The mutated gate drives only the flop u_config.loss_count[2]. Its first
mismatches show on status_lock_a (three runs) and txa_data (config), and
the bench's own checks did not notice it. The flop is bit 2 of
LOSS_COUNT, the lock-loss threshold (reset value 4), so a netlist fault
in that register passes the top bench, which is locked; lockstep catches
it through the lock status. The sample count of the config
run was 828,799 in lockstep-01 and lockstep-02 and 828,806 in lockstep-03
and lockstep-04, although lockstep-01 and lockstep-04 read the same
database, so that run does not always end at the same time. The cause was
not traced. ``make rtl-lockstep-test`` on release-1.3c's database, after ci-10,
gave the same four failing runs and printed its PASS line (the mutated
netlist's outputs differ from the RTL's). Reports:
runs/reports/release_13c/lockstep_01_release13a.txt,
lockstep_02_mutant.txt, lockstep_03_synth_cffdfa9.txt,
lockstep_04_release13c.txt and lockstep_test_target.txt.

4. Release-1.3c
===============

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran in a clean clone
of commit 990aaf8 with no build folder and an empty HOME, from 23:20 on
24 December. Its RTL and flow are those of release-1.3a (cffdfa9), and
its views/ folder holds the views committed from release-1.3a. Detailed
route peaked at 44.9 GB, and the sign-off verdict came at 02:03.

The ECO database has release-1.3a's SHA-1 (94bb3c383c9e...), and every
ECO report (the ECO table, the VT and final timing of both modes at both
corners, the DEF comparison) equals release-1.3a's byte for byte, as do
the VT swap list and every sign-off figure below.

===================  ==============================  ===============================
Check                release-1.3a                    release-1.3c
===================  ==============================  ===============================
Verdict              SIGNOFF FAIL, 26 passed         SIGNOFF OPEN, 27 passed
rebuilt              FAIL (views of release 1.1)     PASS, 5 of 5
rtl                  open under the tool row         open under the tool row,
                                                     2,558 of 18,336 registers
Setup, hold          +7.99 ps, +5.16 ps              +7.99 ps, +5.16 ps
Power, IR drop       77.51 mW, 0.61%                 77.51 mW, 0.61%
===================  ==============================  ===============================

Every other check passed: bench 19 of 19, coverage 99.0% and 98.5%,
mutants 27 of 30 and 20 of 20, gatesim 24 of 24, equiv, drc, lvs,
routing, slack (48 of 48), clocks, electrical and the rest
(runs/reports/release_13c/signoff_summary.txt). The record step wrote
the run's figures to runs/signoff.csv, which is committed from this run.
The own checks of ``make signoff`` gave the same reports as release-1.3a's
but for paths and times (runs/reports/release_13c/own_checks.txt). The
clock report met every clock target, M7 had no shape on its 1,677
reserved tracks, the SLVT share was 0.7%, all 16 scan chains shifted
clean, and the four-state reset check, the shift exception proof and the
spare-cell check (1,120 spares in 112 groups) passed. The rtl stand-in
failed as in release-1.3a (2,558 registers). The commit predates
tests/rtl_lockstep, so its command line was run on this database beside
the run (lockstep-04, section 3) and passed.

5. CI
=====

Run ci-10 ran ``.ci/run`` in a clean clone of commit d7cec90 with an
empty HOME and ``CI_JOBS=15``, after release-1.3c had finished, on an
otherwise idle machine. All 9 parts passed in 14 min 58 s (mutants 408
s, quick-place 482 s, bench 156 s, gates 182 s).
