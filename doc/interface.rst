..
   ===========================================================================
   interface.rst: ports, registers, formats and ordering rules
   ===========================================================================

==================================
repeater_pcs: Interface and Rules
==================================

1. Overview
===========

``repeater_pcs`` forwards RS(360,326) codewords between two 10GBASE-T1 PMA
interfaces. Direction A is received on port A and transmitted on port B.
Direction B is received on port B and transmitted on port A. Each direction
decodes and corrects the received codeword and extracts its 50 64B/65B
blocks and 10 OAM bits. The transmitter on the other port encodes the
blocks again, with OAM bits of its own, into a new codeword. Everything
seen at the ports and registers is defined here, fully enough to build a
testbench from.

2. Ports
========

All ports are listed in the table below. Every receive and transmit data
port carries one 32-bit word on every rising edge of its clock, and bit 0
of a word is the earliest bit on the line.

===================  ====  ======  =========  =====================================================
Port                 Dir   Width   Clock      Description
===================  ====  ======  =========  =====================================================
core_clk             in    1       (clock)    Core clock, 1.0 GHz
rst_n                in    1       async      Core reset, active low
rxa_clk              in    1       (clock)    Port A recovered clock, 351.5625 MHz
rxa_rst_n            in    1       async      Port A receive reset, active low
rxa_data             in    32      rxa_clk    Port A received word
rxb_clk              in    1       (clock)    Port B recovered clock, 351.5625 MHz
rxb_rst_n            in    1       async      Port B receive reset, active low
rxb_data             in    32      rxb_clk    Port B received word
tx_clk               in    1       (clock)    Transmit clock, 351.5625 MHz, both ports
tx_rst_n             in    1       async      Transmit reset, active low
txa_data             out   32      tx_clk     Port A transmitted word (carries direction B)
txb_data             out   32      tx_clk     Port B transmitted word (carries direction A)
status_lock_a        out   1       core_clk   Direction A frame lock
status_lock_b        out   1       core_clk   Direction B frame lock
status_uncorrect_a   out   1       core_clk   One-cycle pulse per uncorrectable forwarded codeword, A
status_uncorrect_b   out   1       core_clk   One-cycle pulse per uncorrectable forwarded codeword, B
status_config_error  out   1       core_clk   One-cycle pulse per port A configuration packet with
                                              a bad CRC-6
scan_clk             in    1       (clock)    Scan shift clock, 100 MHz
scan_en              in    1       scan_clk   Scan shift enable
test_mode            in    1       static     Test mode: selects scan_clk and holds resets inactive
scan_in              in    16      scan_clk   Scan chain inputs
scan_out             out   16      scan_clk   Scan chain outputs
===================  ====  ======  =========  =====================================================

Every status output is driven by a register. status_lock_a and
status_lock_b follow the receiver's LOCKED state one core cycle later. status_uncorrect_a, status_uncorrect_b and status_config_error pulse in
the cycle after the correction unit presents the 50th block of the
codeword concerned (the failed codeword, or the one that carries CRC_LO).
That is one cycle before a configuration write from that codeword changes
its register. In
functional mode test_mode and scan_en are 0. scan_out is 0 until the scan
chains are stitched after synthesis.

3. Line format
==============

3.1 Codeword
------------

A codeword is 3,600 bits, sent in order as bits n = 0 to 3599. Symbol k
(k = 0 to 359) is bits 10k to 10k+9, and bit 10k+j is bit j of the symbol,
so the least significant bit of each symbol is sent first. Symbol k is the
coefficient of x^(359-k) of the codeword polynomial, so symbol 0 is sent
first and is the highest-order coefficient.

Symbols 0 to 325 carry the message and symbols 326 to 359 the parity. The
message bits m = 0 to 3259 are codeword bits 0 to 3259. Block j (j = 0 to
49) is message bits 65j to 65j+64, and the OAM field is message bits 3250
to 3259, which is symbol 325.

The code is the Reed-Solomon code over GF(2^10) with primitive polynomial
p(x) = x^10 + x^3 + 1, alpha = 0x002, and generator polynomial
g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^33). It corrects t = 17
symbol errors. The encoder is systematic. The syndromes are
S_i = r(alpha^i) for i = 0 to 33.

3.2 Scrambler
-------------

