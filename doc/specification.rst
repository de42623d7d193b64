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
shared by the two directions. The block is one flat partition of about
121,000 cells and 16 SRAM macros (section 15).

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
   positions and so decides the codeword. Meanwhile it reads the codeword
   back and repairs it with Chien search and Forney. It releases the 50
   blocks once the verdict is known, or 50 error blocks if the codeword
   failed.
5. The blocks cross the die through two register slices to transmit B. It
   holds each block until FORWARD_DELAY core cycles after its arrival,
   inserts or deletes idle blocks, encodes and scrambles the codeword and
   sends it in tx_clk. Every new codeword it sends is kept in its
   retransmit buffer for replay.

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
Correction         correction_unit       receive      Per-slot result store, root scan, Chien
                                                      search and Forney, block and OAM release
Solver             key_solver            solver       Berlekamp-Massey for both directions
Block crossing     block_crossing        free core    Two register slices per block stream
Transmit           transmit_unit         transmit     Block queue, idle insertion and deletion,
                                                      encoder, scrambler, gearbox, FIFO, with
                                                      pacing and the FIFO write side on the
                                                      free core clock
Retransmit buffer  retransmit_buffer     transmit     Six memories, 24 slots, sequence window
Configuration      oam_config            free core    Two message parsers, CRC-6, registers,
                                                      counters, status responses
Cycle counter      cycle_counter         free core    12-bit arrival stamp
=================  ====================  ===========  =============================================

6.2 Receive and lock
--------------------

The scrambler restarts at every codeword, so frame lock needs no scrambler
synchronization. Lock is found on decodability, with the states and rules
of *repeater_pcs: Interface and Rules*, section 6.1. A verdict arrives
while the next codeword is already being assembled. The receive unit
therefore counts the codewords it has handed to the decoder and ignores the
verdicts of those handed off before a restart. After a slip the pair count keeps
running, which discards the codeword in flight and puts the next whole
codeword on the new boundary. A loss of lock by failing verdicts restarts
at the same boundary without a slip. A FIFO flush or a gap of 16 cycles
empties the gearbox and restarts at bit 0 of the next word.

The receive FIFO is read on the free core clock. A word is offered to the
gated gearbox only after the FIFO has shown it for one cycle, so that the
region's gate is open when the word is taken. The arrival stamp is the
cycle count at which the first pair of a codeword leaves the gearbox, 6 to
8 core cycles after its first word is written into the FIFO.

6.3 Decision before release
---------------------------

Every codeword is decided before any of its blocks leaves the correction
unit. The locator and evaluator of each codeword are kept in register
copies indexed by its buffer slot, together with its verdict. Results of
codewords that wait behind a replay backlog are therefore not overwritten
by later ones. A failed codeword is released as 50 error blocks, and its OAM field
is discarded. Section 9 gives the timing.

6.4 Hand-off limit
------------------

The syndrome unit has one hand-off register per direction. A codeword that
completes while that register still holds the previous syndromes is not
handed off. The receive unit still counts it, and its buffer slot waits for
a result that does not come. The direction's release then stops until a
core reset. This needs a hand-off that stays untaken for a whole codeword time
(320 cycles). The solver takes syndromes within three cycles once the
direction's previous result has been taken, and the correction unit takes
a result within 48 cycles. The case therefore does not arise in operation,
but no logic guards it.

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
Codeword buffer    2          8      memory s mod 2,      Each received codeword, at     Each forwarded codeword in
                                     row s div 2          most one word per 3 cycles     its read-out, at most one
                                                                                         word per 3 cycles
Retransmit buffer  6          24     memory s mod 6,      Each new transmitted           Replayed codewords only,
                                     row s div 6          codeword, at most one word     in cycles without a write
                                                          per 3 cycles
=================  =========  =====  ===================  =============================  ==========================

A memory in the codeword buffer therefore sees at most two accesses in
three cycles. A write always takes its memory, and a read that meets it
waits one cycle in a staging register. In the retransmit buffer a replay
read goes ahead only in a cycle without a write, and consecutive slots lie
in different memories. The retransmit buffer stores each codeword after
the encoder and before the scrambler. A replay passes the encoder unchanged
and is scrambled again from the codeword start, which gives the same line
bits.

The kit's behavioral model ORs a write into the stored word, so the
project uses its own model. The memory's Liberty view is typical only and
carries a 10% derate, so every figure that rests on it is an estimate.

8. Key-equation solver
======================

The solver runs the 34 Berlekamp-Massey iterations with inversion. Each
iteration is a discrepancy pass and an update pass. The discrepancy pass
forms Lambda_m S_(r-m) for m = 1 to 17 and adds S_r. The update pass scales
the auxiliary polynomial by the discrepancy times the stored inverse of the
last length-changing discrepancy, and adds it to the locator. The
iterations form a serial chain, so more multipliers cannot shorten them,
and each pass must close in one cycle at the slow corner.

The multipliers form two halves. In every cycle one direction runs its
discrepancy pass on one half while the other direction runs its update
pass on the other half, and the next cycle they swap. Neither direction
waits for the other. The discrepancy half has 17 general GF(2^10)
multipliers, because Lambda_0 = 1, and the update half 18, including the
scaling. The inverse (a^1022) takes four more in a two-stage pipeline, so
the solver has 39 general multipliers. The plan's SOLVER_MULTIPLIERS = 36
did not count the inverse, and the array of 35 lies within the
requirement's range of 12 to 36.

The solve count is derived in the table below, from the edge at which the
syndromes are taken to the edge at which res_valid is raised.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - 34 iterations, one discrepancy cycle and one update cycle each
       (cycles 1 to 68)
     - 68
   * - 8 evaluator steps in the direction's discrepancy cycles, each giving
       Omega_i and Omega_(17-i) (cycles 69 to 83)
     - 15
   * - Total
     - 83

Omega_0 is S_0 and is set at the end of the iterations. The solver takes
syndromes only in the direction's own phase, only after that direction's
previous result has been taken, and only on an edge that its gate passes,
so a hand-off waits up to three cycles. res_degree is exact only when
res_overflow is 0. The solver's unit testbench checks the 83 cycles and the
wait. If the discrepancy pass cannot close in one cycle, each iteration
takes three cycles and a solve about 117, and the lower bound on
FORWARD_DELAY in section 10.2 rises above its upper bound.

9. Root scan and repair
=======================

The root scan evaluates the locator at eight positions per cycle. Term j
holds Lambda_j alpha^(-8cj) in chunk c, and position m of the chunk
multiplies it by the constant alpha^(-mj), so the 45 chunks cover all 360
positions. The verdict is good when the locator degree L is at most 17 and
exactly L positions are roots. res_ready rises in the cycle after
res_valid, the scan starts at the transfer, and one cycle each registers
the root flags and the count. The verdict therefore comes 48 cycles after
res_valid.

