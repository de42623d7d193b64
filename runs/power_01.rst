..
   ===========================================================================
   power_01.rst: power of release 1.0, by group, unit and duty
   ===========================================================================

=================================================
Run power-01: the power of release 1.0, measured
=================================================

1. What was run
===============

Run power-01 rebuilt release 1.0 from its commit, 3e4f4ba, in a clean clone
with no build folder: ``make eco NUM_CORES=12`` (22:18 to 23:05 on 22
December), then ``signoff run signoff/repeater_pcs.toml --only power``.
It reproduced release-1.0 cell for cell: 115,991 cells, 117,031 signal
nets and 292,324 instances, setup +6.28 ps at SS and hold +8.20 ps at FF,
the figures of the ECO table of release-1.0. Release 1.0 therefore stays
buildable from its commit.

The power check's instance table was summed with scripts/power_breakdown.py
(with the ECO database, to find clock cells by the type of their output
net), and the gate duty probe of tests/gate_duty ran the workload on the
RTL of 3e4f4ba.

2. Figures
==========

The power check gave 116.7 mW, as in release-1.0. Its groups and the sums
of the instance table are given in the table below. The instance rows hold
76.7 mW, and the power model adds 2.5 mW for each memory.

=====================  =======  ==============================================
Group                  mW       Instances
=====================  =======  ==============================================
Memories               74.8     16 (40.0 fixed; codeword buffer 5.32 each,
                                retransmit 4.46 each)
Flip-flops             20.9     18,157
Clock network          9.8      881
Other logic            11.3     96,937
Total                  116.7    leakage 2.1 of it
=====================  =======  ==============================================

Over the 22,695 cycles of the workload's latency window the receive gates
were open in every cycle, the transmit gates in 68.2%, and the memory
selects were high in 18.0% (codeword buffer) and 4.5% (retransmit, no
read) of the cycles. The memories' clock pins are charged on every edge
that reaches them, so 29.6 mW of their power follows the gates and not the
accesses. The receive trees drew 3.2 mW each.

The tables are runs/reports/power_01/power_breakdown.txt (by unit and by
cell class) and gate_duty.txt (every gate and memory). The unit split of
the 11.3 mW of other logic is approximate: synthesis leaves most logic
cells with flat names, and the script gives each the unit of most of its
loads.
