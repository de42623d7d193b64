..
   ===========================================================================
   release_13a.rst: record of the open-packet fix and its new layout
   ===========================================================================

==========================================================================
repeater_pcs: Runs tb-03 to tb-06, rtl13-01, ports-01, release-1.3a and b
==========================================================================

1. Why
======

Two legal inputs made a transmit unit close an open packet with an error
block although every block of the packet had been decoded in time
(*repeater_pcs: Design Review*, section 9, R35 and R36): the catch-up after
a replay, when a start block reaches the queue alone, and FORWARD_DELAY at
459, when block 0 of a received codeword arrives in its due cycle while the
packet needs it up to two cycles earlier. Commit cffdfa9 changes the start
rule (*repeater_pcs: Interface and Rules*, section 7.3, rule 3). A start
block is due no earlier than 466 cycles after its stamp while
FORWARD_DELAY lies between 459 and 465, and it waits until the block
behind it has reached the transmit unit, except at position 49. The
change is in transmit_block_queue.sv (start_delay, head_followed) and
transmit_block_select.sv (alone). The layout was made again from synthesis
with it, and with the block coming term of release 1.2's RTL (R17), so the
metal patch of runs/release_12a.rst is no longer used.

All runs below ran on 24 December on one machine of 15 cores and 47 GB.

2. Unit bench
=============

The transmit unit bench (tests/unit/transmit) has three new tests:
catchup (replays requested every 6 to 15 codewords, blocks supplied every
4 to 5 cycles, packets of 64 to 200 bytes), boundary (FORWARD_DELAY 459
to 489, block 0 shown to the unit 458 cycles after its stamp, packets of
64 to 300 bytes, +phase) and start_alone (every decision with a start
block at the head checked against rule 3, and 50 lone start blocks).

=====  ==============================================  ==========================================
Run    What                                            Result
=====  ==============================================  ==========================================
tb-03  hold at 16 phases, 0 and 100 ppm either way,    48 of 48 pass, lowest lag -4 cycles,
       FORWARD_DELAY 476, RTL cffdfa9                  highest 41 (equal to the RTL of 3ef4bc6)
tb-04  catchup at FORWARD_DELAY 459 to 489 and         RTL of 3ef4bc6 (snapshot): catchup fails
       boundary at phases 35, 105, 240 and 310         at every delay (6 to 12 underruns),
                                                       boundary at 459 (59 to 132), 460 (13
                                                       to 53) and 462 (phase 35, one); RTL
                                                       cffdfa9: all pass
tb-05  boundary at 64 phases (0 to 315 in steps of     256 of 256 pass on cffdfa9; 23 phases
       5) at FORWARD_DELAY 459, 460, 462 and 464       had failed at 459 on 3ef4bc6
tb-06  five hand mutants of the new lines, against     all five caught (table below)
       catchup, boundary and start_alone
=====  ==============================================  ==========================================

The mutants of tb-06, each built in a copy of the RTL:

========================================  ======================================================
Mutant                                    Caught by
========================================  ======================================================
alone tied to 0                           catchup at 459 and 476, start_alone
no exemption at position 49               start_alone only
head_followed without the arrival stage   start_alone only (13 decisions in one arrival cycle)
no floor (start_delay = FORWARD_DELAY)    catchup at 459, boundary at 459 (100 and 130 errors)
floor at 465                              the bench's due and hold flag reference only
========================================  ======================================================

``make -C tests/unit/transmit run`` passed on cffdfa9 with start_alone
(63 bench runs and two encoder runs, 306 s with its builds). The boundary
runs below 466 check the lag against the floor, since packet data then
leaves as it would at 466 (lag 3 to 47 cycles behind FORWARD_DELAY at
459, 41 or less behind the floor).

3. Rtl13-01 and ports-01
========================