The read-out does not wait for the verdict. It loads the Chien registers
from the slot's result copy and reads the codeword from the buffer at two
symbols per cycle. The error value is Omega(x) / Lambda_odd(x), with the
inverse in a four-stage pipeline, and the repaired pairs are packed into
blocks behind a two-block queue. The first block leaves the unit in the
cycle after the verdict, 49 cycles after res_valid. A failed codeword
still runs through the repair pass, and each of its blocks is replaced by
the error block as it is released. A codeword that is not forwarded is
skipped by the read-out and freed when its verdict is out.

10. Latency and forwarding delay
================================

10.1 Latency
------------

The latency of the first bit of a block, from the receiving port to the
transmitting port, is derived in the table below for block 0, which waits
longest for its codeword. Rows 2 to 6 run in the core clock from the
arrival stamp.

.. list-table::
   :header-rows: 1
   :widths: 6 80 14

   * - Row
     - Step
     - ns
   * - 1
     - Input register and FIFO write (one rxa_clk cycle), then
       synchronizer, phase, word register, gearbox and pair register up to
       the arrival stamp (at most eight core cycles)
     - 10.84
   * - 2
     - Rest of the codeword on the line
     - 320.00
   * - 3
     - Hand-off register after the last pair (one cycle) and the wait for
       the solver (up to three cycles)
     - 4.00
   * - 4
     - Solve (section 8), with the cycle that takes the syndromes
     - 84.00
   * - 5
     - Result transfer, root scan and first block (section 9)
     - 49.00
   * - 6
     - Two register slices across the die (section 14.2)
     - 2.00
   * - 7
     - Transmit unit, from acceptance or due time to the first bit at
       tx_data: two cycles to the queue head, a frame phase of up to 474
       line bits (OAM, parity and one block slot), and the 176 bits that
       pacing keeps in the encoder, gearbox, FIFO and tx_clk crossing, at
       11.25 bits per ns
     - 59.78
   * -
     - Total
     - 529.62

The total is the latency of a block due 459 cycles after its stamp, with
FORWARD_DELAY at its lower bound. Packet data there waits for the start
block's floor of 466 cycles (section 10.2) and takes up to
10.84 + 466 + 59.78 = 536.62 ns. The limit
applies without replay and without solver contention. The solver has no
contention by construction, so the latency is the same with both
directions loaded. The transmit unit's testbench measures row 7 at 15.9 to
55.7 ns over 400 isolated blocks (run tb-02).

The transmit gate adds nothing to row 6. A block that enters the empty
crossing output opens the gate for the edge that ends its first cycle
there, so it is accepted on that edge if the queue has room, whether or
not pacing would have opened it (section 14.2). The gate adds nothing to row 7 either, because
every step and the edge after every accepted block pass the gate.

10.2 Forwarding delay
---------------------

A block is due FORWARD_DELAY core cycles after its arrival stamp. Block 0
must reach the transmit unit by then, which takes rows 2 to 6, so
FORWARD_DELAY must be at least 459 cycles. The probe tests/due_margin/run.sh
measures the rows in the top testbench (run due-01, gate_edges): block 0
entered the east crossing at most 457 cycles after its stamp and the west
crossing at most 456, so it reached transmit B 459 cycles after its stamp.
A stage probe of the design review (*repeater_pcs: Design Review*, section
8) split rows 3 to 5 into 1 + 3, 84 and 49 cycles. Row 4 is one cycle more
than the count of section 8, which starts at the edge that takes the
syndromes. The port-to-port latency is row 1, FORWARD_DELAY and row 7, so
FORWARD_DELAY must be at most 489 cycles to stay within the
specification's 560 ns.

A packet that has started runs at the line rate, and the transmitter's OAM
and parity gap and the received one need not line up, so a packet can need
a block a few cycles before it is due. The transmit unit bench's hold runs
measure a lowest lag of -4 cycles over 16 phases at 0 and 100 ppm either
way (run tb-03). Block 0 is in the queue's arrival stage one cycle after
it reaches the transmit unit, so a start block is due no earlier than 466
cycles after its stamp: 459, one cycle for the arrival stage, four for the
lag and two of margin. Between 459 and 465 the start block, and with it
the packet, waits for that floor (*repeater_pcs: Interface and Rules*,
section 7.3, rule 3), and packet data leaves as it would at 466. From 466
the forwarding delay alone gives the margin, so the floor costs nothing at
the reset value or at the upper bound.

These counts hold at the nominal core period. Row 2 is fixed in time, not
in core cycles: it is 320 ns of the received line, which takes one core
cycle more for every 3,125 ppm that core_clk runs faster than the line
clocks. Block 0 then reaches the transmit unit that much later after its
stamp, and the lower bound of 459 cycles rises with it, while the start
block's floor stays at 466 cycles. The floor's two cycles of margin cover
6,250 ppm, and each cycle of
FORWARD_DELAY above 466 covers 3,125 ppm more. Section 12.3 gives the
clock margin that follows.

The reset value of FORWARD_DELAY is 476 cycles. It leaves 17 cycles above
the lower bound and gives a derived worst-case latency of 546.6 ns, which
is 13.4 ns under the limit. The testbench's workload run (``+test=workload``)
measures 543.3 ns on the current RTL, with 100% of the payload delivered.
The figure is measured again after each RTL change.

11. Message channel and registers
=================================

The configuration unit runs on the free core clock. It holds one message
parser per received direction, the sixteen registers and their 22 counters,
a replay request register for each transmit unit and the status response
of transmit A. The parser and the response compute the CRC-6 with the same
combinational four-bit step, one nibble per character, starting from zero
with the type nibble. A status response holds a copy of the register taken
at the read, and its CRC-6 is accumulated as its characters leave.

The outcomes that *repeater_pcs: Interface and Rules* fixes for the message
channel and the registers (sections 4.3, 8 and 10) are checked by the
configuration unit's testbench. STATUS and the lock pins follow the
receive unit's locked level one cycle later, and LOCK_LOSS counts its
lock_loss_pulse.

12. Replay and its limit
========================

12.1 Limit
----------

Each transmit unit keeps its last 24 committed codewords in its
retransmit buffer. A replay sends a codeword again in place of the next new
codeword, so it delays forward traffic by one codeword time. The delayed
codewords wait in the codeword buffer of the direction that the transmit
unit carries. Eight slots hold about three codewords in steady state, so
five slots are free for the backlog. Each accepted replay is recovered by
deleting 50 idle blocks, which takes about 62 us at full load with
1,518-byte frames.

