..
   ===========================================================================
   release_12a.rst: record of the release 1.2 runs and replay-01
   ===========================================================================

==============================================================================
repeater_pcs: Runs review-01, tb-02, rtl12-01, due-01, duty-01, replay, patch
==============================================================================

1. Why
======

Release 1.2 adds the block coming term to the two transmit gate enables
(*repeater_pcs: Specification*, section 14.2), so that a block that enters
the empty crossing output in a cycle that pacing leaves shut is taken on
that cycle's edge (review finding R17). The change goes into release 1.1's
layout through spare cells. The runs below judge the RTL change, its
review and the replay clock margin that the README named without a run.
All ran on 23 and 24 December on the machine of run release-1.1d, beside
it, at two or three threads each.

2. Review-01
============

A review of the change by a reviewer who had not written it, from the
requirements, the specification, the RTL diff and a proposed spare mapping
(*repeater_pcs: Design Review*, section 8). It ran the twelve top-bench
runs on the RTL before and after the change with a probe outside the
committed testbench, and OpenSTA what-ifs of two mappings on release-1.1d's
clock tree database. Its findings R27 to R34 changed the mapping (the term
is built beside the crossing and buffered to an AO22 beside the enable's
OR cell), the latency table (row 4 is 84 cycles, so FORWARD_DELAY stays
at least 459) and section 14.2's text, and added the extra bench below.

3. Tb-02
========

The transmit unit bench now puts the real ``block_crossing`` between its
block source and the transmit path, so the crossing's own out_coming
drives the new input. ``make -C tests/unit/transmit run`` passed all 36
runs in 402 s. Lines of the gate build:

.. code-block:: text

   gate_due: FORWARD_DELAY 459, 159 of 200 blocks shown on an edge that pacing leaves shut, 0 taken after their due cycle, wait up to 0 cycles, due to first bit up to 53.1 ns
   gate_due: FORWARD_DELAY 458, 159 of 200 blocks shown on an edge that pacing leaves shut, 0 taken after their due cycle, wait up to 0 cycles, due to first bit up to 54.1 ns
   gate_coming: 251 of 300 isolated blocks shown with room on an edge that pacing leaves shut, 0 not taken on it, 2858 cycles of waiting for room with the unit inactive

Without the change (the term removed in a scratch copy of rtl/) the new
run gate_coming reported 251 of 251 blocks not taken on their edge and
gate_due at 458 took 159 blocks a cycle late. The committed bench on
release 1.1's RTL failed gate_due at 458 as before (200 of 200 late).
Three mutants of the new lines, each built from a scratch copy of rtl/,
were caught:

===================================  ===============================================
Mutant                               Caught by
===================================  ===============================================
out_coming = middle_valid            gate shut while a block waits for room:
                                     gate_coming, gate_traffic, traffic and six more
out_coming = 0                       block entering the empty output taken on its
                                     first edge: gate_due, gate_coming, latency
active = unit_active                 as out_coming = 0
===================================  ===============================================

Row 7 from acceptance to the first bit measured 15.9 to 55.7 ns over 400
blocks (section 10.1 of the specification).

4. Rtl12-01
===========

On the release 1.2 RTL: ``signoff run --only bench,coverage,mutants -j 6``
gave bench 19 of 19, coverage 99.0% of lines and 98.6% of branches, and
mutants 27 of 30 and 20 of 20 with the three survivors of release 1.0
(runs/reports/release_12a/). ``make model-test``, ``make xcheck`` (945,406
samples, 0 unknown), ``make exceptions-test`` and ``make gates`` (326 s)
passed. With the transmit unit bench added as an extra bench
(gate_coming at +100 ppm), ``--only coverage`` passed in 413 s and the
bench's own run gave BENCH PASS. The mutant check with the extra bench was
not run again in this record.

5. Due-01
=========

tests/due_margin/run.sh binds a probe into the top testbench and takes,
over the latency window of a run, the most cycles from a block 0's arrival
stamp to its entry into each crossing. On gate_edges (FORWARD_DELAY 458 in
that run) block 0 entered the east crossing at most 457 cycles after its
stamp and the west crossing at most 456, so it reached transmit B 459
cycles after its stamp. The probe passes with a bound of 459 and fails
with 458:

.. code-block:: text

   due_margin: east, 16 block 0s, stamp to transmit unit at most 459 cycles, bound 458
   due_margin: FAIL, east arrives after 458 cycles

FORWARD_DELAY therefore stays at least 459 cycles in release 1.2
(specification, section 10.2). Release 1.2 removes the gate's cycle,
without which release 1.1 needed 460.

6. Duty-01
==========

``tests/gate_duty/run.sh workload`` on the release 1.2 RTL: transmit A
shut in 31.69% and transmit B in 31.64% of 22,695 cycles (31.82% and
31.80% before the term), block offers taken on the first, second and a
later edge 1,645, 1,902 and 0 (A) and 1,628, 1,919 and 0 (B), PASS.

7. Replay-01 and replay-02
==========================

tests/replay_margin/run.sh runs the top testbench's replay, replay_window
and gate_edges runs, replay_banks_tb and the transmit unit bench's replay
runs at core periods of 0.970 to 1.030 ns in steps of 0.005 ns, with
tx_clk nominal and 100 ppm fast and slow (273 runs, two at a time). It
runs copies of the benches with a tx_clk plusarg added by sed, and stops
if a bench no longer matches. Replay-01 ran on a clean clone of release
1.1 (commit 2ffaabd) in 26 min, replay-02 on the release 1.2 RTL in
25 min. Both gave the same passing ranges but for one unit-bench case:

