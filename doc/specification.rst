..
   ===========================================================================
   specification.rst: block structure, budgets, floorplan and clocking
   ===========================================================================

===========================
repeater_pcs: Specification
===========================

1. Design
=========

``repeater_pcs`` is the PCS datapath of a two-port 10GBASE-T1 automotive
repeater in ASAP7. Port A faces the zonal controller on the west edge and
port B the sensor cluster on the east edge. Each direction receives
RS(360,326) codewords over GF(2^10) from a 32-bit PMA interface, corrects up
to 17 symbol errors and passes its 50 64B/65B blocks to the transmitter on
the other port. That transmitter encodes them again with its own OAM bits,
scrambles them and sends them on. A direction is named by the port it
receives on and a transmit unit by the port it drives, so transmit B
carries direction A.

The core clock runs at 1.0 GHz, and every unit handles two 10-bit symbols
per cycle. A codeword therefore occupies each unit for 180 core cycles, and
one arrives every 320 ns on each port. One Berlekamp-Massey solver is
shared by the two directions. The block is one flat partition of an
estimated 62,000 placed cells and 16 SRAM macros.

Direction A passes through the units in the order below, and direction B
is its mirror.

1. The receive unit registers the PMA word in rxa_clk and moves it into the
   core clock through an eight-word FIFO. It finds frame lock, descrambles
   and delivers symbol pairs stamped with their arrival cycle.
2. The syndrome unit accumulates the 34 syndromes as the pairs arrive,
   while the codeword buffer stores the codeword in one of eight slots.
3. After the last pair the syndromes are handed to the solver, which
   returns the locator and evaluator polynomials.
4. The correction unit counts the roots of the locator over all 360
   positions and so decides the codeword. It then reads the codeword back,
   repairs it with Chien search and Forney, and releases its 50 blocks, or
   50 error blocks if the codeword failed.
5. The blocks cross the die through register slices to transmit B. It
   holds each block until FORWARD_DELAY core cycles after its arrival,
   inserts or deletes idle blocks, encodes and scrambles the codeword and
   sends it in tx_clk. Every codeword it sends is kept in its retransmit
   buffer for replay.

The OAM field of port A carries replay requests for transmit A and
configuration packets for the sixteen registers. Status responses return
on transmit A. The OAM field of port B carries replay requests for
transmit B. Everything seen at the ports and registers is defined in
*repeater_pcs: Interface and Rules*, and the signals between units in
*repeater_pcs: Unit Signals*.

2. Clocks
=========

The block has five clocks, listed in the table below with their setup and
hold uncertainty.

=========  ===================  ============  ==========  ======  =====  =====
Clock      Source               Frequency     Period      Setup   Hold   Modes
=========  ===================  ============  ==========  ======  =====  =====
core_clk   chip PLL             1.0 GHz       1.000 ns    30 ps   10 ps  func
rxa_clk    port A recovered     351.5625 MHz  2.844 ns    85 ps   10 ps  func
rxb_clk    port B recovered     351.5625 MHz  2.844 ns    85 ps   10 ps  func
tx_clk     transmit PLL         351.5625 MHz  2.844 ns    85 ps   10 ps  func
scan_clk   tester               100 MHz       10.000 ns   300 ps  10 ps  shift
=========  ===================  ============  ==========  ======  =====  =====

The four functional clocks are asynchronous to one another. Data crosses
between them only through the receive FIFO of each port, the transmit FIFO
of each transmit unit (eight 32-bit words, Gray-coded pointers) and
two-stage bit synchronizers. Every crossing path is limited to one core
period.

3. Resets
=========

Each functional domain has its own active-low reset, asserted
asynchronously and released synchronously by a ``reset_sync`` instance.
All other logic uses a synchronous reset, because the kit has no scan flop
with an asynchronous reset. The effect of each reset alone, and the flush
handshake of the clock-crossing FIFOs, are given in *repeater_pcs:
Interface and Rules*, section 9. No port accepts a transfer while the
logic behind it is in reset.

4. Modes
========

The block has two modes, shown in the table below.

=======  =========  =======  ============================================================
Mode     test_mode  scan_en  Behaviour
=======  =========  =======  ============================================================
func     0          0        Four functional clocks, regional gates driven by their enables
shift    1          1        scan_clk replaces all four clocks, every gate is held open,
                             and the synchronized resets are held inactive
=======  =========  =======  ============================================================

Sixteen scan chains are stitched after synthesis. Each chain stays inside
one clock domain, so no lockup latch is needed. Every flop maps to a cell
that has a scan twin.