While the backlog is paid back, every head block is late and the queue is
limited by supply. The correction unit makes a block every 3.25 cycles
within a codeword, with bursts of one a cycle from the blocks held in its
packer and the crossing, and makes none for several cycles between block
49 and the next codeword's block 0 while its read-out engine moves to the
next codeword. A position can take a start block and delete two idle
blocks ahead of it within 5.78 cycles, and the positions of an open packet
are decided every four to six cycles. A start block that opened its
packet alone would find the queue empty at the next position, and a
packet that starts at received block 47 or 48 with one block in hand
would reach the pause with the queue empty. A start block therefore waits
until the block behind it has reached the transmit unit, and where its
position in the received codeword is greater than the block position being
filled, so that the received codeword ends before the transmitter's own
OAM and parity gap, until two blocks behind it have (*repeater_pcs:
Interface and Rules*, section 7.3, rule 3). Where the transmitter's gap
comes first, its 31 cycles give block 0 its time, and position 49, which
the gap follows, takes a start block alone. Outside a backlog such a start
block is held until 32 cycles past its due time by the same rule, by
which time the blocks behind it have reached the transmit unit or are a
few cycles away. The wait then costs no lag: the transmit unit bench's
hold and boundary runs stay within 46 cycles of FORWARD_DELAY at 459 and
40 cycles at 476 (run tb-07).

The bench's pause test stands in for the correction unit with a source
that makes a block every 3.25 cycles, holds up to four made blocks that
the crossing has not taken (the packer holds two), and pauses before each
block 0. With pauses of 9 and 11 cycles, start blocks at received blocks
46 to 49 and a replay every 4 to 9 codewords, it passes at FORWARD_DELAY
459, 476 and 489 (run tb-07). It passes 120 runs with pauses of 9 to 12
cycles and two seeds, and with a pause of 16 cycles packets that start at
received block 47 run dry (run tb-09), so the rule covers pauses of at
least 12 cycles. In the top testbench's replay run the pause between
block 49 and block 0 at the crossing input was 4 to 8 cycles in the
backlog (run pause-01).

The top-level testbench catchup_top_tb drives the real correction unit.
Port A's far end asks transmit A for a replay every 4 to 9 codewords,
while 90% of port B's packets start at received block 47 or 48. In its
run of 96 replays, 409 start blocks from those positions were sent in a
backlog, while the replays raised the latency from port B to port A from
540.4 ns to as much as 1,285.5 ns, and no underrun occurred. With the
two-block wait removed from transmit A the same run sent three error
blocks (run tb-12).

The requirement to replay any of the last 24 codewords is therefore met
with the limit in the table below.

=========================================  ==========================================
Requirement                                Limit
=========================================  ==========================================
Replay any of the last 24 codewords        At most five replays outstanding per
                                           transmit unit. A further request is
                                           refused and counted in REPLAY_REFUSED.
=========================================  ==========================================

12.2 Model checking
-------------------

The replay rules were model-checked in Murphi before the retransmit RTL was
written, in one model of the messages between the far end, the receive
path and the transmit unit, and one of the transmit pipeline cycle by
cycle. The models, their sizes, results and omissions are described in
*repeater_pcs: Replay Protocol Models*. They gave the findings below.

1. A request compared with the sequence table as it stood before the cycle,
   in the cycle in which a new codeword takes the oldest slot, is accepted
   for the number that the slot held, and the replay then sends the new
   codeword under the old number. The window must therefore move before a
   request of the same cycle is judged. The RTL moves the window at the
   commit, four pair steps before the new codeword's first pair, and judges
   no request in a commit cycle.
2. With five outstanding replays the codeword buffer of the forwarded
   direction reaches exactly eight slots. A sixth outstanding replay, or a
   codeword that holds its slot for three codeword times, overflows it. A
   slot is held for about FORWARD_DELAY, the transmit frame phase and one
   codeword time. FORWARD_DELAY must therefore stay below about 600 cycles,
   which its latency bound of 489 cycles already ensures.
3. A far end that gives up an open number after a fixed time can take a new
   codeword that reuses the number for the replay it waits for. A far end
   must instead wait for a replay of SEQ s until it has received the new
   codeword s + 24, and tell a new codeword from a replay by its number (1
   to 8 ahead of the last new one is new). This holds while it loses fewer
   than 8 new codewords between two good ones. The testbench takes a
   codeword as new only when its SEQ is the next new number, and checks
   every other codeword against those already sent.

In writing the models, these rules of the transmit unit were chosen:

1. The window contains the codeword being written from its first word.
   The RTL adds it at its commit, four pair steps earlier, which keeps the
   same order of events.
2. A request is compared with the window first and the limit second.
3. The codeword that starts at a boundary is chosen before a request of the
   same cycle is taken, so that request waits for the following boundary.
4. A replay reads its slot through the sequence table at the boundary. No
   new codeword is committed while replays wait, so the slot cannot change
   between acceptance and reading.

The models also assume that the replay debt is counted in whole replays
and recovered only after the replay has been sent, that a codeword buffer
slot is taken before one is released in the same cycle, and that requests
come at most once in two received codewords. The RTL differs in the first
point. It counts the debt in blocks and pays it with any idle block deleted
while the debt is above zero, also before the replay has been sent. An
outstanding replay can therefore end sooner than the model allows.

The replay and replay_window runs of the testbench cover the colliding
cases, which are a request at either edge of the window, a request for the
codeword still being written, the same number twice, five outstanding
replays and a sixth request.

12.3 Clock margin
-----------------

The replay benches were run with core_clk off its nominal period against
tx_clk, from 0.970 to 1.030 ns in steps of 0.005 ns, with tx_clk at its
nominal period and 100 ppm fast and slow (tests/replay_margin/run.sh, run
replay-01 on the RTL of release 1.1). The table below gives the largest
and smallest core period at which every run of a bench passed, walking out
from 1.000 ns.

========================================  ============  =============  ===============================
Bench and runs                            Largest (ns)  Smallest (ns)  Slow-side limit
========================================  ============  =============  ===============================
Top testbench, replay and gate_edges      >= 1.030      0.980          none in the range
Top testbench, replay_window              1.015         0.980          transmit FIFO underflow
replay_banks_tb                           1.000         0.980          the bench's arrival estimate
Transmit unit bench, replay runs          >= 1.030      <= 0.970       none in the range
========================================  ============  =============  ===============================

The design's limit on the slow side is an underflow of the transmit FIFO
while the replay debt is paid back. A block position then takes four to
eight core cycles, one for each idle block deleted, one for a block still
arriving and one for an inserted idle, against 5.78 ns of line for a
position. Only the pacing lead of 192 bits (PACE_LIMIT) covers such a run
of positions. The shortest time from a FIFO write to its read falls from
5.91 ns at 1.000 ns to 5.72 ns at 1.015 ns, against the 5.69 ns of the two
tx_clk cycles of the pointer synchronizer, and the FIFO runs dry at
1.020 ns. core_clk may therefore be at least 15,000 ppm slower than tx_clk.

