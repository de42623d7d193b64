..
   ===========================================================================
   release_15a.rst: record of the rtl check's pin swaps and release 1.5
   ===========================================================================

============================================================================
repeater_pcs: Runs rtl14-01 to rtl14-19, tb-12, mut-01 and release 1.5
============================================================================

1. Why
======

signoff's rtl check failed on release 1.4's ECO database (2,542 of 18,347
registers, run release-1.4a) and so did the rtl stand-in, which undoes
the scan swap first (2,555). Release 1.3's synthesized netlist had failed
as well (run rtl13-02), so the cause could have been the RTL's synthesis,
the scan flops and clock gates, or a later stage. The runs below find the
stage and the change that trip the check, and lay the block out again
without that change. The mutant check's survivor of the start rule gets a
top-level test.

All runs below ran on 25 December on one machine of 15 cores and 47 GB.

2. The rtl check on release 1.4's netlists
==========================================

Each run put one netlist through signoff's rtl check (signoff 1.6d) at
two threads, in a scratch clone of commit b217b9a, whose RTL and flow
equal 1d6fd34's. Synthesis runs used ``make synth NUM_CORES=2`` and the
synthesized database as a variant. Stand-in runs used
``tests/rtl_standin/run.sh``, which undoes the scan swap, on a database
of run release-1.4a. Raw runs gave the check a database of release-1.4a
as it is, scan flops included.

========  ================================================  ===========================
Run       Netlist                                           rtl check
========  ================================================  ===========================
rtl14-01  synthesis of 1d6fd34, SHA-1 equal to              PASS, 7 of 7
          release-1.4a's
rtl14-02  the same with ``SYNTH_ARGS=-nofsm``               PASS, 7 of 7
rtl14-03  the same with ``SYNTH_ARGS=-noshare``             PASS, 7 of 7
rtl14-04  floorplan, stand-in                               PASS, 7 of 7
rtl14-05  placement, stand-in                               PASS, 7 of 7
rtl14-06  clock tree, stand-in                              PASS, 7 of 7
rtl14-07  global route, stand-in                            2,555 registers differ
rtl14-08  detailed route, stand-in                          2,555 registers differ
rtl14-09  final base database, stand-in                     2,555 registers differ
rtl14-10  ECO database, stand-in                            2,555 registers differ
rtl14-11  placement, raw                                    PASS, 7 of 7
rtl14-12  clock tree, raw                                   PASS, 7 of 7
rtl14-13  global route with the 14 resized cells given      2,555 registers differ
          their clock tree masters, stand-in
rtl14-14  global route without the 369 buffers that it      2,555 registers differ
          added, stand-in
rtl14-15  global route with its two pin swaps undone,       PASS, 7 of 7
          stand-in
rtl14-16  clock tree with the same two pin swaps made,      2,555 registers differ
          stand-in
rtl14-17  clock tree with the NAND3 swap alone, stand-in    2,555 registers differ
rtl14-18  clock tree with the NAND2 swap alone, stand-in    PASS, 7 of 7
rtl14-19  clock tree with the NAND3 swap alone, raw         2,542 registers differ
========  ================================================  ===========================

Every pass leaves 67 or 68 of 56,029 compare points to 20,000 random
cycles, as the check's note says. Every stand-in failure is the same: 2,555
registers and the outputs status_uncorrect_a and _b differ, and 144
registers of the RTL have no partner, starting with the configuration
parsers'.

The synthesized netlist of release 1.4 passes (rtl14-01), unlike release
1.3's, and so do the placed and clock tree databases, with their scan
flops and leaf clock gates, both as they are and with the swap undone.
The pending row's account of release 1.1, that the check fails on every
netlist holding both the scan flops and leaf clock gates, does not hold
for these netlists. The failure starts at global route. Against the
clock tree database, global route's database differs only in 369 added
buffers (hold and wire repair), 14 cells of other sizes or threshold
voltages, and two pin swaps of timing repair: the B and C inputs of
NAND3x2 ``_121790_`` and the A and B inputs of NAND2x2 ``_121791_``, in
the key solver's product of discrepancy and state, which feeds 276
handoff registers. No net with a name from the RTL changed its driver.
Undoing the buffers or the sizes leaves the failure (rtl14-13, rtl14-14);
undoing the two swaps removes it (rtl14-15), and making them on the clock
tree database brings it (rtl14-16). The NAND3 swap alone is enough
(rtl14-17), the NAND2 swap alone is not (rtl14-18), and on the clock
tree database as it is, scan flops included, the NAND3 swap makes the
check fail as it failed on release 1.4's ECO database, with 2,542
registers (rtl14-19 against rtl14-12). NAND inputs are
interchangeable, so the databases of each pair compute the same function:
the check's verdict follows a change that does not change the netlist's
function.

