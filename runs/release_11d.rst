..
   ===========================================================================
   release_11d.rst: record of run release-1.1d, the release 1.1 run
   ===========================================================================

=====================================
repeater_pcs: Run release-1.1d
=====================================

1. Why
======

Release 1.1 is commit 2ffaabd. Its layout, constraints and RTL are those of
commit fbb31e4, which run release-1.1c signed off as OPEN on the rtl tool
item, and it adds the area and leakage of the Liberty views (run views-02)
and documents. No clean-clone run had been made on a commit that holds the
new views. Run release-1.1d makes it.

2. Run
======

Run release-1.1d is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in
a clean clone of commit 2ffaabd with no build folder and an empty HOME
(``env -i`` with PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE only), started
at 22:33 on 23 December on a new machine of 15 cores and 48 GB. signoff is
1.6d. Synthesis to the ECO stage's GDS took 3 h 44 min, detailed route
1 h 51 min of it (0 violations after the seventh pass, 44.4 GB at its
peak). The release 1.2 work ran beside it at two to four threads, and
nothing else heavy ran beside its detailed route.

3. What it shows
================

The figures that a difference from release-1.1c would show are equal:

* global placement's database has the SHA-1 a94513b2 that route-08,
  release-1.1b and release-1.1c had; the ECO database's SHA-1 is ee89c0a5,
  which flow/patch/release_11.sha1 now holds for release 1.2
  (runs/reports/release_11d/sha1.txt);
* the ECO stage's table equals release-1.1c's line for line: setup
  -11.14 ps before the Vt swaps and +9.06 ps after them, hold +6.04 ps
  (func) and +11.29 ps (shift), 118,638 signal nets and 295,289 instances
  (runs/reports/release_11d/eco_table.txt);
* the layout picture equals the committed one byte for byte;
* the rebuilt check found the LEF and the four Liberty views equal to the
  committed ones (5 of 5), so the views of commit 2ffaabd are those of its
  own layout;
* the 15 figures that the run wrote to runs/signoff.csv equal the
  committed ones, power 77.48 mW, setup +9.1 ps and hold +6.0 ps among
  them: the file is unchanged.

The sign-off run gave SIGNOFF OPEN: 27 checks passed, and the only
failure is rtl, under its pending row whose reason starts with 'tool:'
(runs/reports/release_11d/signoff_summary.txt). The rtl check failed as
before, on 2,540 of 18,335 registers and status_uncorrect_a, with 132
registers of the RTL and 40 of the netlist without a partner, in 3,182 s.
equiv passed in 369 s. Mutants gave 27 of 30 and 20 of 20.

Own checks that had finished when this record was written: the clock
report (all clock targets met, core_clk insertion 325.9 ps and skew
66.6 ps at SS, 16,088 of 17,651 core_clk flops behind gates that close,
91.1%; equal to release-1.1c's but for run times), the M7 reservation (1,677 tracks open), the
layout figures (SLVT share 0.7%), scan shift through all 16 chains
(PASS, 475 s), the four-state reset check (PASS), the shift exception
proof (PASS, 114 flops) and the spare-cell check (PASS, 1,110 cells in
111 groups, 0.94%) (runs/reports/release_11d/). The rtl stand-in (which
had put the 18,159 scan flops back to their plain twins) and ``make
views`` were still running when the session's results were committed, and
their results are not recorded.

4. Not done
===========

``signoff run --release`` was not run, since it allows nothing open and
the rtl row stands.