========================================  =========  =========  =========
Largest passing period (ns)               tx 0       tx +100    tx -100
========================================  =========  =========  =========
top/replay, top/gate_edges                >= 1.030   >= 1.030   >= 1.030
top/replay_window                         1.015      1.020      1.015
replay_banks                              1.000      1.000      1.000
transmit unit bench, replay runs          >= 1.030   >= 1.030   >= 1.030
========================================  =========  =========  =========

replay_window fails at 1.020 ns with a word of zeros on transmit A's line,
an underflow of its FIFO while the replay debt is paid back (section 12.3
of the specification). replay_banks fails from 1.005 ns with a replay one
codeword later than its far end expects; the replay itself matches. At
0.970 ns every top-level run fails, the ones without replay too. The
README's earlier line (replay benches failing at 1.02 ns) had no run
behind it. In replay-02 the unit bench's closed_offers run at tx 0 failed
at 0.985 ns and below, which replay-01 did not; it was not traced.

The script fails on a missing bench ("no bench tests/gates/replay_banks_tb.sv"),
on a bench that no longer matches its sed edits, and on runs that print
no verdict (SIM_TIMEOUT=1).

8. Ci-09
========

``.ci/run`` in a clean clone of commit fb2dcde (the patch stage's first
commit) with an empty HOME and CI_JOBS=6, beside run release-1.1d's
sign-off: 9 of 9 parts passed in 1,800 s. mutants took 865 s with the
extra bench.

9. Patch-01 to patch-04
=======================

``make patch PATCH_CORES=4`` in the working tree, on release-1.1d's ECO
database (SHA-1 ee89c0a5, copied into build/release_11 instead of being
rebuilt there) and the synthesis of the release 1.2 RTL.

* Patch-01: the incremental global router gave the buffered term a guide
  on M5, the detailed router refused it (DRT-0155), and the merge's own
  check stopped the stage on 18 nets without a wire. spare_patch.tcl now
  checks every guide of a touched net against the patch's layers and
  stops on one above M4 (patch-02 and patch-03 stopped there). The
  router's grid reaches the top of the clock range, which the database
  keeps at M7, so the script now sets the clock range to M2 to M4 as well
  and routes globally only the nets left without a wire.
* Patch-04 passed every step. spare_patch.tcl chose groups rx_b_15 and
  config_02 beside the crossings (19.4 and 22.7 um from their two flops)
  and rx_a_33 and rx_b_27 beside the enables' OR cells (12.6 and 7.9 um),
  and ORed the term into the OR inputs with 344 and 605 ps of setup slack
  (runs/reports/release_12a/spare_patch.txt). The router routed the 18
  nets in two passes to 0 violations, and the DEF comparison found 8 nets
  added, 10 with other text, none outside the patch's list and both
  special nets unchanged (patch_def_compare.txt). On a copy of the patched
  DEF with one followpin segment of VDD moved from M2 to M3 it fails, on
  VDD (def_compare_bad_special.txt). tests/spares/run.sh fails on a list
  of used spares that names an open spare and a missing one
  (spares_bad_list.txt).

The timing table of the patched block against release-1.1d's
(patch_table.txt), one corner a session:

======================================  ==========  ==========
Figure                                  before      after
======================================  ==========  ==========
Setup worst slack, SS func (ps)         +9.06       +9.06
Hold worst slack, FF func (ps)          +6.04       +6.04
Hold worst slack, FF shift (ps)         +11.29      +11.34
Pins over slew or cap limit             0           0
Signal nets                             118,638     118,646
Instances                               295,289     295,289
======================================  ==========  ==========

Slack at the enable flops' D pins (patch_paths.txt, func mode):

=======================  ===============  ===============
Pin                      setup SS (ps)    hold FF (ps)
=======================  ===============  ===============
u_gate_txa enable D      186.2 to 185.9   97.2 to 109.5
u_gate_txb enable D      170.3 to 167.2   88.3 to 88.2
=======================  ===============  ===============

signoff on the patched database (``--only
frozen,equiv,goals,placement,slack,electrical,corners,drc,lvs,routing``,
run patch-04, build/signoff/patch_04): placement passed. frozen passed 7
of 13 items (ports, clock tree, placement, base layers, pins, pin order
and outline) and failed the six layer items V1, M2, V2, M3, V3 and M4,
with 15 to 18 changed nets each, all of them the patch's. The check takes
``layers`` as the layers that must stay unchanged, so the configuration
listed the patch's own layers the wrong way round. Run patch-04b
(``--only frozen,goals``) with M1, V4 to V8 and M5 to M9 listed passed
17 of 18 frozen items and failed M1 alone: each VIA12 of the patch has
its lower enclosure on M1. The goals cells_added, cells_removed,
cells_resized and cells_moved were 0 and nets_rerouted 18, each within
its bar (the run's other goals had no figure under ``--only``). The
configuration now lists V4 to V8 and M5 to M9, and run patch-04c
(``--only frozen``) gave frozen PASS, 17 of 17 items. In run patch-04 lvs,
electrical (13 of 13), slack (48 of 48) and corners (11 of 11) passed on
the patched database (runs/reports/release_12a/patch_signoff.txt).

10. Not run
===========

No gate-level simulation of the change. The top-bench side finding that
``+test=tx_flush`` fails at core periods of 0.98 and 1.02 ns (its line
model paces at 45 words per 128 core cycles, exact at 1.0 ns) was not
traced further.