5. Ports
========

The ports are summarized by interface in the table below, with their edge
and budget. Input and output delays count from the mean clock arrival at
the port registers, and every input is driven by BUFx4_ASAP7_75t_R. The
full port list is in *repeater_pcs: Interface and Rules*, section 2.

===============  =========================================  ==============  ========  ============  ========  =====
Interface        Pins                                       Edge            Clock     Input delay   Output    Load
                                                                                      min / max ns  delay
===============  =========================================  ==============  ========  ============  ========  =====
Port A receive   rxa_clk, rxa_rst_n, rxa_data[31:0]         west, south     rxa_clk   0.10 / 1.14
Port A transmit  txa_data[31:0]                             west, north     tx_clk                  1.14 ns   5 fF
Port B receive   rxb_clk, rxb_rst_n, rxb_data[31:0]         east, south     rxb_clk   0.10 / 1.42
Port B transmit  txb_data[31:0]                             east, north     tx_clk                  1.42 ns   15 fF
Transmit clock   tx_clk, tx_rst_n                           north, middle
Core             core_clk, rst_n, status_*                  south, middle   core_clk  0.00 / 0.50   0.50 ns   5 fF
Scan             scan_clk, scan_en, test_mode, scan_in,     south           scan_clk  0.00 / 3.00   3.00 ns   5 fF
                 scan_out
===============  =========================================  ==============  ========  ============  ========  =====

Port A's PMA is adjacent to the block, so its budget is 40% of the PMA
period. Port B's PMA is across a channel, so its budget is 50% and its
load includes the route. Every status output is driven by a register.

6. Units and pipeline
=====================

6.1 Units
---------

Each direction has four units, and the solver and the configuration unit
are shared. The units and their clock regions are listed in the table
below.

=================  ====================  ===========  =============================================
Unit               Module                Region       Content
=================  ====================  ===========  =============================================
Receive            receive_unit          receive      Input register, FIFO, 32-to-20-bit gearbox
                                                      with bit slip, frame lock, descrambler
Syndrome           syndrome_unit         receive      34 syndromes by Horner's rule, two symbols
                                                      per cycle, hand-off register
Codeword buffer    codeword_buffer       receive      Two memories, eight slots, arbitration
Correction         correction_unit       receive      Root scan, per-slot result store, Chien
                                                      search and Forney, block and OAM release
Solver             key_solver            solver       Berlekamp-Massey for both directions
Transmit           transmit_unit         transmit     Block queue, idle insertion and deletion,
                                                      encoder, scrambler, gearbox, FIFO
Retransmit buffer  retransmit_buffer     transmit     Six memories, 24 slots, sequence window
Configuration      oam_config            free core    Two message parsers, CRC-6, registers,
                                                      counters, status responses
Cycle counter      cycle_counter         free core    12-bit arrival stamp
=================  ====================  ===========  =============================================

6.2 Receive and lock
--------------------

The scrambler restarts at every codeword, so frame lock needs no scrambler
synchronization. Lock is found on decodability. A codeword whose verdict is
good moves the receiver from HUNT to CHECK, and a second good one at the
same boundary declares lock. A failing verdict slips the gearbox by one
bit. After a slip the codeword in flight is ignored, the next whole
codeword at the new boundary is tested, and the boundary is held until its
verdict. Each boundary therefore costs two codeword times, and a hunt over
all 3,600 boundaries takes about 2.3 ms.

6.3 Decision before release
---------------------------

Every codeword is decided before any of its blocks leaves the correction
unit. The locator and evaluator of each codeword are kept in a store
indexed by its buffer slot, together with its verdict. Results of
codewords that wait behind a replay backlog are therefore never overwritten
by later ones. A failed codeword is released as 50 error blocks, and its
OAM field is discarded.

The repair pass reads the codeword from the buffer at two symbols per cycle
and starts before the root scan ends, so that its first repaired symbols
reach the release point as the verdict is known.

7. Memories
===========

All 16 memories are the kit's ``fakeram_256x64`` (256 words of 64 bits,
single port, 16.72 x 42.0 um, pins on one vertical edge in M4), each
behind the wrapper ``sram_256x64``. A word holds six symbols in bits [59:0],
earliest in bits [9:0], and bits [63:60] are written as zero. A codeword
fills 60 words, so a memory holds four slots in rows of 64 words. The
layout is given in the table below.

=================  =========  =====  ===================  =============================  ==========================
Memory             Per        Slots  Slot s is in         Writes                         Reads
                   direction