Rtl13-01 is ``make bench`` and ``make mutants`` on cffdfa9 at three and
two threads: lock, design, bench and coverage passed (19 of 19 runs,
latency 543.3 ns, throughput 100%, lines 99.0%, branches 98.5%), and
mutants 27 of 30 and 20 of 20, with the three survivors of release 1.0.
``make bench`` passed again on commit 0916a83, whose extra bench holds
the new unit tests (19 of 19).

Ports-01 is tests/port_timing/run.sh on cffdfa9 (1 min 41 s). Over
70,462 decided positions of both units in five top-bench runs, a position
was decided 10.29 to 20.52 ns before its block's first bit left tx_data
(derived bound 9.69 to 25.60 ns); new codewords were committed 18.83 to
22.51 ns and replayed ones 18.83 to 22.31 ns before their first bit
(derived 11.69 to 25.60 ns). With every clock nominal (run config) each
unit inserted and deleted 47 and 48 idle blocks in 254 codewords, nearly
all where the head's age was raised by the transmitted gap. The script
failed as it must with a bound made too tight and with an unknown test.

4. Release-1.3a
===============

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean clone of
cffdfa9 with no build folder and an empty HOME, started at 17:38.

=========================  ==========  ==================================
Stage                      Time        Figure
=========================  ==========  ==================================
Synthesis                  6 min       117,198 cells, 26,859 um2
Global placement           6 min       \-
Clock tree                 8 min       \-
Global route               9 min       setup +9.8 ps, hold +15.0 ps (FF)
Detailed route             61 min      44.9 GB peak, 0 violations
Final report               8 min       setup -3.8 ps, hold +4.1 ps (FF)
ECO stage                  24 min      setup +7.99 ps, hold +5.16 ps
Sign-off run               about 38    SIGNOFF FAIL, 26 passed
=========================  ==========  ==================================

The sign-off run (runs/reports/release_13a/signoff_summary.txt) failed
only on rebuilt, whose five items compared the committed views, still
release 1.1's, with this layout's; rtl is the tool item of tb/pending
(2,558 of 18,336 registers, the same kind of failure as in release 1.1).
equiv proved the layout equal to the synthesis of cffdfa9. Power was
77.51 mW against the goal of 90, IR drop 0.61%, setup +7.99 ps and hold
+5.16 ps, coverage 99.0% and 98.5%, mutants 27 of 30 and 20 of 20. The
record step wrote the run's figures to runs/signoff.csv in the clone
(hold 0.005158 ns, setup 0.007986 ns, power 77.5108 mW), but that file
was not committed from this run. The views were then committed from this run (commit cf37434).

Own checks on the ECO database
(runs/reports/release_13a/own_checks.txt):

* clock report: all clock targets met. core_clk insertion 324.4 ps and
  skew 61.2 ps at the slow corner, gate output spread 12.0 ps (slow) and
  9.1 ps (fast), leaf gate enables at least 307.5 ps setup and 95.8 ps
  hold, 16,090 of 17,665 core_clk flops behind gates (91.1%);
* M7 reservation: no shape on the 1,677 reserved tracks;
* layout figures: utilization 57.7%, SLVT share 0.7%;
* scan shift through all 16 chains: PASS (219 s);
* four-state reset check: PASS, shift exception proof: PASS, spare-cell
  check: PASS (1,120 spares in 112 groups);
* rtl stand-in: FAIL. With the scan swap undone (18,171 flops back to
  their plain twins), signoff's rtl check still found 2,558 of 18,351
  registers and the outputs status_uncorrect_a and status_uncorrect_b
  different from the RTL, the same count as on the scan netlist, with 146
  registers of the RTL without a partner (133 in release 1.1). The first
  ones named are configuration registers (u_config.replay_seq_b), which
  the change does not touch, and equiv proved the same layout equal to
  the synthesis. On release-1.1c's database the stand-in had passed.

