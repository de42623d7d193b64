..
   ===========================================================================
   rtl_04.rst: record of runs rtl-04 to rtl-09
   ===========================================================================

==========================================
repeater_pcs: Runs rtl-04 to rtl-09
==========================================

1. Why
======

signoff's rtl check fails on every netlist of release 1.1 that holds the
SDFH scan flops and passes on the same database with each SDFH put back
to its DFFHQN twin (runs/rtl_01.rst), while release 1.0's netlist, which
holds the same scan flops, passed it in run release-1.0 with the same
signoff 1.6d. The row stands in tb/pending as a tool item. These runs try
it again and look for what in release 1.1 brings the failure out. signoff
is 1.6d in all of them, the same installation as in run rtl-03.

2. What was run
===============

Each run is ``signoff run signoff/repeater_pcs.toml --only rtl`` with an
output folder of its own. Rtl-04 judges the ECO database of run
release-1.1c in its clean clone. The others judge a floorplan database
(written after the scan swap of flow/scan/swap_flops.tcl, with SE on
scan_en and SI open, as in runs rtl-01 and rtl-03), put where the
variant's 6_final.odb is read (``-D variant=...``). Rtl-05 edits the
floorplan database of commit 41fe0ef by tests/rtl_standin/tie_scan_enable.py.
Rtl-06 to rtl-09 are ``make floorplan`` in scratch clones of commit
ec9354f whose RTL was edited as the table says, so that the check
compares each netlist with its own RTL; those edits are probes and are
not committed. The checks ran with 4 threads (``-j 4``), rtl-09 with 8.

=======  ==================================================  =====  ==========================  ======
Run      Netlist                                             ICGs   rtl check                   Time
=======  ==================================================  =====  ==========================  ======
rtl-04   release-1.1c ECO database, as routed                27     OPEN: 2,540 of 18,335       1,260 s
                                                                    registers differ
rtl-05   floorplan, every SE pin moved from scan_en to one   27     OPEN: the same 2,479 of     1,378 s
         TIELOx1 cell                                               18,337 as rtl-03
rtl-06   floorplan, memory clock pins on the region's        11     OPEN: 2,528 of 18,321       1,230 s
         clock (the 16 memory gates unused)
rtl-07   floorplan, the six leaf register gates' flops on    21     OPEN: 2,484 of 18,325       1,177 s
         the region's clock
rtl-08   floorplan, both edits of rtl-06 and rtl-07          5      PASS, 7 of 7 items          2,868 s
rtl-09   floorplan, no gate edited, but the receive and      23     OPEN: 2,005 of 18,333       1,860 s
         transmit paths clocked from core_root, so that no                  registers differ
         leaf gate stands behind a regional gate
=======  ==================================================  =====  ==========================  ======

ICGs counts the kit's clock gate cells in the netlist that the check
writes: the five regional gates, the six leaf register gates (pair gates
of the syndrome unit and codeword buffer and the correction unit's
result gate, in each receive path) and the sixteen memory gates. The
edits of rtl-06, rtl-07 and rtl-09 leave gate instances in the RTL with
their outputs unread, and synthesis removes them (in rtl-09 the four
regional gates of the paths). Each failing run names 133 to
142 registers of the RTL, such as u_config.u_parser_a.remainder[4], and
40 of the netlist, such as u_config.u_parser_a.address[0], as having no
partner, although each name stands in both netlists. In rtl-03's list of
unproved points the receive FIFO of path B has 256 registers unmatched and
that of path A none, although the two paths are one module.

Excerpts: runs/reports/rtl_04/.

3. Result
=========

* Rtl-04 repeats rtl-02 and release-1.1c on the ECO database.
* Rtl-05: holding SE at 0 in the netlist itself, with no hold of the
  configuration needed, changes nothing. The hold of scan_en is not the
  cause.
* Rtl-06, rtl-07 and rtl-08: with SDFH scan flops the check fails as soon
  as any leaf clock gate stands behind a regional gate, memory gates
  alone (rtl-07) or register gates alone (rtl-06), and passes with only
  the five regional gates (rtl-08), as release 1.0 did. With DFFHQN flops
  it passes with all 27 gates (rtl-01). The failure needs both the SDFH
  flops and the leaf gates.
* Rtl-09: it fails as well when the leaf gates hang on the root clock
  instead of behind a regional gate, so gates in series are not the
  cause; a design change that put them there would not mend the check.

Both are what the specification asks for: the scan flops are the kit's
only scan cell for rising-edge flops, and the leaf gates are the power
change of release 1.1. In each failing netlist the SDFH's next state with
SE at 0 is DFFHQN's by the kit's Liberty, equiv passes on the same
netlist, and the check's own result is not stable between the two
receive paths. The row stays a tool item, and tests/rtl_standin stands in.

Not done: the check's own scripts were not read, and it was not run on
netlists smaller than the block.