=================  =========  =====  ===================  =============================  ==========================
Codeword buffer    2          8      memory s mod 2,      Each received codeword, at     Each codeword in its
                                     row s div 2          most one word per 3 cycles     read-out, at most one word
                                                                                         per 3 cycles
Retransmit buffer  6          24     memory s mod 6,      Each transmitted codeword, at  Replayed codewords only,
                                     row s div 6          most one word per 3 cycles     in cycles without a write
=================  =========  =====  ===================  =============================  ==========================

A memory in the codeword buffer therefore sees at most two accesses in
three cycles. A write always takes its memory, and a read that meets it
waits one cycle in a staging register. In the retransmit buffer a replay
read goes ahead only in a cycle without a write, and consecutive slots lie
in different memories.

The kit's behavioral model ORs a write into the stored word, so the
project uses its own model. The memory's Liberty view is typical only and
carries a 10% derate, so every figure that rests on it is an estimate.

8. Key-equation solver
======================

The solver runs the 34 Berlekamp-Massey iterations with inversion. Each
iteration is a discrepancy pass and an update pass. The discrepancy pass
forms Lambda_m S_(r-m) for m = 1 to 17 and XORs them with S_r. The update
pass scales the auxiliary polynomial by the discrepancy times the stored
inverse of the last length-changing discrepancy, and adds it to the
locator. The iterations form a serial chain, so more multipliers cannot
shorten them, and each pass must close in one cycle at the slow corner.

SOLVER_MULTIPLIERS is fixed at 36 by latency, as two halves of 18. In
every cycle one direction runs its discrepancy pass on one half while the
other direction runs its update pass on the other half, and the next cycle
they swap. Neither direction waits for the other. In the RTL the
discrepancy half uses 17 multipliers because Lambda_0 = 1, the update half
uses 18 including the scaling, and the inverse (a^1022) takes four more in
a two-stage pipeline.

The solve count is derived in the table below, from the edge at which the
syndromes are taken to the edge at which res_valid is raised.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - 34 iterations, one discrepancy cycle and one update cycle each
     - 68
   * - 8 evaluator steps in the direction's discrepancy cycles, each giving
       Omega_i and Omega_(17-i), the last ending in its own cycle
     - 15
   * - Total
     - 83

Omega_0 is S_0 and is taken at the end of the iterations. The syndromes are
taken only at the end of the direction's update cycle, and an idle solver
first opens its clock gate, so a hand-off waits at most three cycles. If
the discrepancy pass cannot close in one cycle, each iteration takes three
cycles, the solve takes about 117 cycles, and the latency margin of
section 10 falls to about 9 ns.

9. Root scan
============

The root scan evaluates the locator at eight positions per cycle. Term j
holds Lambda_j alpha^(-8cj) in chunk c, and position m of the chunk
multiplies it by the constant alpha^(-mj), so the 45 chunks cover all 360
positions. The verdict is good when the locator degree L is at most 17 and
exactly L positions are roots. One cycle registers the root flags and one
registers the count and verdict, so a scan takes 47 cycles from the start.
The result transfer from the solver takes one more cycle, because
res_ready is raised only in the cycle after res_valid is seen.

10. Latency and forwarding delay
================================

10.1 Latency
------------

The latency of the first bit of a block, from the receiving port to the
transmitting port, is derived in the table below for block 0, which has the
longest wait for its codeword. Rows 2 to 6 run in the core clock from the
arrival stamp.

.. list-table::
   :header-rows: 1
   :widths: 6 80 14

   * - Row
     - Step
     - ns
   * - 1
     - Receive FIFO, gearbox and descrambler, as one rxa_clk cycle and eight
       core cycles (two synchronizer stages, phase, FIFO read, two gearbox
       stages, descrambler, pair register)
     - 10.84
   * - 2
     - Rest of the codeword on the line
     - 320.00
   * - 3
     - Last syndrome, hand-off register and solver input
     - 3.00
   * - 4
     - Solve (section 8)
     - 83.00
   * - 5
     - Root scan, 45 cycles and two pipeline cycles (section 9)
     - 47.00
   * - 6
     - Crossing to the transmit unit through two register slices
     - 2.00
   * - 7
     - Transmit frame phase, 350 bits of OAM and parity and one block slot of
       65 bits at 320 ns per 3,600 bits
     - 36.89
   * - 8
     - Encoder, scrambler and FIFO write (three core cycles), then two
       tx_clk synchronizer stages, one of phase and the output register
     - 14.38
   * -
     - Total
     - 517.11