The Smallest column gives what those benches reach; it is not the
design's margin on the fast side. That margin is the forwarding delay's
(section 10.2) and is smallest at the lower end of FORWARD_DELAY's range:
from 459 to 466 cycles, a packet whose start block lies late in its
received codeword keeps only the floor's two cycles, which a core_clk
faster than the line clocks uses up at 6,250 ppm. The packet then runs
dry, and the transmit unit closes it with an error block and counts it in
UNDERRUN. Over the whole range of FORWARD_DELAY, core_clk may therefore
be at least 5,000 ppm faster than the line clocks; this figure is derived,
and no bench of this repository measures it. The margin grows by
3,125 ppm for each cycle of FORWARD_DELAY above 466. At the reset value,
476, the benches of the table pass down to 0.980 ns, 20,000 ppm faster,
and fail at 0.970 ns in the runs without replay as well, so that limit is
no replay limit.

replay_banks_tb fails from 1.005 ns with a replay sent one codeword later
than its far end expects. The replay matches the codeword first sent. The
far end's estimate of a request's arrival most likely leaves out a
codeword that waits behind the other transmitter's replay, which the run
shows at the same time, but this was not traced to the end.

No section gives a tolerance between the chip PLL and the transmit PLL.
The cases of section 14.3 take tx_clk 100 ppm off core_clk, which the
margins of 15,000 ppm slow and 5,000 ppm fast cover 150 and 50 times, so
neither margin is a miss.

13. Ordering
============

Where two requests can meet on one resource, the outcome is given in
*repeater_pcs: Interface and Rules*, section 10. The unit that enforces
each case, and how, are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Meeting
     - Enforced in
     - How
   * - A codeword-buffer write and read on one memory in one cycle
     - codeword_buffer
     - The write takes the memory, and the read waits in a staging register
       while read_ready is low.
   * - A replay request against the slot being overwritten
     - transmit_replay_control, retransmit_buffer
     - The window moves at the commit, and a request is measured one cycle
       and judged the next, with a commit in either cycle forcing a new
       measurement.
   * - A replay request against a waiting replay
     - transmit_replay_control
     - Two accepted replays are held in a queue of two, and the held request
       waits with replay_ready low.
   * - A replay request against a waiting request in the configuration unit
     - oam_config
     - One request register per transmit unit, and a request that finds it
       full is dropped.
   * - A codeword that starts while all eight slots are busy
     - codeword_buffer
     - The next slot in ring order is checked at pair_first, and a busy slot
       drops the codeword with overflow_pulse.
   * - A slip while a codeword is in flight
     - receive_unit
     - The codeword in flight is aborted, the pair count keeps running, and
       verdicts of codewords handed off earlier are counted off.
   * - A head idle block that could be deleted just after a terminate
     - transmit_block_select
     - A flag of at least four idle characters since the terminate gates the
       deletion.
   * - A configuration write to a register in use by the datapath
     - oam_config, transmit_block_queue
     - Registers change on one edge, and the queue fixes each block's due and
       late limits when it accepts the block.
   * - A counter event in the cycle of its clearing write
     - config_counter
     - The clear loads the event's amount.
   * - A reset of one domain while the other side of its FIFO is active
     - async_fifo
     - Each side holds its flush until the other side acknowledges a zero
       pointer.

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

14.1 Gate enables
-----------------

A gate's enable is the OR of its units' active outputs and the region's
force bit in CONTROL. It is computed one cycle early and registered in an
ungated flop placed beside the gate, which resets to 1 so that the region
sees its reset. That flop's clock pin is balanced with the gated leaves
like every other sink, so a far region has a whole cycle to reach it, and
only the short path from the flop to the gate is timed against the gate's
earlier clock. In shift the gate's test enable (scan_en) holds it open.

The registered enable is also an output of ``region_gate`` (enabled). In
each cycle it shows whether the gate passes the edge that ends the cycle.
Logic on the free clock that exchanges data with a gated register qualifies
the exchange with it, so that both sides see the same edges.

14.2 Transmit gates
-------------------

Each transmit region holds a transmit unit and its retransmit buffer. The
region moves only on edges that its gate passes, and the gate opens for
every edge on which pacing allows a pair step and for every offer from
another region. It is shut in all other cycles. Pacing, the line model, the
write side of the transmit FIFO and the time base of the block queue run on
the free core clock, because they must move while the region has no work.

The terms of the transmit unit's active output are listed in the table
below. The gate's enable in cycle n + 1 is active of cycle n, ORed with the
force bit.

