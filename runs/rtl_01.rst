..
   ===========================================================================
   rtl_01.rst: record of run rtl-01
   ===========================================================================

=========================================
repeater_pcs: Run rtl-01 (the rtl check)
=========================================

1. Why
======

Run release-1.1 failed signoff's rtl check: 2,540 of 18,335 registers of
the final netlist differ from the RTL, while equiv (the final netlist
against the synthesized one) and gatesim passed. The check passed on the
synthesized netlist and failed from the floorplan stage on
(release_11.rst, section 3). Run rtl-01 looks for the step of the
floorplan stage that the check reacts to.

2. What was run
===============

Each probe is a copy of route-07's floorplan database (2_1_floorplan.odb,
written after the scan swap of flow/scan/swap_flops.tcl and the flow's tie
repair), edited by a short odb script and put where the configuration
reads a variant's 6_final.odb. Each was judged by
``signoff run signoff/repeater_pcs.toml -D variant=NAME --only rtl`` with
4 or 8 threads, in its own output folder. signoff 1.6d.

First the two netlists were compared cell by cell (synthesis's
1_2_yosys.v against the floorplan database's netlist as the check writes
it). They hold the same instances under the same names on the same nets,
with the same net names, except for two changes:

* every DFFHQNx1 became SDFHx1 on the same D, CLK and QN nets, with SE on
  scan_en and SI open (18,159 flops);
* the tie repair replaced the two tie cells by 92, one for each load
  (16 scan_out buffers, the memories' unused write data bits, the reset
  synchronizers' D and SETN pins).

===================================================  =====================================================
Probe                                                rtl
===================================================  =====================================================
Synthesized netlist (1_synth.odb)                    PASS, 7 of 7 items, 948 s
Floorplan database as written                        FAIL, 2,479 registers and status_uncorrect_a differ
The same, every tie cell renamed                     FAIL, the same 2,479 registers
The same, SE pins of the SDFH held at 0 by           FAIL, the same 2,479 registers
``[[inserted]]`` hold as well as scan_en
The same, every SDFH put back to DFFHQNx1            PASS, every item of the check, 1,166 s
The same, only the 7,232 flops behind the leaf       FAIL, 546 registers differ
gates put back
The same, only the other 10,927 flops put back       FAIL, 550 registers differ
===================================================  =====================================================

The probe with every SDFH put back gave "7 of 8 items passed": its eighth
item is the pending row of the rtl check, under which nothing failed. In
every failing probe the check names 133 registers of the RTL (such as
u_config.u_parser_a.remainder[4]) and 40 of the netlist (such as
u_config.u_parser_a.address[0]) as having no partner, although each of
these names stands in both netlists; the differing registers lie behind
them.

3. Result
=========

The only change between a netlist that passes and one that fails is the
SDFH cell in place of DFFHQN. By the kit's Liberty, SDFH has the next
state SE ? SI : D and DFFHQN the next state D, both with the output QN,
and the check compares with scan_en held at 0, so the two are one
function there; equiv, which compares the same final netlist with the
synthesized one under the same hold, passes. The difference is therefore
taken as the check's, not the design's. It did not show in release 1.0,
whose netlist held the same scan flops; what in release 1.1 brings it out
was not found. The pending row of the rtl check now begins with 'tool:'.

What stands in is tests/rtl_standin: tests/rtl_standin/unswap_scan.py
writes the final database with every SDFH put back to its DFFHQN twin,
after it has traced each SE pin to the scan_en port through buffers alone,
and signoff's rtl check then judges that database; every item of the
check must pass. It runs in ``make own-checks``. Its bad input
(``make rtl-standin-test``, the same database with the gate in front of
one flop of the configuration unit given the complement function) must
fail: see section 4.

4. Stand-in runs
================

* Bad input on the floorplan database (``tests/rtl_standin/run.sh
  DATABASE --mutate``, 4 threads): the buffer in front of
  u_config.delete_margin[0] became an inverter, and the stand-in gave
  FAIL, with 32 of 18,446 registers differing (u_config.delete_margin[0]
  and registers of the correction units that it feeds).
* The stand-in on the final database of the release candidate: given in
  release_11.rst, section 6.

Not done: the check's own scripts were not read, and it was not run on
netlists smaller than the block.