The total is 42.9 ns under the specification's limit of 560 ns. Rows 4 and
5 rest on the RTL and the solver's unit testbench, which checks the
83-cycle solve. The other rows are estimates until the testbench's
workload run reports its latency figure. The limit applies
without replay and without solver contention. The solver has no contention
by construction, so the latency is the same with both directions loaded.

10.2 Forwarding delay
---------------------

A block is due FORWARD_DELAY core cycles after its arrival stamp. Block 0
must be in the transmit queue when it is due, which needs rows 2 to 6, so
FORWARD_DELAY must be at least 455 cycles. The port-to-port latency is
row 1, FORWARD_DELAY and rows 7 and 8, so FORWARD_DELAY must be at most
497 cycles to stay within 560 ns.

The reset value of FORWARD_DELAY is 476 cycles, the middle of that range.
It leaves 21 cycles for the steps that the rows leave out (the result
transfer, the release pipeline and the queue's due-time stage, about four
cycles) and gives a worst-case latency of 538.1 ns. If the solve grows to
117 cycles, the lower bound rises to 489 and the reset value must be
derived again.

11. Message channel and registers
=================================

11.1 Configuration unit
-----------------------

The configuration unit runs on the free core clock. It holds one message
parser per received direction, the CRC-6 check, the sixteen registers and
their counters, the replay request registers of both transmit units and
the status response of transmit A. A configuration write changes its
register at the second clock edge after the oam_valid pulse of its last
character, and the datapath uses the new value from then on.

The CRC-6 is computed serially with the input bit entering at the top of
the register, as in the usual shift-register circuit, so the CRC is the
remainder of M(x) x^6 divided by x^6 + x + 1. The parser and the response
use the same four-bit step. Reference values are given in the table below.

===================================================  ====
Packet                                               CRC
===================================================  ====
Configuration write of 0x00000000 to address 0x0     0x2D
Configuration read of address 0x0                    0x35
Configuration write of 0x12345678 to address 0x1     0x29
Status of 0xDEADBEEF from address 0x3                0x2D
===================================================  ====

No reading that covers the type bits gives CRC = 0x00 for the first
packet, so the example in *repeater_pcs: Interface and Rules*, section
4.2, is not used.

11.2 Outcomes fixed by the design
---------------------------------

The interface specification leaves the cases in the table below open. The
outcomes are fixed here and checked by the testbench of the configuration
unit.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A codeword forwarded before a loss of lock whose OAM field reaches
       the parser after it
     - Ignored. A parser takes characters only while its direction is
       locked, so no message joins fragments from both sides of a loss of
       lock.
   * - A message abandoned by a failed codeword or a loss of lock
     - Not counted as dropped.
   * - A start character of an unknown type
     - Abandons an open message, which is counted as dropped, and is itself
       ignored.
   * - A configuration write or read with a bad CRC-6 on port B
     - Ignored, neither counted in CONFIG_ERRORS nor pulsed on
       status_config_error.
   * - A replay request while the previous request for the same transmit
       unit still waits
     - Dropped and counted as a dropped message. A transmit unit takes a
       request within a few cycles and requests arrive at least two
       codewords apart, so this needs a stalled transmit unit.
   * - A read while a status response waits
     - Dropped and counted as a dropped message. A response waits from its
       read until transmit A takes its CRC_LO character. A read in the
       cycle of that transfer is answered.
   * - The data of a status response
     - The register value in the cycle after the oam_valid pulse of the
       read's last character.
   * - A counter event in the cycle of the write that clears the counter
     - Counted, so the counter reads the event's amount after the clear.

LOCK_LOSS counts the receive unit's lock_loss_pulse, and the lock fields
of STATUS and status_lock_a and status_lock_b follow its locked level one
cycle later.

12. Replay and its limit
========================

Each transmit unit numbers its new codewords modulo 32 and keeps the last
24 in its retransmit buffer. A replay sends a codeword again in place of
the next new codeword, so it delays forward traffic by one codeword time.
The delayed codewords wait in the codeword buffer of the direction that
the transmit unit carries. Eight slots hold about three codewords in
steady state, so five slots are free for the backlog. Each accepted replay
is recovered by deleting 50 idle blocks, which takes about 62 us at full
load with 1,518-byte frames.

The requirement to replay any of the last 24 codewords is therefore met
with the limit in the table below.

=========================================  ==========================================
Requirement                                Limit
=========================================  ==========================================
Replay any of the last 24 codewords        At most five replays outstanding per
                                           transmit unit. A further request is
                                           refused and counted in REPLAY_REFUSED.