=================  ===========================================================
Term               High in cycle n when
=================  ===========================================================
pace_next          pace_ok will be 1 in cycle n + 1, that is when the FIFO
                   level (the line model's while the FIFO is flushed), the
                   gearbox and the pair stage hold fewer than PACE_LIMIT
                   fours of bits (48, or 43 with a step in cycle n)
Block offer        block_valid of the crossing is high and the queue has a
                   free entry (block_room)
Replay offer       replay_valid is high and no request is held (replay_room)
Message offer      msg_valid is high and the OAM field is the next part of the
                   codeword to be loaded (msg_room)
Block coming       the crossing's output slice is empty and its middle slice
                   holds a block, which the output shows in cycle n + 1
                   (out_coming of the crossing)
=================  ===========================================================

The first four terms are the unit's own active output. The transmit path
ORs in the fifth, so that a block first shown in cycle n + 1 is taken on
the edge that ends that cycle even when pacing leaves the edge shut. Both
of its inputs are registers of the crossing on the free clock. No term
depends on the enable, so there is no loop through the gate.

pace_ok is registered from pace_next on the free clock, on the same edge
that registers the enable. The enable in any cycle is therefore at least
pace_ok of that cycle. A step needs pace_ok, the started flag and a source
with a pair ready (the message or parity, or the fetched word of a replay),
so every step falls on an edge that the gate passes.

started is set when the first FIFO flush after a core reset ends, and only
rst_n clears it. A later flush by tx_rst_n therefore stops no step. The
flush state only switches pacing from the FIFO level to the line model, so
the units keep stepping at the line rate and the block queues keep taking
blocks.

An offer reaches the unit only while it can be taken, and the transmit path
ANDs each valid with its room signal. A room signal falls only when its
offer is taken, so an offer once shown holds until its transfer. A full
queue that keeps the crossing waiting therefore leaves the gate shut. Each
ready is the room signal ANDed with the registered enable, so every
transfer falls on an edge that the gate passes. A block that enters the
empty crossing output is taken on the edge that ends its first cycle there
if the queue has room, because block coming opened that edge. A block that
waits at the crossing output for room is offered only once room rises. The
cycles of its transfer are given in the table below, counted from the edge
p on which an entry of the full queue is freed.

=========  ==================================================================
Cycle      Event
=========  ==================================================================
p          The queue has room and the waiting block is offered. active is 1.
p + 1      If pacing opened edge p + 1, the block is taken on it. Otherwise
           the enable, now 1, raises block_ready.
p + 2      Edge p + 2 passes because of the offer. A block not yet taken is
           taken on it, and the edge after it passes for the same reason.
=========  ==================================================================

A block taken on edge p + 2 is accepted one cycle later than with the
gate open. Such a block, block 0 among them in dense traffic, is needed
only after the three entries ahead of it have been sent, so its transfer
cycle does not set the latency. The lower bound of section 10.2 is set by
a block 0 that finds room. The edge after every transfer passes, so an
accepted block still reaches the queue head two cycles after its
acceptance, as row 7 assumes.

The logic that runs on the free core clock is listed in the table below.
The FIFO words stay behind the gate, because a word is written only on an
edge on which the gearbox hands it over.

=======================================  =====  ==================================================
Logic                                    Flops  Reason
=======================================  =====  ==================================================
FIFO write side: binary and Gray          22    No synchronizer sits behind a gate that can close.
pointer, flush state, synchronizers of          The flush handshake must finish while the region
the read pointer, read flush and read           has no work.
reset
Pacing: line phase, modeled level,        13    It decides when the gate opens.
pace_ok, started
Queue time base: soon, soon_hold,         40    Time and the register fields move while the gate
late_offset, the head's due, hold and           is shut, and the head's flags must be exact in
late flags                                      the cycle in which a position is decided.
passed                                    1     It shows each counter pulse once.
=======================================  =====  ==================================================

Free logic reads gated registers in three places. The gearbox's word goes
into the FIFO only when the coming edge passes, and the line model counts
only those words. The head's time flags follow the entry that the head will
hold after the edge, or the present entry if the edge is held back. The
counter pulses (idle inserted and deleted, underrun, replay accepted,
refused and ignored) are registers behind the gate, and each is shown to
the configuration unit only in the cycle after the edge that set it, so
every event is counted once.

14.3 Closed share of a transmit gate
------------------------------------

At line rate tx_clk takes 45 words in 128 core cycles, which is 1,440 bits
or 72 pair steps. A codeword of 180 steps therefore takes 320 cycles, and
steps fill 56.25% of all cycles. Pacing allows a step only while the lead
is below its limit, and a source is ready in nearly every such cycle, so
the edges that pacing opens are the steps and a few edges per codeword on
which a step waits for a block or a replay word. A gate that opened for
steps alone would be shut in 140 of 320 cycles, or 43.75%.

The edges that pacing leaves shut are not spread at random. At line rate
the 56 of them in 128 cycles lie between the 72 steps, and two of them are
almost never adjacent. When pacing leaves edge p + 1 of the transfer table
shut, edge p + 2 is therefore almost always a step. Either way the offer
opens one more edge, the one after the edge that takes the block. That edge
follows a step, so pacing would have left it shut with probability
56/72 = 0.78. The 50 transfers of a codeword add 39 edges, or 12.2% of its
320 cycles, and the closed share at line rate is about 31%. Replay requests
come at most once in two received codewords and message characters once
per codeword, and each adds at most two edges. While its direction sends
no blocks a gate approaches 43.75%.

The closed share is measured as the duty of each transmit gate's enable in
the workload run (``+test=workload``), over the window in which that run
measures latency. With the block coming term of section 14.2 the probe in
tests/gate_duty counted transmit A shut in 31.69% and transmit B in 31.64%
of the 22,695 cycles of that window (run duty-01), against 31.82% and
31.80% on the RTL of commit 90aeb51 without the term. Of 3,547 block
offers to each unit, 1,902 (A) and 1,919 (B) were taken on the second
edge and none later. Nearly all of these waited for room in a full queue,
which the term leaves as it was.

Nothing at the ports changes where *repeater_pcs: Interface and Rules*
fixes it. The FIFO's read side, its priming after a flush and the output
register are unchanged, so tx_data carries a word in every tx_clk cycle.
A word enters the FIFO on the first passed edge after the gearbox completes
it, and pacing counts it as lead until then. Each block position is decided
on a passed edge with time flags exact for that cycle, so the rules of that
document's section 7.3 hold at the cycle of the decision. That cycle can
move by a few core cycles against the line, which the rules leave open, so
a block near its due time can leave one position earlier or later than
before. Each counter event is counted once, and a replay request is still
judged a few core cycles after it is taken.

The cases below can be worked through with the rules of section 14.2.

* Idle insertion and deletion. Because the received and transmitted OAM
  and parity gaps need not line up, each transmitter deletes and inserts
  idle blocks even with every clock nominal. The probe
  tests/port_timing/run.sh counted 47 and 48 of each over 254 codewords
  of the config run (0.185 and 0.189 per codeword, transmit A and B), and
  10 inserted with 10 deleted (A) and 10 with 11 (B) over the 61 codewords
  of the workload run that carry payload (run ports-01). In the workload's idle-only tail, with the
  receive clocks 50 ppm off, the rate rises to about seven per codeword. Each deletion frees an entry for one more
  transfer and each insertion is one transfer fewer, so at nominal clocks
  they cancel, and the measured closed share of run duty-01 includes them.
* Receive clocks 100 ppm fast or slow against tx_clk (ppm_fast, ppm_slow).
  Steps follow tx_clk alone, so the step share does not change. At
  +100 ppm the transmitter deletes one idle block more than it inserts in
  about 200 codewords, and at -100 ppm it inserts one more than it
  deletes. The closed share moves by less than 0.01 points. A tx_clk 100 ppm
  off core_clk moves the step share by 100 ppm of itself (0.006 points),
  and pacing follows the FIFO level as before.
* A replay. The request is offered while no request is held and is taken
  within two cycles. It is measured on the next edge that the gate passes
  and judged on the one after, and a commit on either edge restarts the
  two edges. The accepted replay starts at the next commit step (pair step
  176), where fetch_start moves the retransmit buffer's read to its slot.
  The buffer reads one word on each passed edge without a write, and the
  replay's first step comes four steps after the commit. A step that finds
  no pair waits with pace_ok high, so the gate stays open until the word
  arrives. A replay takes 60 words in 180 steps, and every step is a passed
  edge, so reads stay ahead. The debt falls on the passed edge after each
  deleted idle block, and the outstanding count follows it one passed edge
  later.
* A FIFO flush. The write side sees a flush of the read side through its
  synchronizers on the free clock, whether the gate is open or shut. While
  flushed it discards every word, and pacing follows the line model, which
  adds each word handed over on a passed edge and removes one word at 45 in
  128 cycles. Steps, and so the gate's enable, keep the line-rate pattern.

The effect of each reset alone on the transmit gates is given in the table
below.

==========  ==================================================================
Reset       Effect on the transmit gates
==========  ==================================================================
rst_n       The enable flops reset to 1, so both gates pass every edge while
            the reset lasts, and the gated and free registers reset together.
            After the release the FIFO is flushed and the lead is empty, so
            pace_next stays 1 and the gate stays open until the flush has
            ended and codeword SEQ 0 has started. The line is not yet read
            then, so the lead reaches PACE_LIMIT after ten steps of five
            fours, and the gate first closes about ten cycles after the
            first step.
tx_rst_n    Both transmit FIFOs flush as described above. started stays set,
            so the units keep stepping at the line rate on the line model,
            the gates keep their line-rate pattern, the block queues keep
            taking blocks, and the words are discarded.
rxa_rst_n   Direction A returns to HUNT. Once the blocks already decided
            have been sent, transmit B receives no block offers and fills its
            codewords with idle blocks, after closing an open packet with an
            error block. Its gate opens for pacing and for replay offers,
            because replay requests for transmit B arrive from port B, whose
            direction keeps running. Transmit A is not affected.
rxb_rst_n   As rxa_rst_n, for direction B and transmit A. Transmit A's gate
            opens for pacing, for replay offers from port A and for the
            message offers of status responses.
==========  ==================================================================

14.4 Flops by clock
-------------------

The flops of the later synthesis (section 15) are listed by clock in the
table below. The transmit rows are corrected by the 76 flops per unit that
section 14.2 moves to the free clock, counted from the RTL.

==============================  ======  =================================================
Clock                           Flops   Content
==============================  ======  =================================================
Receive A, receive B (gated)    5,560   Receive, syndrome, buffer and correction units,
                                        each region
Solver (gated)                  1,610   Key solver
Transmit A, transmit B (gated)  1,533   Transmit unit and retransmit buffer, each region
Free core                       1,368   Configuration unit, block crossings, receive FIFO
                                        read sides, transmit FIFO write sides, pacing and
                                        queue time bases, cycle counter, gate enables
rxa_clk, rxb_clk                312     Input register and FIFO write side, each port
tx_clk                          116     Transmit FIFO read sides and output registers
==============================  ======  =================================================

Of the 17,164 core_clk flops, 92.0% are behind the gates, and every gate
can close.

14.5 Insertion budget
---------------------

The insertion delay of core_clk is budgeted by segment at the slow corner,
from the core_clk port to the latest sink. Every cell that drives a clock
net is SLVT: a tree of LVT cells measured 380.6 ps at the clock tree stage
(run route-04, first tree), and the same tree moved to SLVT 318.9 ps. The
root segment runs from the port through the test multiplexer and the gate's
own trunk driver to the gate's clock pin. Its trunk driver is sized per gate
so that the five gate outputs land within 12 ps of each other. Each region's
tree has four buffer levels at most, and its leaves drive at most 30 sinks
within 50 um, split further where a sink sees over 50 ps of slew at the slow
corner. Detailed routing added about 30 ps to the latest arrival of route-03
against its global route. The ECO stage changes threshold voltages and adds
hold cells on data nets only, so it leaves the tree as routed. The budget
and the figures of runs route-04 and route-05 (slow corner, ps) are given
in the table below: at the clock tree stage with placement parasitics, and
routed with the extracted parasitics of the final database. Route-05 is
the first layout of the transmit gates that close (section 14.2).

==========================================  ======  ================  ================  ================
Segment                                     Budget  Route-04, tree    Route-04, routed  Route-05, routed
==========================================  ======  ================  ================  ================
Port to gate clock pin                      130     122.9 to 128.4    107.7 to 114.9    104.2 to 115.0
Gate, clock pin to gated clock              30      21.5 to 27.0      20.5 to 26.9      22.6 to 25.7
Region tree, gated clock to latest sink     160     160.6 to 171.4    153.8 to 183.2    152.8 to 176.2
Detailed routing, against the tree stage    30      \-                -5.9              \-
Total, latest sink                          350     322.1             316.2             309.1
==========================================  ======  ================  ================  ================

The routed tree came out faster than its estimate, since the estimate takes
every clock wire at the resistance of M5 while most of the trunk is routed
higher. The transmit A tree runs 23 ps over its segment's budget, which the
faster root and the unused routing allowance carry. In route-05 the
solver and transmit B trees run 16 ps over, and the total keeps 40.9 ps of
the budget.

15. Size
========

The plan estimated about 62,000 placed cells. The first synthesis of the
full design gave the figures in the table below, and a later synthesis of a
revised RTL is listed beside it.

==================  ========  =============================  ============
Synthesis           Cells     Area, um2 (memories included)  Flops
==================  ========  =============================  ============
First               121,363   26,970                         17,135
Later               115,173   26,586                         17,904
Frozen RTL          116,279   26,781                         \-
Release 1.1         116,484   \-                             \-
Release 1.3         117,198   26,859                         \-
==================  ========  =============================  ============

The 16 memories take 11,236 um2 of the area. Release 1.1 adds 1,110 spare
cells and 222 tie cells after synthesis (section 18.4), which the placed
count of 118,817 cells in run release-1.1b (119,052 in release-1.1) includes.
Release 1.3 places 118,936 logic cells with 1,120 spare cells (run
release-1.3a). The planned size is corrected
to about 121,000 cells, and no function is cut to reach a size. The
correction unit alone is about 22,900 cells per direction at its unit
synthesis, mostly the eight per-slot copies of Lambda and Omega (section
6.3) and the eight evaluators of the root scan (section 9).

15.1 RTL freeze
---------------

The RTL is frozen at commit e145461. Its synthesis with RVT and LVT cells
(run place-03) gave 116,279 cells and 26,781 um2 with the memories, of
which 12,700 cells are LVT. At 53% starting utilization the floorplan
generator gives a core of 317.52 x 158.76 um and a die of 321.84 x
163.08 um (53.6%). A later change to the RTL needs a reason from a timing
or sign-off report, a review finding or a failing test.

The outline is frozen with the RTL: a die of 321.84 x 163.08 um
(52,486 um2) around a core of 317.52 x 158.76 um. The floorplan keeps it
for every later synthesis instead of sizing it again, and the die area is
a sign-off goal.

The transmit gate enables of section 14.2 change the RTL after the freeze.
With both transmit units active in every cycle, synthesis tied the two
gates' enables high, the flow's timer passed no clock through them, and
4,125 endpoints in func mode were untimed from synthesis to the clock tree
(run place-03). The gates also never closed.

16. Floorplan
=============

The die is a rectangle whose core is twice as wide east to west as it is
high. It was sized for 53% utilization at the start, counting cells and
macros over the core. At the first synthesis's area the core needed about
50,900 um2, which is about 319 x 160 um. Since the RTL freeze the outline
is fixed (section 15.1): a core of 317.52 x 158.76 um and a die of
321.84 x 163.08 um, with a margin of 2.16 um from core to die edge. The
core height is a whole number of row pairs plus one row, which keeps both
memory rows on the M4 track grid.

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

17. Power grid
==============

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. The M7 straps use the two free tracks between reserved
tracks, VDD on the first and VSS on the second, at minimum width. Each
memory's M4 supply pins are joined to the M5 straps above it by a macro
grid.

Static IR drop is at most 3% per rail at the power of the sustained
workload, taking 2.5 mW for each memory. The drop through the narrow M7
straps is the main risk and is measured at the first placed run.

18. Power
=========

The thermal budget of the sealed module allows 90 mW for the block on the
sign-off workload at the typical corner, counting 2.5 mW for each memory.
Release 1.0 measured 116.7 mW (run release-1.0). The power model charges
each memory's clock pin on every edge that reaches it, whether the memory
is selected or not, and the wrapper tied every clock pin to its region's
clock. The receive gates were also open in nearly every cycle, because the
receive unit's active output stays high for 16 cycles after each word and
words arrive every 2.8 cycles.

18.1 Power of release 1.0
-------------------------

The power of release 1.0 was measured on a rebuild of its commit (run
power-01, which reproduced release-1.0's routed and ECO databases cell for
cell) by the power check and its instance table, summed with
scripts/power_breakdown.py. The groups of the power check are given in the
table below. The memory group holds the fixed 2.5 mW of each memory (40
mW), and leakage (2.1 mW) is part of the groups.

=====================  =======  ==========================================
Group                  mW       Content
=====================  =======  ==========================================
Memories (macro)       74.8     16 memories, 40.0 of it fixed
Flip-flops             20.9     18,157 flops
Clock network          9.8      881 clock buffers, gates and multiplexers
Other logic            11.3     96,937 cells
Total                  116.7
=====================  =======  ==========================================

By unit, the memories dominate. Each codeword-buffer memory drew 5.32 mW
(2.82 mW of it its clock pin at nearly every edge) and each retransmit
memory 4.46 mW (1.96 mW at the 68% of edges that its transmit gate
passed). The units are given in the table below, with the memories in
their units and the clock network apart.

=====================  =====  ============================================
Unit                   mW     Of which
=====================  =====  ============================================
Receive A              21.3   buffer 11.1, correction 7.2, syndrome 2.0,
                              receive 0.9
Receive B              21.4   buffer 11.2, correction 7.2, syndrome 2.0,
                              receive 1.0
Transmit A             29.9   retransmit buffer 27.2, transmit unit 2.8
Transmit B             30.0   retransmit buffer 27.2, transmit unit 2.9
Solver                 2.3
Configuration          0.9
Block crossings        1.1
Clock network          9.8    receive A tree 3.2, receive B tree 3.2,
                              free trees 1.3, transmit trees 1.5, other
                              0.6
=====================  =====  ============================================

The duties over the workload's latency window (22,695 cycles) were
measured with the probe of tests/gate_duty on the RTL of release 1.0 and on
that of this release. They are given in the table below.

=================================  =================  =====================
Signal                             Release 1.0        This release
=================================  =================  =====================
Receive A and B gate enables       100.0%             100.0%
Solver gate enable                 27.8%              27.8%
Transmit A and B gate enables      68.2%              68.2%
Codeword-buffer memory select      18.0% (9.4 write)  18.0%, its gate open
                                                      18.0%
Retransmit memory select           4.5% (no read)     4.5%, its gate open
                                                      4.5%
Syndrome and buffer pair gates     \-                 56.3%
Correction result gates            \-                 0.3%
=================================  =================  =====================

The expected saving of each step is given in the table below, from these
duties and the Liberty figures of sections 18.2 and 18.3.

================================  ========  ===============================
Step                              Saving    Basis
================================  ========  ===============================
Memory clock gates, retransmit    20.9 mW   12 x 2.69 mW x (0.68 - 0.05)
Memory clock gates, codeword      8.7 mW    4 x 2.69 mW x (1.00 - 0.18)
buffer
Receive leaf gates                7.2 mW    clock pins of 7,392 flops,
                                            and their leaf buffers on top
Spare cells                       -0.3 mW   222 clocked spare flops
================================  ========  ===============================

18.2 Memory clock gates
-----------------------

Each memory wrapper holds a leaf clock gate, an instance of ``clock_gate``
between the region's clock and the memory's clock pin. Its enable is the
memory's select of the same cycle, and scan_en opens it in shift. The
memory therefore sees a rising edge only at an access, and ce_in stays
driven by the select. The rules of the memory timing are given in the table
below.

======================================  ======================================================
Item                                    Rule
======================================  ======================================================
Gate placement                          Beside the memory's clock pin, in place of the
                                        memory's own clock driver
Gate clock pin                          On the net above the region's nearest leaf buffer,
                                        never behind a register gate, so it arrives one leaf
                                        buffer delay (40 to 53 ps at the slow corner) before
                                        the registers' clock pins
Memory clock pin                        Gate output (ICGx4, about 49 ps at 26 fF), about 8 ps
                                        later than the BUFx8 driver of release 1.0
Enable setup                            The select must reach the gate's enable one leaf
                                        buffer delay plus the gate's setup (36 to 47 ps at
                                        the slow corner) earlier than a register input
