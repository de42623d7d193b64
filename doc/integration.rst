..
   ===========================================================================
   integration.rst: datasheet of the routed block for chip integration
   ===========================================================================

=======================================
repeater_pcs: Integration Datasheet
=======================================

1. Block
========

``repeater_pcs`` is delivered as one flat hard block in ASAP7, 321.84 x
163.08 um, with 16 fakeram_256x64 memories inside. It routes on M1 to M7
and leaves M8 and M9 to the chip. Its signal pins lie on the west, east,
south and north edges on M4 and M5, and its supply pins are M7 straps over
the whole core. Every third M7 track is kept open across the block for
the chip's PHY-to-PHY routes. The block runs its core at 1.0 GHz and its
port clocks at 351.5625 MHz, as given in *repeater_pcs: Specification*,
section 2.

Every figure in this datasheet is taken from run release-1.5a unless
another run is named. That run is ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` in a clean clone of commit beca54b, into which the
build/flow folder of run release-1.4a was copied, so that the stages up
to global placement were reused by their content keys. The figures come
from its ECO database, its sign-off run and ``make views`` on that
database. Tables marked as generated are copied unchanged from
the output of scripts/integration_tables.py, which ``make views`` writes
to build/views/integration_tables.rst.

Release-1.5a gave SIGNOFF FAIL with 27 checks passed. Its one failed
check was rebuilt, because the views committed at the time were still
release 1.4's. The rtl check passed in this run, for the first time on a
layout since release 1.0 (the README, section 3). The views in views/ are
committed from this run (commit f2c66b2), and run release-1.5b, sign-off
on the same ECO database with those views, gave SIGNOFF PASS with 30
checks passed. The lockstep simulation of the ECO netlist against the RTL
finds no difference in this run.

The LEF of release 1.5 is the same file, byte for byte, as the LEF of
release 1.4, release 1.1 (commit 2ffaabd, run release-1.1d) and release
1.0 (commit 3e4f4ba). It holds the same pins, supply straps and
obstructions as that of release 1.3, with the two supply pins written
after the signal pins instead of before them. Its Liberty views and clock
figures are new. The scan chain table and the spare-cell table are those
of release 1.4, line for line.

2. Views
========

``make views`` writes the views in the table below from a routed database
without rerunning any stage, each with its use at chip level. It reads the
flow's database by default, and VIEWS_ODB and VIEWS_DIR point it at an ECO
variant or a copy. In release-1.5a, where ``make signoff`` wrote them one
at a time, the view files took about 9.5 minutes, and in run release-1.0
about 7 minutes at two jobs. The LEF and the Liberty files are also
committed under views/, and so is the spare-cell table, which
scripts/spare_table.py writes from the routed database.

==============================  =================================  ===============================================
File                            Content                            Use
==============================  =================================  ===============================================
repeater_pcs.lef                Abstract: pins, supply straps,     Floorplan, placement and routing of the chip
                                obstructions
repeater_pcs_func_ss.lib        Timing model, func, SS             Chip timing in functional mode, setup
repeater_pcs_func_ff.lib        Timing model, func, FF             Chip timing in functional mode, hold
repeater_pcs_shift_ss.lib       Timing model, shift, SS            Chip timing of scan shift, setup
repeater_pcs_shift_ff.lib       Timing model, shift, FF            Chip timing of scan shift, hold
repeater_pcs.v                  Final netlist                      Flat timing and gate-level simulation
repeater_pcs_ss.spef, _ff.spef  Extracted parasitics               Flat timing with the netlist (read_spef -path)
repeater_pcs_func.sdc, _shift   Mode constraints, resolved on      The block's own constraints, for flat timing
                                this layout
repeater_pcs.gds                Layout                             GDS merge, chip DRC and LVS
repeater_pcs.odb                Routed database                    ECO on the block in OpenROAD
repeater_pcs_scan_chains.tsv    Chain order, flop by flop          Pattern generation and chain tests
repeater_pcs_spare_cells.tsv    Spare cells: name, cell,           Metal-only functional ECO
                                function, region, group, place,
                                tied inputs
trunk_report.txt                core_clk trunk, domains, gates     The clock figures of section 4
==============================  =================================  ===============================================

Each Liberty view is written by write_timing_model in an OpenROAD session
of its own with only its corner's libraries loaded, because a session with
both corners gives the fast view the slow clock-to-output. The constraints
are flow/constraints/func.sdc and shift.sdc with set_driving_cell and
set_load taken out by flow/views/view_sdc.py, because write_timing_model
counts a port's driving cell into every arc and the load belongs to the
chip. The mode SDC in the views has them put back. A gate enable tied
high would be set to don't-care, as OpenSTA passes no clock through such a
gate, but no enable is tied since the transmit gate change.

write_timing_model gives the cell the sum of its instances' areas
(28,885.2 um2) and no leakage. flow/views/timing_view.tcl puts in the
outline's area, 52,485.7 um2 as in the LEF, and a cell_leakage_power taken
from OpenSTA's power report at the view's corner over every cell and
memory (the memories' from their typical view): 2.511 mW in func SS,
2.094 mW in func FF, 2.505 and 2.095 mW in shift. The FF figure is the
lower one because the kit's FF libraries are at 0 C and its SS libraries
at 100 C. The views carry no internal or switching power, which follow
the chip's activity. The block's sign-off figure is 77.5 mW at TT on the
workload.
scripts/check_view_lib.tcl reads each view back in a session of its own
and fails ``make views`` on a view that OpenSTA cannot read, on another
area or on a missing or zero leakage; ``make views-test`` shows it failing
on four such faulty copies.

The committed LEF and Liberty files are listed under ``[[rebuilt]]`` in
the sign-off configuration, so after a new run sign-off fails its rebuilt
check until that run's views are committed.

3. Pins
=======

The signal pins are given by edge in the table below (generated). Every
pin is a 0.024 um wide stub that runs 0.192 um into the block from its
edge. Positions are pin centers along the edge, from the south-west
corner.

=====  ===================  ======  =====  =====  ==================  ============
Edge   Pins                 Dir     Layer  Count  Center, um          Pitch, um
=====  ===================  ======  =====  =====  ==================  ============
west   rxa_data[31:0]       input   M4     32     9.084 to 72.444     1.92 to 5.76
west   rxa_rst_n            input   M4     1      39.804
west   rxa_clk              input   M4     1      41.724
west   txa_data[31:0]       output  M4     32     92.556 to 152.076   1.92
east   rxb_data[31:0]       input   M4     32     9.084 to 72.444     1.92 to 5.76
east   rxb_rst_n            input   M4     1      39.804
east   rxb_clk              input   M4     1      41.724
east   txb_data[31:0]       output  M4     32     92.556 to 152.076   1.92
south  scan_in[15:0]        input   M5     16     121.548 to 150.348  1.92
south  scan_clk             input   M5     1      152.268
south  scan_en              input   M5     1      154.188
south  test_mode            input   M5     1      156.108
south  status_lock_a        output  M5     1      158.028
south  status_uncorrect_a   output  M5     1      159.948
south  rst_n                input   M5     1      161.868
south  core_clk             input   M5     1      163.788
south  status_config_error  output  M5     1      165.708
south  status_uncorrect_b   output  M5     1      167.628
south  status_lock_b        output  M5     1      169.548
south  scan_out[15:0]       output  M5     16     171.468 to 200.268  1.92
north  tx_rst_n             input   M5     1      159.948
north  tx_clk               input   M5     1      161.868
=====  ===================  ======  =====  =====  ==================  ============

The receive buses have a pitch of 1.92 um with one wider step of 5.76 um,
where the port's reset and clock pins sit between bits. The port budgets,
loads and drivers are those of *repeater_pcs: Specification*, section 5,
and every input and output is buffered at its pin.

4. Clocks
=========

The block has the five clocks of *repeater_pcs: Specification*, section
2. Each enters through a clock multiplexer that selects scan_clk when
test_mode is 1. core_clk runs as a trunk to five regional clock gates
(receive A, receive B, solver, transmit A, transmit B) and an ungated
tree. The insertion delay and skew of each domain, measured by
scripts/trunk_report.py with the sign-off constraints (a BUFx4 driver on
each clock port) and the extracted parasitics, are given in the table
below. The insertion delay is the latest sink's clock arrival, and the
skew is the spread between the earliest and latest sink.

==========  ==========  ==============  ==========  ==============  ==========
Clock       Period      Insertion, SS   Skew, SS    Insertion, FF   Skew, FF
==========  ==========  ==============  ==========  ==============  ==========
core_clk    1.000 ns    321.7 ps        59.7 ps     211.8 ps        48.3 ps
rxa_clk     2.844 ns    113.1 ps        6.9 ps      71.7 ps         6.8 ps
rxb_clk     2.844 ns    111.7 ps        5.1 ps      70.1 ps         5.2 ps
tx_clk      2.844 ns    178.2 ps        28.7 ps     124.8 ps        25.9 ps
==========  ==========  ==============  ==========  ==============  ==========

Behind the regional gates sit 22 leaf gates: one in front of each memory,
enabled by its select, and the pair and result gates of the receive
units (*repeater_pcs: Specification*, section 18). At SS their register
leaves arrive at 273.7 to 321.7 ps and the memory clock pins at 282.9 to
306.6 ps, and every leaf gate's enable meets setup by 376.0 ps (SS) and
hold by 95.0 ps (FF) or more (scripts/clock_report.py).

The Liberty views give each clock port's clock tree path, from the port
without a driver to the block's registers, as listed in the table below
(generated). The chip's clock tree balances against these figures. For
core_clk at SS the latest path, 284.3 ps, lies 37.4 ps below the trunk
report's 321.7 ps, which is measured with the sign-off constraints' port
driver. In run release-1.0 that driver accounted for 20.3 ps of a 34.0 ps
gap, and the gap has not been traced in a later run.

==========  =====  ===================  ===================
Clock port  Mode   SS, ps (min to max)  FF, ps (min to max)
==========  =====  ===================  ===================
core_clk    func   213.4 to 284.3       140.3 to 193.4
rxa_clk     func   84.7 to 98.0         55.0 to 64.2
rxb_clk     func   84.2 to 95.3         54.6 to 62.2
scan_clk    shift  211.8 to 332.5       146.0 to 225.8
tx_clk      func   123.7 to 158.4       85.5 to 114.2
==========  =====  ===================  ===================

The five gate outputs arrive within 8.2 ps of each other at SS and
11.6 ps at FF, and 91.1% of the core_clk flops (16,090 of 17,665) are
behind a gate, 7,232 of them behind a leaf gate as well. Over the sign-off
workload (test=workload) the gates were closed for the share of cycles in
the table below.
It is read from the sign-off run's gate-level activity as 1 - P(ENA = 1)
at each gate, the static probability of its enable, and checked against
1 minus the ratio of gated to ungated clock toggles.

=============  ======  ==========
Gate           Closed  Enable
=============  ======  ==========
u_gate_rxa     0.09%   Registered
u_gate_rxb     0.08%   Registered
u_gate_solver  72.34%  Registered
u_gate_txa     32.14%  Registered
u_gate_txb     32.09%  Registered
=============  ======  ==========

A registered enable is the OR of the region's units' active outputs and
its force bit in CONTROL, as *repeater_pcs: Specification*, section 14
gives it. The workload receives on both ports throughout, so the receive
gates close in about one cycle in a thousand. Each transmit gate opens
for its unit's pacing steps and for offers that the unit can take, so it
is closed in about a third of the cycles. Behind the receive gates, the
pair gates were closed in 43.96% of the cycles, the result gates in
99.69%, the codeword-buffer memory gates in 82.3 to 82.6% and the
retransmit memory gates in 95.2 to 95.7% (trunk_report.txt of the views).

5. Resets
=========

Each of the four functional domains has its own active-low reset,
asserted asynchronously and released synchronously inside the block by a
two-stage synchronizer on that domain's clock. The effect of each reset
alone is given in the table below, from *repeater_pcs: Interface and
Rules*, section 9.2.

==========  ========  ====================================================================
Reset       Clock     Effect of this reset alone
==========  ========  ====================================================================
rst_n       core_clk  All core logic and registers return to their reset values and every
                      FIFO is flushed. Both receivers return to HUNT. Each transmit unit
                      waits for its FIFO flush to end and then starts the line with the
                      codeword SEQ 0.
rxa_rst_n   rxa_clk   Port A's input register and FIFO write side are reset, and the FIFO
                      is flushed on both sides. Words received until the flush completes
                      are dropped, and direction A returns to HUNT at once.
rxb_rst_n   rxb_clk   As rxa_rst_n, for port B and direction B.
tx_rst_n    tx_clk    Both transmit FIFOs are flushed on both sides. The transmit units
                      keep running and their words are discarded, so the SEQ numbers sent
                      during the flush are lost. The line resumes with the next word
                      written after the flush, usually inside a codeword.
==========  ========  ====================================================================

The specification requires no order among the four resets. Any of them
can be asserted and released alone, at any time and in any order, because
both sides of each clock-crossing FIFO flush when either side's domain is
reset, and each side leaves its flush only after a synchronized
acknowledgement from the other (*repeater_pcs: Interface and Rules*,
section 9.3). Three conditions follow from that design and must be kept:

* Every clock must run while its reset is asserted, because all logic
  other than the synchronizers has a synchronous reset.
* A FIFO leaves its flush only once both of its clocks run. A side whose
  clock has stopped keeps the FIFO empty, and a transmit output is zero in
  each tx_clk cycle without a word and for two cycles after each flush.
* No port accepts a transfer while the logic behind it is in reset, so
  data sent to a port in reset is lost.

rst_n is also a timed input (budget 0.00 to 0.50 ns against core_clk),
while rxa_rst_n, rxb_rst_n and tx_rst_n only assert their synchronizers
and are bounded to one core period. The specification sets no minimum
pulse width. The testbench's reset sequence holds the resets for 40 ns
with all clocks running. While test_mode is 1 the synchronized resets are
held inactive, so no reset acts in scan shift.

6. Scan
=======

The block has 16 scan chains of SDFH flops, stitched after placement.
Each chain stays in one clock domain, so it needs no lockup latch. For
shift, test_mode and scan_en are held at 1 and scan_clk (100 MHz, 10 ns)
is pulsed. test_mode selects scan_clk in all four clock multiplexers and
holds the synchronized resets inactive, and scan_en opens every regional
gate and selects SI on every scan flop. In functional mode both are 0 and
scan_clk is held low. Shift is the only test mode that is constrained and
has views. The tester's budgets are 0.00 to 3.00 ns on scan_in and
scan_out against the mean clock arrival, as in *repeater_pcs:
Specification*, section 5.

The chains are listed in the table below (generated). Chain i runs from
scan_in[i] to scan_out[i], and the pins are ordered west to east.

=====  ===========  ============  ========  =====  =========
Chain  Input        Output        Domain    Flops  Polarity
=====  ===========  ============  ========  =====  =========
0      scan_in[0]   scan_out[0]   tx_clk    112    true
1      scan_in[1]   scan_out[1]   rxa_clk   310    true
2      scan_in[2]   scan_out[2]   core_clk  1342   true
3      scan_in[3]   scan_out[3]   core_clk  1342   true
4      scan_in[4]   scan_out[4]   core_clk  1342   true
5      scan_in[5]   scan_out[5]   core_clk  1342   true
6      scan_in[6]   scan_out[6]   core_clk  1342   true
7      scan_in[7]   scan_out[7]   core_clk  1342   true
8      scan_in[8]   scan_out[8]   core_clk  1342   true
9      scan_in[9]   scan_out[9]   core_clk  1342   true
10     scan_in[10]  scan_out[10]  core_clk  1342   true
11     scan_in[11]  scan_out[11]  core_clk  1342   true
12     scan_in[12]  scan_out[12]  core_clk  1342   true
13     scan_in[13]  scan_out[13]  core_clk  1342   true
14     scan_in[14]  scan_out[14]  core_clk  1335   inverting
15     scan_in[15]  scan_out[15]  rxb_clk   310    true
=====  ===========  ============  ========  =====  =========

The 16 chains hold 18,171 flops, and the longest needs 1,342 shift
cycles. ASAP7's scan flop has only an inverted output, so whether a
chain inverts depends on its length and on the inverters in its links.
The polarity column is the one that scripts/scan_shift.py measured
through a netlist written from the ECO database, where every chain
shifted clean. repeater_pcs_scan_chains.tsv lists each chain's flops by
position, position 0 being the flop next to scan_in.

7. Power
========

The supply pins are the M7 straps in the table below (generated). The
chip joins them from M8. They alternate VDD and VSS every 2.88 um, each
in the middle of the gap between two reserved tracks and 0.064 um from
either reserved wire.

===  ======  =====  ======  =========  =========  ================  ================
Pin  Use     Layer  Straps  Width, um  Pitch, um  x, um             y, um
===  ======  =====  ======  =========  =========  ================  ================
VDD  power   M7     56      0.032      5.76       2.208 to 319.008  2.151 to 160.929
VSS  ground  M7     55      0.032      5.76       5.088 to 316.128  2.151 to 160.929
===  ======  =====  ======  =========  =========  ================  ================

The sign-off run gives the static IR drop in the table below, at the
power of the sustained workload (77.5 mW at the typical corner). The
supplies were ideal at every M7 strap, so the drop in the chip's own
grid down to the straps comes on top of these figures.

====  ==========  ==============  =================================
Rail  Limit       Drop            Worst instance
====  ==========  ==============  =================================
VDD   3% (21 mV)  0.36%, 2.53 mV  clkbuf_2_1__f_txb_gclk
VSS   3% (21 mV)  0.44%, 3.07 mV  place11756
====  ==========  ==============  =================================

8. Reserved M7 tracks
=====================

The block's M7 tracks start at x = 0.016 um with a pitch of 0.064 um.
Every third track from the first, at x = 0.016 + 0.192 k um for k = 0 to
1676, is reserved for the chip: 1,677 tracks, each open over the full
height of the block. In the LEF the M7 obstructions cover only the two
free tracks between reserved tracks, from 0.032 um (the M7 minimum
spacing) past one reserved wire to 0.032 um before the next, and leave
the supply straps uncovered. M1 to M6 are obstructed over the whole
block.

A chip route on a reserved track must be a minimum-width (0.032 um) M7
wire, and the block must be placed so that its reserved tracks fall on
the chip's M7 tracks. With the chip's M7 tracks at T + 0.064 n, the
block's origin goes at x = T - 0.016 (modulo 0.064) in orientation R0 or
MX, and at x = T - 0.032 (modulo 0.064) in MY or R180, since the block is
not a whole number of tracks wide.

scripts/check_lef_reservation.py reads the LEF and the database and
confirms that no obstruction or pin lies within the minimum spacing of a
reserved track, and that every M7 shape of the block lies under an
obstruction or a supply pin. On release-1.5a it found all 1,677 tracks
open and all 3,489 M7 shapes covered. On the abstract as write_abstract_lef
gives it, with the whole die obstructed on M7, it fails on every reserved
track. scripts/check_m7_reservation.py confirms on the database itself
that the block put no shape on a reserved track.

9. Estimates and open items
===========================

The figures in the table below are estimates, and a chip-level sign-off
must allow for them.

==================================  ===================================================================
Figure                              Why it is an estimate
==================================  ===================================================================
Memory timing                       fakeram_256x64 has only a typical Liberty view, timed at both
                                    corners with a cell derate of 0.90 and 1.10. No port's arc in
                                    the views of release-1.5a starts or ends at a memory, as each
                                    view's comment attribute says, so the estimate lies in the
                                    block's internal slack.
FF timing and SPEF                  ASAP7 has one set of extraction rules, so the SS and FF SPEF
                                    are the same extraction and the FF corner has no minimum RC.
Setup and hold in the Liberty       Scalar constraints, taken with an ideal input edge. The chip's
views                               own input slew is not modeled.
Liberty derates                     The views carry the sign-off derates (0.95 early, 1.05 late),
                                    so a chip that adds its own derate counts them twice.
IR drop                             Ideal supplies at every M7 strap (section 7).
==================================  ===================================================================

The open items are these:

* Hold at FF is met by 6.0 ps in both modes, above the 5 ps that the ECO
  stage keeps for the chip's flat timing.
* Part of the gap between the Liberty's core_clk tree path and the
  trunk report's insertion (section 4) is not traced to its cause.
* Capture (test_mode 1, scan_en 0) is neither constrained nor modeled.
* The LEF carries no antenna figures, since write_abstract_lef writes
  none. Chip nets into the block's pins are checked for antennas only in
  the chip's GDS.
* The Liberty views carry leakage but no internal or switching power.