The scrambler is additive and restarts at every codeword. The line bit n of
a codeword is the codeword bit n XOR s[n], for n = 0 to 3599, where

* s[n] = 1 for n = 0 to 57, and
* s[n] = s[n-39] XOR s[n-58] for n = 58 to 3599.

The receiver applies the same sequence after it has found the codeword
boundary.

3.3 Blocks
----------

A block is 65 bits, b[0] to b[64], sent in that order. b[0] is the header,
0 for a data block and 1 for a control block. In a data block, data octet k
(k = 0 to 7) is b[8k+1] to b[8k+8], least significant bit first. In a
control block, b[1] to b[8] is the block type (b[1] is its least significant
bit), and the remaining 56 bits hold octets or 7-bit control characters as
in the 64B/65B code of IEEE 802.3 Clause 55. The control blocks that the
repeater interprets are listed below. Any other block is forwarded
unchanged and counts as neither start nor terminate.

=========  ======================================  ====================================
Type       Content                                 Use here
=========  ======================================  ====================================
0x1E       eight 7-bit control characters          Idle block when all eight are 0x00,
                                                   error block when all eight are 0x1E
0x78       S0 D1 to D7                             Opens a packet
0x33       four control characters, S4 D5 to D7    Opens a packet
0x87       T0, 7 control characters                Closes a packet, 7 characters follow T
0x99       D0 T1, 6 control characters             Closes a packet, 6 follow
0xAA       D0 D1 T2, 5 control characters          Closes a packet, 5 follow
0xB4       D0 to D2 T3, 4 control characters       Closes a packet, 4 follow
0xCC       D0 to D3 T4, 3 control characters       Closes a packet, 3 follow
0xD2       D0 to D4 T5, 2 control characters       Closes a packet, 2 follow
0xE1       D0 to D5 T6, 1 control character        Closes a packet, 1 follows
0xFF       D0 to D6 T7                             Closes a packet, 0 follow
=========  ======================================  ====================================

The idle block is b[0] = 1, type 0x1E and 56 zero bits. The error block is
b[0] = 1, type 0x1E and eight characters of 0x1E, with character c at
b[9+7c] to b[15+7c], least significant bit first. Only these two exact bit
patterns count as idle and error blocks.

3.4 OAM field
-------------

The 10 OAM bits of a codeword are OAM[0] to OAM[9], message bits 3250 to
3259 (OAM[i] is bit i of symbol 325). Their fields are listed below.

=========  ===========  ========================================================
Bits       Name         Content
=========  ===========  ========================================================
OAM[4:0]   SEQ          Transmit sequence number of this codeword, modulo 32
OAM[9:5]   MSG          One message-channel character (section 4)
=========  ===========  ========================================================

4. Message channel
==================

4.1 Characters and messages
---------------------------

Each codeword carries one 5-bit message character MSG. MSG[4] = 1 starts a
message and MSG[3:0] is then its type. MSG[4] = 0 carries one nibble
MSG[3:0] of the open message. A character with MSG[4] = 0 while no message
is open is idle, and a transmitter sends MSG = 0 when it has nothing to say.
Each type has a fixed number of nibbles, so no end marker is needed. The
types are listed below.

=======  ===================  ========  ================================================
Type     Message              Nibbles   Nibbles in order
=======  ===================  ========  ================================================
0x2      Replay request       1         SEQ[3:0], with SEQ[4] = 0
0x3      Replay request       1         SEQ[3:0], with SEQ[4] = 1
0x4      Configuration write  11        ADDR, DATA[31:28] ... DATA[3:0], CRC_HI, CRC_LO
0x5      Configuration read   3         ADDR, CRC_HI, CRC_LO
0x6      Status (response)    11        ADDR, DATA[31:28] ... DATA[3:0], CRC_HI, CRC_LO
other    (unknown)            0         opens no message
=======  ===================  ========  ================================================

CRC_HI is {0, 0, CRC[5], CRC[4]} and CRC_LO is CRC[3:0]. A packet whose
CRC_HI has bit 3 or 2 set fails the CRC-6 check.

4.2 CRC-6
---------