=========================================  ==========================================

The replay rules are also model-checked in Murphi at reduced sizes, in one
model of the messages between the far end, the receive path and the
transmit unit, and one of the transmit pipeline cycle by cycle.

13. Ordering
============

Where two requests can meet on one resource, the outcome follows the
interface specification, and the unit that enforces it is listed in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Meeting
     - Outcome
     - Enforced in
   * - A write and a read on one codeword-buffer memory in one cycle
     - The write goes first, and the read waits one cycle.
     - codeword_buffer
   * - A replay request for the slot being overwritten
     - The slot leaves the window at the new codeword's first word, and the
       request is ignored.
     - retransmit_buffer
   * - A replay request for the codeword still being written
     - Accepted. The replay starts at the next codeword boundary.
     - retransmit_buffer
   * - The same number requested twice within the window and the limit
     - Both are accepted, and the codeword is sent twice in order.
     - transmit_unit
   * - A codeword that starts while all eight slots are busy
     - Dropped and counted in OVERFLOW.
     - codeword_buffer
   * - A slip in HUNT while a codeword is in flight
     - The codeword in flight is ignored, and the boundary is held until the
       verdict of the next whole codeword.
     - receive_unit
   * - A head idle block that could be deleted just after a terminate
     - Deleted only when at least four idle characters have been sent since
       the terminate, so the gaps that a 10 Gb/s MAC relies on are kept.
     - transmit_unit
   * - A configuration write to a register in use by the datapath
     - The new value applies from the cycle after the write.
     - oam_config

14. Clock structure
===================

core_clk enters in the middle of the south edge through its test
multiplexer and runs as a planned trunk to five regional clock gates:
receive A, receive B, solver, transmit A and transmit B. Each gate is an
ICG cell behind the wrapper ``clock_gate``, placed on the trunk. Clock tree
synthesis builds each region's tree below its gate. The targets are given
in the table below.

==========================================  ==========
Quantity                                    Limit
==========================================  ==========
Arrival spread of the five gate outputs     20 ps
Insertion delay, every domain               350 ps
Skew, every domain                          80 ps
Share of core_clk flops behind the gates    at least 70%
==========================================  ==========

A gate's enable is the OR of its units' active outputs, the reset and the
region's force bit in CONTROL. It is computed one cycle early and
registered in an ungated flop placed beside the gate. That flop's clock pin
is balanced with the gated leaves like every other sink, so a far region
has a whole cycle to reach it, and only the short path from the flop to
the gate is timed against the gate's earlier clock. In shift the gate's
test enable (scan_en) holds it open.

The configuration unit (527 flops at its first unit synthesis), the cycle
counter, the gate enable registers, the reset synchronizers and the
crossing synchronizers stay on the free clock. The gated share is
estimated at about 95%. Insertion delay to the north-west and north-east
corners is estimated at 330 to 360 ps, which is the main clock risk.

15. Floorplan
=============

The die is a rectangle twice as wide east to west as it is high. It is
sized for 53% utilization at the start, counting cells and macros over the
core, and is recomputed from each synthesis. It is estimated at about
262 x 131 um.

Direction A enters at the south-west and leaves at the north-east, and
direction B is its mirror. The receive units, syndrome units and correction
units sit in the south half beside their ports, the transmit units and
retransmit buffers in the north half, and the solver in the middle between
the two receive regions. The configuration unit sits with receive A.

The twelve retransmit memories stand in a row along the north edge and the
four codeword-buffer memories along the south edge, all flush with the core
edge. They are placed in facing pairs whose pin edges share one channel,
and core_clk, rst_n, the status pins and the scan pins leave the south edge
between the two codeword-buffer pairs. A channel narrower than 14 um
carries no rows, since its rows would get no taps. The corrected block
streams cross the die through two register slices each way, and the
syndrome and locator buses to the solver are registered at both ends.

Routing uses M1 to M7. Every third M7 track is reserved for the chip's
PHY-to-PHY routes across the block, and the flow obstructs those tracks so
that no wire of the block lies on them.

16. Power grid
==============

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. The M7 straps use the two free tracks between reserved
tracks, VDD on the first and VSS on the second, at minimum width. Each
memory's M4 supply pins are joined to the M5 straps above it by a macro
grid.

Static IR drop is at most 3% per rail at the power of the sustained
workload, taking 2.5 mW for each memory. The drop through the narrow M7
straps is the main risk and is measured at the first placed run.