The swaps of rtl14-15 to rtl14-19 are made with
``tests/rtl_standin/swap_pins.py``; its output database for rtl14-16
equals the one used in the run byte for byte. The resized and unbuffered
databases of rtl14-13 and rtl14-14 came from a scratch script that was
not kept. Reports: runs/reports/release_15a/rtl14_runs.txt.

The flow now skips pin swaps in timing repair (``SKIP_PIN_SWAP`` in
flow/stages.mk, commit beca54b). The clock tree stage of release 1.4 made
no pin swap, and global route made only these two.

3. The catch-up at top level
============================

tests/catchup_top/catchup_top_tb.sv is a top-level bench of its own,
built from the top bench's packages and line monitor, whose far ends
place packets: 75% of port B's packets start at received block 48 and
15% at block 47, each after 6 to 9 idle blocks, and port A's far end asks
transmit A for a replay every 4 to 9 codewords, 2 to 11 codewords behind
the newest. At the end it checks transmit A's underrun count and the
buffer overflow flags (FAULTS), the replay counts, that no error block
reached port A's line and every frame arrived, that no port lost lock,
and that at least one start block from received block 47 or 48 was sent
in a backlog. tests/catchup_top/run.sh builds and runs it, and with
``--mutant`` builds it against a copy of the RTL in which transmit A's
start rule keeps its condition at 0, as the mutant check's survivor did,
and passes only if the bench then fails on transmit A's underruns.

tb-12
-----

``tests/catchup_top/run.sh`` and ``tests/catchup_top/run.sh --mutant``
on commit 53d9134:

.. code-block:: text

   CATCHUP replays: 96 requests sent, 0 held at the limit, 96 accepted, 96 replays seen on transmit A
   CATCHUP starts: 1345 on transmit A, 651 from received block 47 or 48, 623 of them at a lower position, 409 of those in a backlog
   CATCHUP backlog: port B to port A latency 540.4 ns before the replays and up to 1285.5 ns, about 129 blocks behind
   CATCHUP PASS
   catchup_top: PASS (17 s)

   ERROR at 209671.5 ns: transmit A counted 3 underruns (FAULTS 00000103)
   ERROR at 220549.5 ns: transmit A sent 3 error blocks, each closing a packet of port B
   CATCHUP FAIL transmit A sent an error block inside a packet of port B, seen at 33699.5 ns
   catchup_top: the mutant fails as it must (15 s)

With seeds 2 to 13 the RTL passed all 12 runs and the mutant failed all
12, with 2 to 6 error blocks each (on a draft that differed only in the
end checks). With a first placement of starts right after 2 to 5
idle blocks, the mutant failed only 20 to 30% of 300-codeword runs, so
the bench places 6 to 9. Each error block comes right before block 0 of
the next received codeword, as in the unit bench's pause test. FAULTS
also shows one underrun of transmit B, which the bench does not check;
it probably comes from the bench's restart of port A's receiver after
lock, which places its requests in the codeword, and was not traced. Report:
runs/reports/release_15a/tb_12_catchup.txt.

mut-01
------

``signoff run signoff/repeater_pcs.toml --only mutants -j 4`` on the
working tree of 53d9134, with the bench as an extra bench: 27 of 30 and
20 of 20 caught, in 1,064 s. The survivors are 3, 9 and 11, those of
release 1.0; the start rule's mutant is caught. The check notes that the
top bench alone catches 83.3% of the 30, and that only that figure binds
at a release, where the bar is 85%. Report:
runs/reports/release_15a/mut_01.txt.