The CRC-6 uses the generator polynomial g(x) = x^6 + x + 1 of the IEEE
802.3 contribution "Better use for reserved bits in ACT", in its new
subclause on the CRC-6 calculation. It covers the packet bit string
TYPE[3] ... TYPE[0], ADDR[3] ... ADDR[0] and, for types 0x4 and 0x6,
DATA[31] ... DATA[0]. This string is the polynomial M(x), whose first bit
is the highest-order coefficient. CRC is the remainder of M(x) x^6 divided
by g(x), and CRC[i] is the coefficient of x^i. Reference values are given
in the table below.

===================================================  ====
Packet                                               CRC
===================================================  ====
Configuration write of 0x00000000 to address 0x0     0x2D
Configuration read of address 0x0                    0x35
Configuration write of 0x12345678 to address 0x1     0x29
Status of 0xDEADBEEF from address 0x3                0x2D
Status of 0x00000000 from address 0x0                0x1A
===================================================  ====

4.3 Receive rules
-----------------

Each received port has its own message parser. It takes the OAM field of
every codeword that decodes and is forwarded (section 6). The parser takes
a codeword's OAM field in the cycle in which its 50th block is presented,
and only if the direction is locked in that cycle. Otherwise the field is
dropped and the open message is abandoned. The rules are:

* A codeword that fails to decode, or a loss of lock, abandons the open
  message. The abandoned message is not counted as dropped, and the parser
  waits for the next character with MSG[4] = 1.
* A start character while a message is open abandons the open message,
  which is counted as dropped (CONFIG_ERRORS[31:16]). A start character of
  an unknown type opens nothing, so the characters after it are idle.
* A configuration write or read from port A whose CRC-6 fails does nothing
  else. It is counted in CONFIG_ERRORS[15:0] and pulses
  status_config_error.
* Configuration packets from port B, and status messages from either port,
  are parsed and ignored. They are neither checked, counted nor pulsed.
* A replay request from port A goes to transmit A, and one from port B to
  transmit B. It waits in the configuration unit until its transmit unit
  takes it, and a request that arrives while the previous one for the same
  unit still waits is dropped and counted as a dropped message.

5. Replay
=========

5.1 Window
----------

Each transmit unit numbers the new codewords it sends SEQ = 0, 1 ... 31, 0
and so on from its reset, and keeps each in one of the 24 slots of its
retransmit buffer. A new codeword is committed four pair steps (about
7 ns) before its first symbol pair is encoded, which is between 11.7 and
25.6 ns before its first bit leaves tx_data. At the commit it takes the
slot of the oldest codeword, which leaves the window then. The window is
therefore the committed codeword and up to 23 before it. SEQ 0 is committed
at reset.

5.2 Requests
------------

A request for SEQ s is judged a few core cycles after the transmit unit
takes it, and never in a cycle in which a codeword is committed. The checks
below are applied in order.

1. If s is not in the window, the request is ignored and counted in
   REPLAY_REFUSED (ignored field), even while five replays are outstanding.
2. If five replays are outstanding, the request is refused and counted in
   REPLAY_REFUSED (refused field).
3. Otherwise the request is accepted and counted in REPLAYED.

An accepted codeword is sent again, bit for bit as first sent (its SEQ and
MSG unchanged), in place of the next codeword that has not yet been
committed. Accepted replays are served in their order of acceptance, one at
each codeword boundary, and no new codeword is committed while one waits.

A replay is outstanding from its acceptance until 50 idle blocks have been
deleted after it (section 7.3). The count is kept as a debt in blocks. An
accepted replay adds 50, and each idle block deleted while the debt is
above zero takes one off, also before the replay has been sent. The number
outstanding (STATUS) is the debt divided by 50, rounded up.

6. Receive path
===============

6.1 Frame lock
--------------

The receiver assembles codewords from the descrambled bit stream at a
candidate boundary, and each whole codeword that gets a buffer slot is
decoded. The verdict of a codeword is good when the locator has degree L of
at most 17 and exactly L distinct roots among the 360 positions. A verdict
comes about 150 ns after the codeword's last bit has reached the port,
while the next codeword is being received. The receiver has the three
states listed below.

=========  ===========================================================================
State      Behaviour
=========  ===========================================================================
HUNT       A failing verdict moves the boundary one bit later in the stream and
           discards the codeword in progress. The next whole codeword at the new
           boundary is tested. A good verdict moves the receiver to CHECK.