Run rtl13-02 put the synthesized netlist of the same run (1_synth.odb, as
a variant of its own) through signoff's rtl check at three threads. It
failed the same way, with 2,558 of 18,351 registers and the two
status_uncorrect outputs (runs/reports/release_13a/rtl13_02_synth.txt).
The check's point list gives 2,013 registers without a partner (among
them 260 and 233 of the two block queues, 265 of each receive FIFO and
160 of each correction unit), 683 undecided, and 545 that differ: 261 in
each transmit FIFO, pace_ok and modeled_level of each transmit unit, both
transmit gate enables and five configuration registers.

Run rtl13-03 made the same check on the synthesized netlist of commit
3ef4bc6, the RTL before the start rule, in a clone of its own: PASS, 7 of
7, with no register unmatched and 70 undecided
(runs/reports/release_13a/rtl13_03_synth_3ef4bc6.txt). The failure
therefore comes with the start rule's change. Whether signoff's matching
fails on it, as it failed on the scan netlists of release 1.1, or the
synthesis of the new RTL differs from the RTL was not settled. What
speaks for the netlist: equiv proves the layout equal to its synthesis,
gatesim ran all 24 runs of the top bench on the final netlist and passed,
and the differing registers are the free-clock pacing and FIFO registers
whose inputs come from the unmatched queue registers. What is missing is
a proof of the new RTL against its netlist.

Run rtl13-04 made the check on the synthesis of cffdfa9 with the select
and the transmit unit of 3ef4bc6, so with the floor alone and no waiting
for the block behind: it failed too, with 2,330 registers
(runs/reports/release_13a/rtl13_04_floor_only.txt). The floor half is
enough to trip it. The synthesized netlist of cffdfa9 holds only
transmit B's start_delay flops: synthesis merged transmit A's, which
compute the same value, into them. It did the same with late_offset,
soon and soon_hold on 3ef4bc6, where the check passed, so the merge alone
does not explain the failure. start_delay is mapped to flops with a
synchronous set and reset (the window's condition), which late_offset is
not.

Run rtl13-05 tried that difference: in a scratch copy of cffdfa9 the
start_delay register was replaced by a one-bit register of the window
condition and a multiplexer after it, and the synthesized netlist failed
the check again (2,552 registers; runs/reports/release_13a/rtl13_05_flag.txt).
In every failing run the check lists 133 to 155 registers of the RTL
without a partner, starting with the configuration parsers' remainder
registers, which the change does not touch; in the passing run rtl13-03
it lists none. The same note came with release 1.1's scan netlists. The
cause was not found. The scratch change was not kept.

5. Release-1.3b
===============

``make NUM_CORES=12 .../eco/6_final.gds``, ``make view-files`` and
``signoff run --only rebuilt`` in a clean clone of cf37434 with an empty
HOME, started at 20:36 beside the rtl runs above, ended at 22:54. The ECO
database has release-1.3a's SHA-1 (94bb3c38), and so has the global
placement; the ECO table is equal line for line; rebuilt passed 5 of 5,
so the committed LEF and Liberty views are those that the committed
files build (runs/reports/release_13a/release_13b_rebuilt.txt). Detailed
route took 62 min at 44.2 GB. Only rebuilt was run on this database; the
other checks are release-1.3a's on the identical database.

6. Not run
==========

* No top-bench test covers the catch-up or FORWARD_DELAY 459; the top
  testbench is locked, and the unit bench carries the cases.
* catchup models the correction unit's supply as one block in 4 to 5
  cycles. With 3 to 4 cycles no failure was seen on the old RTL either.
* The hand mutants of tb-06 were run only on the unit bench. Two of them
  (no exemption, followed without the arrival stage) are caught by
  start_alone alone, the second only through decisions that fall in the
  one arrival cycle (14 in the run). The floor at 465 changes no line
  result and is caught only by the flag reference.
* start_alone does not place a lone start's arrival exactly at position
  49, and runs only at nominal tx_clk.
* The register-gate move in flow/cts/pre_cts.tcl, which the README meant
  to drop at the next layout change, is still in; this layout was made
  with it.