Enable hold                             The select's launching registers may sit on any leaf
                                        of the region, whose arrivals spread by up to 46 ps.
                                        Their clock-to-output delay and the gate's negative
                                        hold (-5 to -23 ps) keep the check positive
Insertion and skew                      Memory clock pins count as sinks of their domain
                                        (350 ps insertion, 80 ps skew)
======================================  ======================================================

The select of a memory comes from registers through at most a few gates:
the write request or the read decision of the buffer that owns it. The
enable path therefore has about 900 ps at the slow corner, and the margin
that the layout must keep on it is that of any register path, with no
extra allowance.

Read data of the kit's memory changes only on an edge that reaches it. On
an edge with ce_in low the kit's model drives rd_out unknown, and on a
write it drives the old word at the write address. With the gate, an edge
with ce_in low no longer reaches the memory, so read data stays valid from
its access until the next access of the same memory. Both buffers take
read data on the edge after the read, as before, and use it nowhere later.

The memory's Liberty view charges 1.345 pJ on each rising and each
falling clock edge, which is 2.69 mW at 1 GHz. In release 1.0 the
codeword-buffer memories saw nearly every edge, and the retransmit
memories the 67.75% of edges that their transmit gates passed. A
retransmit memory is written one word in 3 pair steps of one codeword in
6, which is 3.1% of the cycles, and read only in a replay. A
codeword-buffer memory is written one word in 3 pair steps of every second
codeword and read at the same rate, which is 18.75% of the cycles. The
expected saving is 12 x 2.69 x (0.6775 - 0.031) = 20.9 mW in the
retransmit buffers and 4 x 2.69 x (0.999 - 0.1875) = 8.7 mW in the
codeword buffers.