CHECK      The next codeword at the same boundary is tested. Good: LOCKED.
           Failing: the boundary moves one bit, as in HUNT, and the receiver
           returns to HUNT.
LOCKED     Codewords are forwarded. After LOSS_COUNT consecutive failing
           verdicts the receiver returns to HUNT at the same boundary and discards
           the codeword in progress. A LOSS_COUNT of 0 acts as 1.
=========  ===========================================================================

Verdicts of codewords that were handed to the decoder before the boundary
moved or assembly restarted are ignored. Each boundary in HUNT therefore
costs two codeword times, and a hunt over all 3,600 boundaries takes about
2.3 ms.

A FIFO flush (section 9) or 16 core cycles without a PMA word return the
receiver to HUNT from any state at once. The partial codeword is discarded,
and assembly restarts at bit 0 of the next word read from the FIFO. A
received word enters the FIFO on the rx_clk edge after the one that
captures it, so the word captured on the last edge before the receive
clock stops is discarded with the partial codeword. Each
return from LOCKED to HUNT is counted in LOCK_LOSS.

A codeword is forwarded when the receiver is LOCKED at the codeword's last
symbol. The first codeword forwarded is therefore the one after the CHECK
codeword. Codewords that are not forwarded are decoded for their verdict
and then dropped.

6.2 Decoding results
--------------------

Every codeword is decided before any of its blocks is released. A forwarded
codeword that fails is released as 50 error blocks in place of its own. It
is counted in UNCORRECTABLE and pulses status_uncorrect_a or
status_uncorrect_b, and its OAM bits are discarded. A forwarded codeword
that decodes adds its locator degree L, parity symbols included, to
CORRECTED_A or CORRECTED_B.

6.3 Codeword buffer
-------------------

Each direction has eight codeword slots, used in ring order. A codeword
keeps its slot only if it completes, and a discarded codeword leaves its
slot to the next one. A codeword that starts while all eight slots are busy
is dropped, whether it would be forwarded or not, and is counted in
OVERFLOW (FAULTS). A slot is freed when its 50th block has been released,
or, for a codeword that is not forwarded, when its verdict is known.

7. Transmit path
================

7.1 Codeword assembly
---------------------

Each transmitter sends one codeword every 3,600 bit times without a gap.
The 50 block positions of a new codeword are filled from the block queue of
its direction, with idle blocks inserted or deleted as in section 7.3. The
OAM field holds SEQ and the next waiting character of the message channel,
or MSG = 0. A replayed codeword takes no character. Transmit A carries the
status responses of the configuration registers, and transmit B always
sends MSG = 0.

7.2 Forwarding delay
--------------------

Every block carries the 12-bit core cycle count at which the first symbol
pair of its codeword was assembled, plus floor(185 j / 32) for block j
(5.78 ns per block, rounded down). A block is due when at least
FORWARD_DELAY core cycles have passed since this stamp, and late when more
than FORWARD_DELAY + DELETE_MARGIN cycles have passed. Ages are taken
modulo 4096. Both limits are fixed when the transmit unit accepts the
block. A change of either register therefore applies to blocks accepted
from the second core cycle after the register changes. The reset value of
FORWARD_DELAY keeps the port-to-port latency within 560 ns, as derived in
*repeater_pcs: Specification*, section 10.

7.3 Idle insertion and deletion
-------------------------------

The transmitter keeps a flag that shows at least four idle characters since
the last terminate character. A terminate block sets the flag when four or
more control characters follow T (types 0x87, 0x99, 0xAA and 0xB4) and
clears it otherwise. A sent idle block sets it, and a sent start or error
block clears it. Each block position is decided between 9.7 and 25.6 ns
before the block's first bit leaves tx_data, a bound set by the pacing
limit of 192 bits, the message buffer of up to 55 bits and the path to
tx_data. At each block position the transmitter applies these rules in
order.

1. If a packet is open (a start block has been sent and no terminate or
   error block since), the head block is sent when present. If the queue is
   empty, an error block is sent, the packet is closed, and the event is
   counted in UNDERRUN.
2. If the head block is an idle block, the flag is set and the block is
   late, it is deleted and counted in IDLE_DELETED. The rules are then
   applied again to the next block. At most two blocks are deleted at one
   position.