4. Release-1.5a
===============

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` with an empty HOME in
a clean clone of commit beca54b, into which release-1.4a's build/flow
folder was copied first, so that the stage keys took synthesis, the
floorplan and global placement as they were; flow/stages.mk is an input
of the placement and later keys, so the run started at placement's
repair. It started at 11:26 and gave its sign-off verdict at about 14:05.
The placed and clock tree databases equal release-1.4a's byte for byte
(SHA-1 f653b68d and 233915d4). Global route reported the same slack as in
release 1.4 (setup +10.9 ps, hold +15.0 ps at FF) with repair_timing run
as ``-skip_pin_swap``, and its connections equal release-1.4a's but for
the two swaps. Its cell counts differ from release 1.4's by one or two
in six cell types (buffers and threshold voltages), with two buffers more
in all. Detailed route took 62
min 21 s with a peak of 44.5 GB. The base database after detailed route
missed setup by 0.30 ps at one endpoint, and the ECO stage's threshold
voltage swaps took it to +11.04 ps with no buffer
(runs/reports/release_15a/eco_table.txt).

The sign-off run (runs/reports/release_15a/signoff_summary.txt) failed
only on rebuilt, whose four Liberty items compared the committed views,
still release 1.4's, with this layout's; the LEF passed. rtl passed, 7 of
7 items: 18,189 of 18,256 registers' next states proved equal to the RTL
and 0 differences in 64 random runs of 20,000 cycles. Setup +11.04 ps and
hold +5.96 ps (FF), power 77.45 mW, IR drop 0.44% (VSS) and 0.36% (VDD),
bench 19 of 19, coverage 98.98% and 98.65%, mutants 27 of 30 and 20 of 20,
gatesim 24 of 24, equiv, drc, lvs and routing clean. The lock check was
not applicable in the clone, which has no locked copies beside it.

Run rtl15-01 put this run's global route database through the rtl check
while detailed route ran: PASS, 7 of 7.

The own checks all passed: the clock report (every clock target met;
core_clk insertion 321.7 ps and skew 59.7 ps at the slow corner, gate
output spread 8.2 ps slow and 11.6 ps fast), the M7 reservation, the
layout figures (57.7% utilization, 0.7% SLVT cells), scan shift through
all 16 chains, the four-state reset check, the shift exception proof, the
spare-cell check, the rtl stand-in (7 of 7, 969 s) and the lockstep
stand-in (5,838,542 samples in 12 runs, no mismatch, 393 s). make signoff
ended with status 1 because of the sign-off verdict. Report:
runs/reports/release_15a/own_checks.txt.

5. Release-1.5b
===============

``signoff run signoff/repeater_pcs.toml -j 10 --out
build/signoff/full15b`` in the project's checkout at commit f2c66b2, whose
views were committed from release-1.5a, with build/flow and build/views
linked to release-1.5a's, started at 14:06 beside release-1.5a's own
checks and ended at 14:46: SIGNOFF PASS, 30 passed, with frozen, antenna,
levels and faults not applicable. rebuilt passed 5 of 5 and lock 3 of 3.
rtl passed 7 of 7 in 2,318 s, with 67 of 56,029 compare points on its
random runs and the note that nothing fails under the pending row
repeater_pcs:rtl. record passed 17 of 17 against the runs/signoff.csv
that release-1.5a wrote. The checkout's uncommitted changes at the time
were documents and run records, none of them an input of a check. Report:
runs/reports/release_15a/signoff_summary_15b.txt.

``signoff run --release`` was not run. The mutant check's note gives
83.3% for the top bench alone, which binds at a release, against a bar of
85%.

6. CI
=====

Run ci-12: ``.ci/run`` with an empty HOME and ``CI_JOBS=4`` on a clean
clone of f50a637, beside release-1.5a's final stages: 9 of 9 parts passed
in 33 min 13 s. The mutant check, now with the catch-up bench, took 1,235
s in CI's check lane of three threads. Report:
runs/reports/release_15a/ci_12.txt.

7. Not run or open
==================

* The catch-up bench runs at nominal clocks and the reset value of
  FORWARD_DELAY only, and it checks transmit A; transmit B's catch-up is
  left to the transmit unit bench.
* Whether the correction unit can supply blocks fast enough to run the
  transmit line dry in a catch-up (run gap-01) was not traced further.
  The catch-up bench's run shows no error on port A's line, but it has no
  check of its own for a tx_clk cycle without a word.
* The rtl check's verdict depends on function-preserving details such as
  pin order; release 1.5 avoids pin swaps, not the fault.
* The failures of releases 1.1 and 1.3 were not examined for pin swaps.