18.3 Receive leaf gates
-----------------------

Most receive registers move only when a symbol pair arrives or a solver
result is taken, which the units' schedules give exactly. Three groups of
them get a leaf clock gate behind the receive gate, each enabled by a
register that already marks the cycle of their work. The groups are given
in the table below.

=================  =========================================  ==========  =====
Unit               Registers                                  Enable      Flops
=================  =========================================  ==========  =====
Syndrome           Horner accumulators, hand-off syndromes    pair_valid  683
                   and slot
Codeword buffer    Pair hold, write word, bank and address,   pair_valid  205
                   arrival stamps of the slots
Correction         Per-slot Lambda and Omega copies, the      res_ready   2,808
                   scan slot and its error count
=================  =========================================  ==========  =====

Each register of a group loads only in a cycle in which its enable is
high. pair_valid is the receive unit's pair register, and every load of
the syndrome and buffer groups is qualified by it (a complete codeword is a
pair with pair_last). res_ready is the correction unit's register that
acknowledges a result, and a result is taken only when it is high. The
enables are register outputs, so the gates close in every cycle without a
pair (about 44% of the cycles at line rate) and the correction group's
gate is open for one cycle in each codeword. None of the grouped registers
has a reset, so a reset needs no open gate.

The receive unit's registers stay on the receive gate. Its gearbox
register loads in every cycle while words arrive, and its pair registers
load on pair_ready, which no register gives a cycle early. The receive
gate itself keeps its enable, which holds it open for 16 cycles after each
word.