3. If no packet is open and the head block is missing or not yet due, an
   idle block is inserted and counted in IDLE_INSERTED. This includes a
   queue that a deletion has left empty. A start block (type 0x78 or 0x33)
   is due D cycles after its stamp, where D is FORWARD_DELAY, or 466 while
   FORWARD_DELAY lies between 459 and 465. A start block whose position j
   in its received codeword is greater than the block position being
   filled counts as due only D + 32 cycles after its stamp, because its
   packet would otherwise meet the received codeword's OAM and parity gap
   before the transmitter's own and run dry at the next received block 0.
   At every position but the last (49), a start block also waits until the
   block behind it has reached the transmit unit, so that the packet's
   second block can follow at the next position. Where j is greater than
   the block position being filled, it waits until two blocks behind it
   have reached the transmit unit, so that a packet that starts at
   received block 47 or 48 after a replay holds enough blocks to bridge
   the pause in supply before the next received block 0. In this wait for
   two blocks, a block offered by the crossing counts as having reached
   the transmit unit.
4. Otherwise the head block is sent.

While its direction is out of lock the queue receives nothing, so an open
packet is closed by rule 1 and idle blocks follow by rule 3.

The received and transmitted OAM and parity gaps need not line up, so the
age of the head block swings by about one gap (31 ns) every codeword, more
than DELETE_MARGIN at its reset value. A transmitter therefore also
deletes late idle blocks by rule 2 and inserts idle blocks by rule 3 where
the two gaps do not line up. With every clock nominal and the registers
at their reset values, the rate depends on the traffic: each transmitter
deletes and inserts from about 0.2 idle blocks per codeword with long
frames to about five with short ones, and about seven in idle traffic
(*repeater_pcs: Specification*, section 14.3). IDLE_INSERTED and IDLE_DELETED alone are
therefore no measure of clock offset. Their difference over a long window
is, because the queue is bounded: at 100 ppm it grows by one in about 200
codewords.

8. Registers
============

The sixteen 32-bit registers are written and read only through port A's
message channel. They are listed in the table below. Every field not
listed reads 0.

====  ===============  ====  ==================================================  ==========
Addr  Name             Type  Fields                                              Reset
====  ===============  ====  ==================================================  ==========
0x0   CONTROL          RW    [4:0] clock gate force-open: receive A, receive B,  0x00000000
                             solver, transmit A, transmit B
0x1   LOCK             RW    [3:0] LOSS_COUNT, failing verdicts to lose lock     0x00000004
0x2   FORWARD_DELAY    RW    [11:0] forwarding delay in core cycles              0x000001DC
0x3   DELETE_MARGIN    RW    [7:0] lateness before an idle block is deleted      0x00000006
0x4   STATUS           RO    [0] lock A, [1] lock B, [4:2] outstanding replays   0x00000000
                             transmit A, [7:5] transmit B
0x5   CORRECTED_A      RC    [31:0] symbols corrected, direction A               0x00000000
0x6   CORRECTED_B      RC    [31:0] symbols corrected, direction B               0x00000000
0x7   UNCORRECTABLE    RC    [15:0] direction A, [31:16] direction B             0x00000000
0x8   LOCK_LOSS        RC    [15:0] direction A, [31:16] direction B             0x00000000
0x9   REPLAYED         RC    [15:0] accepted by transmit A, [31:16] transmit B   0x00000000
0xA   REPLAY_REFUSED   RC    [7:0] refused A, [15:8] refused B,                  0x00000000
                             [23:16] ignored A, [31:24] ignored B
0xB   CONFIG_ERRORS    RC    [15:0] bad CRC-6 on port A, [31:16] dropped         0x00000000
                             messages, both ports
0xC   IDLE_INSERTED    RC    [15:0] transmit A, [31:16] transmit B               0x00000000
0xD   IDLE_DELETED     RC    [15:0] transmit A, [31:16] transmit B               0x00000000
0xE   FAULTS           RC    [7:0] underrun A, [15:8] underrun B,                0x00000000
                             [23:16] overflow A, [31:24] overflow B
0xF   SCRATCH          RW    [31:0] no function                                  0x00000000
====  ===============  ====  ==================================================  ==========

RW is read and write, RO is read only, and RC is a counter that a write of
any value clears. A write to STATUS does nothing. Counters saturate at
their maximum.

