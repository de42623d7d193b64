..
   ===========================================================================
   eco_03.rst: third and fourth ECO attempts on the routed block
   ===========================================================================

=========================================================
Runs eco-03 and eco-04: ECO on route-01, stopped in route
=========================================================

1. What was run
===============

Both runs started from the final database of run route-01 with
``make eco`` and the ECO script as committed with this record (at that
time the port buffers were written out in the script itself). Against
eco-01 and eco-02 the script added four things, each from a sign-off
report of route-01:

* scan_in gets three HB4xp67 ahead of the first SI pin of each chain
  (shift hold, -96 ps at SS and -66 ps at FF from the tester's strobe),
* each transmit data output gets one HB4xp67 ahead of its port buffer
  (shift output hold, -13.5 ps at FF, with 1.08 ns of functional setup),
* clock drivers step up while a clock pin reads over 75 ps at the slow
  corner (137 ps at TT on 27 pins, the limit being 60),
* the changed nets are found by comparing every pin's net as well as
  each cell's master and place, and the rows are filled again before the
  router starts, as they were when the block was routed.

The shift SDC also gained a hold exception for the receive FIFO words
into held_word, whose D pins are unused with scan_en at 1 (64 endpoints,
-123 ps at SS).

2. Result
=========

The repairs before routing went as planned. Four clock drivers stepped up
in two rounds and then six clones took the pins that BUFx24 could not
reach (the trunk hub's three far gates, two reset synchronizer flops, one
leaf with two SRAM clock pins). Setup repair met the slow corner
(84 endpoints from the clock changes, WNS +5.2 ps). The changes touched
986 nets, of which 830 lost their wires.

Run eco-03 (12 threads) was killed by the kernel for memory in the first
routing iteration at 38.7 GB. Run eco-04 (6 threads) then used up to
44.3 GB: the router's first iteration covers the whole die even in an
ECO. It computed access points for only 3,982 pins, those of the nets
without wires, and stopped twice on a pin of an untouched net that its
repair had ripped up:

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_tx_path_b.u_transmit.u_queue.second\[34\]$_SDFF_PN0_/SE does not have access point
    ...
    [INFO DRT-0199]   Number of violations = 1983.   (iteration 0, 40 min)
    [INFO DRT-0199]   Number of violations = 670.    (iteration 1, 38 min)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_config.replay_seq_a\[2\]$_SDFFE_PN0P_/SI does not have access point

The script removed the wires of the stopping cell's nets and started the
router again each time. The third start was stopped by hand after 2 h 40
min in total, since even a clean finish would have left no time for a
sign-off run on it.

3. Conclusion
=============

An ECO route on this block costs as much as the block's own detailed
route (about 40 GB and two hours), and it can stop on any ripped-up pin.
The port buffers and hold delays therefore move into the flow ahead of
placement (flow/scan/port_buffers.tcl, called after the chains are
stitched), the test inputs are buffered at placement, and the ECO stage
keeps only the clock pin and setup repair. None of these changes has a
sign-off run yet.