Each register gate is placed at the centre of its registers. After the
tree is built it is clocked from a buffer of its own beside the receive
gate, on the gate's output net, so the receive gate sees one more pin
rather than the register gates' wires. Its own tree is built below it and
balanced with the rest of the region. The enable path runs from a register
clocked at the leaves to a gate clocked near the root of the region's
tree, so it has the region tree's depth (about 150 ps) less than a
register path, and its hold margin is about that depth. scan_en drives the
test enable of every leaf gate, so every gate is open in shift.

The receive gates themselves keep their enables. About 3,700 of the 5,560
flops of each receive region move behind a gate that closes, and the share
of core flops behind gates stays about 92%. A flop's clock pin draws about
1.13 uW at 1 GHz, so the expected saving is 2 x (2,808 x 0.997 + 888 x
0.4375) x 1.13 uW = 7.2 mW from the clock pins alone, and more from the
leaf buffers of the gated trees. With the memory gates the block is
expected at 116.7 - 29.6 - 7.2 = 80 mW or less.

18.4 Spare cells
----------------

About 1% of the cells are spare cells for a later metal-only ECO. They are
placed in groups over the regions of the solver, each receive path, each
transmit path and the configuration unit, after the scan chains are
stitched. A group holds an inverter, a buffer, NAND2, NOR2, AOI22, OAI22,
XOR2, a two-input multiplexer and flip-flops with asynchronous set and
reset. Every input is tied, the clock pins of the flops low, the outputs
are open, and the gates are marked dont_touch. The flops are not, because
the tree builder stops on a dont_touch flop. The flow writes their table
(instance, cell, function, region and location) for the ECO.

The kit has no scan flop with an asynchronous reset, so a spare flop that
an ECO puts to use is not on a scan chain, and its reset pins must be
driven from a synchronized reset (section 3). That ECO's own review
decides whether a flop without scan is acceptable where it is used.

Release 1.2 adds the block coming term of section 14.2 to the enables of
the two transmit gates in metal only, on release 1.1's layout. Its scripts
run at commit 3ef4bc6. Release 1.3 synthesizes the term from the RTL, and
its layout has 1,120 spare cells in 112 groups, none in use (run
release-1.3a). The crossing's valid flops lie 110 to
140 um from the gate's enable flop, so each gate's term is built in the
spare group nearest to its crossing and driven across by that group's
buffer, and the AO22 of the spare group nearest to the enable's OR cell
ORs it into that cell's input with the most setup slack. The connections
are given in the table below.

===========  ================================================================
Pin          Connection
===========  ================================================================
INV A        QN of the crossing's output valid flop
INV Y        NOR2 B (the output slice's valid)
NOR2 A       QN of the crossing's middle valid flop
NOR2 Y       BUF A (block coming)
BUF Y        AO22 A1 and A2
AO22 B1, B2  the net that drove the chosen input of the enable's OR cell
AO22 Y       that input
===========  ================================================================

Nine nets of each gate are routed again: the two QN nets, the OR input's
old net, the four new nets and the tie-low nets of the two groups. The
patch therefore reroutes 18 nets and adds, removes, moves and resizes no
cell. Its nets are routed on M2 to M4.

18.5 Measurement
----------------

Power is the sign-off command's power check on the sign-off workload at the
typical corner. Its instance table is summed by unit and by cell class with
scripts/power_breakdown.py, and the enable and select duties come from the
workload run under the probe in tests/gate_duty.

18.6 Results
------------

Run release-1.1 measured 77.5 mW on the workload at the typical corner,
against 116.7 mW for release 1.0 and the 90 mW goal. The memories fell by
29.7 mW (the 29.6 mW expected), the flip-flops by 6.7 mW and the clock
network by 2.9 mW. The pair gates were closed in 44.0% of the cycles, the
result gates in 99.7%, the codeword-buffer memory gates in 82.3 to 82.6%
and the retransmit memory gates in 95.2 to 95.7%. A retransmit memory's
gated clock is closed about 1.5 points more often than its enable says,
because its select can be high in a cycle whose edge the transmit gate
holds back.

At the slow corner the latest core_clk sink arrived at 316.3 ps, the
grouped registers behind the register gates at 266.2 to 316.3 ps and the
memory pins at 280.6 to 310.8 ps. Every leaf gate's enable met setup by
254 ps and hold by 92 ps or more. The register gates' branch runs from the
receive gate's output through one BUFx8 driver and the gate to a tree of
its own, in place of the region tree's root buffer, so it fits the region
tree's segment of the insertion budget of section 14.5.

Run release-1.1b, the clean-clone layout of the mended flow (scan_clk
branches buffered, spare flops on their region's clock), measured 77.5 mW
again (as did run release-1.1d on the release 1.1 commit, with the same
clock report), within 0.03 mW of release-1.1 in every group. There the latest
core_clk sink arrived at 325.9 ps at the slow corner with 66.6 ps of skew,
the regional gate outputs lay within 5.2 ps (slow) and 9.0 ps (fast), the
register-gate leaves at 271.1 to 312.6 ps and the memory clock pins at
282.2 to 318.8 ps. Every leaf gate's enable met setup by 281.9 ps (slow)
and hold by 88.8 ps (fast) or more.