A configuration write changes its register two core cycles after the
correction unit presents the 50th block of the codeword that carries
CRC_LO. A read is answered with a status message (type 0x6) on transmit A,
one character in each new codeword. The message carries the register value
of the cycle after that 50th block. One response can wait at a time, from
the read until transmit A takes its CRC_LO character.

9. Clocks and resets
====================

9.1 Clock domains
-----------------

The four functional clocks are asynchronous to one another. Data crosses
between them only through the four receive and transmit FIFOs (8 words of
32 bits, Gray-coded pointers) and bit synchronizers. In shift mode
(test_mode = 1) scan_clk replaces all four clocks, and every regional clock
gate is held open.

9.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released
synchronously inside the block. The effect of each reset alone is given in
the table below.

==========  =======================================================================
Reset       Effect
==========  =======================================================================
rst_n       All core logic and registers return to their reset values, and every
            FIFO is flushed. Both receivers return to HUNT. Each transmit unit
            waits for its FIFO flush to end and then starts the line with the
            codeword SEQ 0.
rxa_rst_n   Port A's input register and FIFO write side are reset, and the FIFO is
            flushed on both sides. Received words are dropped until the reset ends
            and the flush completes, and direction A returns to HUNT at once.
rxb_rst_n   As rxa_rst_n, for port B and direction B.
tx_rst_n    Both transmit FIFOs are flushed on both sides. The transmit units keep
            running at the line rate and their words are discarded. The SEQ
            numbers sent during the flush are lost. The line resumes with the
            next word written after the flush, usually inside a codeword.
==========  =======================================================================

A transmit output is zero in each tx_clk cycle without a word from its
FIFO. After each flush it stays zero for two more tx_clk cycles while the
first words cross.

9.3 FIFO flush
--------------

Both sides of a clock-crossing FIFO are flushed when either side's domain
is reset, and the side whose domain stays active sees the flush a few
cycles of its own clock later. Each side holds its flush until a
synchronized acknowledgement shows that the other side's pointer is at
zero, so a side whose clock has stopped keeps the FIFO empty. While flushed,
a receive FIFO accepts no word and a transmit FIFO discards what it is
given. The first word after a flush is the first word written after both
sides have released it.

10. Requests that meet
======================

Where two requests can meet on one address or resource, the outcome is
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Meeting
     - Outcome
   * - A replay request for the oldest codeword in the cycles in which the
       next new codeword is committed over its slot
     - Judged before the commit: accepted, and the replay is sent in place
       of the new codeword before the slot can be overwritten. Judged after the
       commit: ignored. A request is never judged in the commit cycle.
   * - A replay request for the newest committed codeword, before or while
       it is sent
     - Accepted. The replay follows that codeword at the next codeword
       boundary.
   * - A replay request for SEQ 0 straight after reset
     - Accepted, because SEQ 0 is committed at reset.
   * - Two replay requests in one received codeword
     - Cannot occur, because a request takes two characters and so two
       codewords.
   * - A replay request while two accepted replays wait for their boundary
     - Held in the transmit unit and judged after the next replay has been
       served. Further requests wait in the configuration unit as in section
       4.3.
   * - A replay request that would make a sixth outstanding replay
     - Refused, or ignored if its number is outside the window.
   * - The same number requested twice within the window and the limit
     - Both are accepted, and the codeword is sent twice.
   * - A configuration write to a register that the datapath uses
     - LOSS_COUNT and CONTROL apply from the write. FORWARD_DELAY and
       DELETE_MARGIN apply to blocks accepted from the second core cycle
       after it, and blocks already queued keep their limits.
   * - A counter event in the cycle of the write that clears the counter
     - Counted. The counter reads the event's amount after the clear.
   * - A read while a status response waits
     - Dropped and counted as a dropped message. A read that completes in
       the cycle in which transmit A takes the CRC_LO character is answered.
   * - A read of a register and a change of that register in the same cycle
     - The response carries the value before the change.
   * - A codeword-buffer read and write on one memory in the same cycle
     - The write goes first and the read waits one cycle. Only timing is
       affected.
   * - A codeword that starts while all eight buffer slots are busy
     - Dropped and counted in OVERFLOW.
   * - A reset of one domain while the other side of its FIFO is active
     - Both sides flush as in section 9.3. A receiver loses lock at once, and
       a transmit unit keeps running while its words are discarded.
