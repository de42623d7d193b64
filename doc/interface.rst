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
decodes and corrects the received codeword, extracts its 50 64B/65B blocks
and 10 OAM bits, and the transmitter on the other port re-encodes the blocks
with its own OAM bits into a new codeword. Everything seen at the ports and
registers is defined here, fully enough to build a testbench from.

2. Ports
========

All ports are listed in the table below. Every receive and transmit data
port carries one 32-bit word on every rising edge of its clock, and bit 0
of a word is the earliest bit on the line.

===================  ====  ======  =========  =====================================================
Port                 Dir   Width   Clock      Description
===================  ====  ======  =========  =====================================================
core_clk             in    1       (clock)    Core clock, 1.0 GHz
rst_n                in    1       core_clk   Core reset, active low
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
status_uncorrect_a   out   1       core_clk   One-cycle pulse per uncorrectable codeword, direction A
status_uncorrect_b   out   1       core_clk   One-cycle pulse per uncorrectable codeword, direction B
status_config_error  out   1       core_clk   One-cycle pulse per configuration packet with a bad CRC-6
scan_clk             in    1       (clock)    Scan shift clock, 100 MHz
scan_en              in    1       scan_clk   Scan shift enable
test_mode            in    1       static     Test mode: selects scan_clk and bypasses reset synchronizers
scan_in              in    16      scan_clk   Scan chain inputs
scan_out             out   16      scan_clk   Scan chain outputs
===================  ====  ======  =========  =====================================================

Every status output is driven by a register. In functional mode test_mode
and scan_en are 0.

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
to 3259, which is exactly symbol 325.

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
in the 64B/65B code of IEEE 802.3 Clause 55. The block types that the
repeater interprets are listed below. Any other block is forwarded
unchanged and counts as neither start nor terminate.

=========  ======================================  ====================================
Type       Content                                 Use here
=========  ======================================  ====================================
0x1E       eight 7-bit control characters          Idle block when all eight are 0x00;
                                                   error block when all eight are 0x1E
0x78       S0 D1 to D7                             Opens a packet
0x33       four control characters, S4 D5 to D7    Opens a packet
0x87       T0, 7 control characters                Closes a packet, 7 idle characters follow T
0x99       D0 T1, 6 control characters             Closes a packet, 6 follow
0xAA       D0 D1 T2, 5 control characters          Closes a packet, 5 follow
0xB4       T3, 4 control characters                Closes a packet, 4 follow
0xCC       T4, 3 control characters                Closes a packet, 3 follow
0xD2       T5, 2 control characters                Closes a packet, 2 follow
0xE1       T6, 1 control character                 Closes a packet, 1 follows
0xFF       D0 to D6 T7                             Closes a packet, 0 follow
=========  ======================================  ====================================

The idle block is b[0] = 1, type 0x1E and 56 zero bits. The error block is
b[0] = 1, type 0x1E and eight characters of 0x1E, with character c at
b[9+7c] to b[15+7c], least significant bit first.

3.4 OAM field
-------------

The 10 OAM bits of a codeword are OAM[0] to OAM[9], message bits 3250 to
3259 (OAM[i] is bit i of symbol 325).

=========  ===========  ========================================================
Bits       Name         Content
=========  ===========  ========================================================
OAM[4:0]   SEQ          Transmit sequence number of this codeword, modulo 32
OAM[9:5]   MSG          One message-channel character, described below
=========  ===========  ========================================================

4. Message channel
==================

4.1 Characters and messages
---------------------------

Each codeword carries one 5-bit message character MSG. MSG[4] = 1 starts a
message and MSG[3:0] is then its type. MSG[4] = 0 carries one nibble
MSG[3:0] of the open message. A character with MSG[4] = 0 while no message
is open is idle, and a transmitter sends MSG = 0 when it has nothing to say.
Each type has a fixed number of nibbles, so no end marker is needed.

=======  ===================  ========  ================================================
Type     Message              Nibbles   Nibbles in order
=======  ===================  ========  ================================================
0x2      Replay request       1         SEQ[3:0]; SEQ[4] = 0
0x3      Replay request       1         SEQ[3:0]; SEQ[4] = 1
0x4      Configuration write  11        ADDR, DATA[31:28] ... DATA[3:0], CRC_HI, CRC_LO
0x5      Configuration read   3         ADDR, CRC_HI, CRC_LO
0x6      Status (response)    11        ADDR, DATA[31:28] ... DATA[3:0], CRC_HI, CRC_LO
other    (ignored)            0         the message is dropped at once
=======  ===================  ========  ================================================

CRC_HI is {0, 0, CRC[5], CRC[4]} and CRC_LO is CRC[3:0].

4.2 CRC-6
---------

The CRC-6 uses the generator polynomial g(x) = x^6 + x + 1 of the IEEE
802.3 contribution "Better use for reserved bits in ACT", new subclause
191.4.2.2.14a ("CRC-6 calculation"), with serial division, most significant
bit first. It covers the packet bit string TYPE[3], TYPE[2], TYPE[1],
TYPE[0], ADDR[3] ... ADDR[0] and, for types 0x4 and 0x6, DATA[31] ...
DATA[0]. The first bit of the string is the highest-order coefficient. The
division register starts at zero, and the remainder r(x) gives CRC[i] as
the coefficient of x^i. For example, the configuration write of 0x00000000
to address 0 gives CRC = 0x00, and the type nibble alone has a non-zero
contribution for every other packet.

4.3 Receive rules
-----------------

A message parser watches the OAM field of every codeword that decodes and
is forwarded (section 6). The rules are:

* The OAM bits of a codeword that fails to decode are never used. Such a
  codeword, and any loss of lock, abandons the open message. The parser
  then waits for the next character with MSG[4] = 1.
* A start character while a message is open abandons the open message and
  starts the new one. The abandoned message is counted as dropped.
* A configuration write or read whose CRC-6 fails does nothing else, is
  counted in CONFIG_ERRORS and pulses status_config_error.
* Configuration packets are taken only from port A. On port B they are
  parsed and ignored.
* Replay requests on port A address transmit A, and those on port B
  address transmit B.

5. Replay
=========

Each transmit unit numbers the new codewords it sends with SEQ = 0, 1, ...
31, 0, ... from its reset, and keeps each in its retransmit buffer, which
holds the last 24 new codewords. A replay request for SEQ s is accepted
when s is the number of one of those 24 codewords and fewer than five
replays are outstanding. The accepted codeword is sent again, bit for bit
as first sent (its SEQ and MSG unchanged), in place of the next new
codeword, and accepted requests are served in their order of arrival. A
request for a number not among the last 24 is ignored and counted in
REPLAY_IGNORED. A request that would make a sixth outstanding replay is
refused and counted in REPLAY_REFUSED.

A replay is outstanding from its acceptance until the transmit unit has
deleted 50 idle blocks after it (section 7.3). The count is kept as a debt
in blocks: an accepted replay adds 50, each deleted idle block takes one
off, and the number outstanding is the debt divided by 50, rounded up.

Ordering cases:

* A request for the codeword whose slot is being overwritten by a new
  codeword: the slot leaves the window when the new codeword's first word
  is written, so the request is ignored.
* A request for the most recent codeword, still being written: accepted.
  Its replay starts only at the next codeword boundary, after its last word
  has been written.
* Two requests can never arrive in one codeword, because a request takes two
  codewords of the channel.
* The same number requested twice: both are accepted while within the
  window and the limit, and the codeword is sent twice.

6. Receive path
===============

6.1 Frame lock
--------------

The receiver assembles codewords from the descrambled bit stream at a
candidate boundary. Every whole codeword at the candidate boundary is
decoded. The verdict of a codeword is good when the locator has degree L of
at most 17 and exactly L distinct roots among the 360 positions. The
receiver has three states.

=========  ===========================================================================
State      Behaviour
=========  ===========================================================================
HUNT       After each failing verdict the gearbox slips one bit. The codeword in
           flight at the slip is discarded, and the next whole codeword at the new
           boundary is tested. The boundary is held until that codeword's verdict.
           A good verdict moves the receiver to CHECK.
CHECK      The next codeword at the same boundary is tested. Good: LOCKED. Failing:
           slip and return to HUNT.
LOCKED     Codewords are forwarded. LOSS_COUNT consecutive failing verdicts, a reset
           of the receive domain, a FIFO flush, or 16 core cycles without a PMA word
           return the receiver to HUNT at once. The partial codeword is discarded.
=========  ===========================================================================

A codeword is forwarded when the receiver is LOCKED at the codeword's last
symbol. Codewords that are not forwarded are decoded for their verdict and
then dropped. The worst-case hunt over 3,600 boundaries takes two codeword
times per boundary, about 2.3 ms.

6.2 Uncorrectable codewords
---------------------------

Every codeword is decided before any of its blocks is released. A forwarded
codeword whose verdict fails is released as 50 error blocks, counted in
UNCORRECTABLE, and pulses status_uncorrect_a or status_uncorrect_b. Its OAM
bits are discarded.

6.3 Codeword buffer
-------------------

Each direction has eight codeword slots in two memories. Slot s is in memory
s mod 2. Slots are written and read in ring order. A codeword that starts
when all eight slots are busy is dropped and counted in OVERFLOW. A write
and a read on one memory in the same cycle: the write goes first, and the
read waits at most one cycle.

7. Transmit path
================

7.1 Codeword assembly
---------------------

Each transmitter sends one codeword every 3,600 bit times without a gap.
The 50 block positions are filled from the block queue of its direction,
with idle blocks inserted or deleted as in section 7.3. The OAM field holds
SEQ and the next character of the message channel. Transmit A carries the
status responses of the configuration registers, and transmit B sends
MSG = 0.

7.2 Forwarding delay
--------------------

Every block carries the core cycle at which its first bit arrived. The
transmitter releases a block when it is due, that is when at least
FORWARD_DELAY core cycles have passed since its arrival. The default of
FORWARD_DELAY gives a port-to-port latency of at most 560 ns (the
specification derives it).

7.3 Idle insertion and deletion
-------------------------------

At each block position the transmitter applies these rules in order.

1. If a packet is open (a start block has been sent and no terminate or
   error block since), the head block is sent when present. If the queue is
   empty, an error block is sent, the packet is closed, and the event is
   counted in UNDERRUN.
2. If the head block is an idle block, at least 4 idle characters have been
   sent since the last terminate character, and the block is late by more
   than DELETE_MARGIN core cycles past its due time, it is deleted, and rule
   2 is applied once more to the next block.
3. If no packet is open and the head block is missing or not yet due, an
   idle block is inserted.
4. Otherwise the head block is sent.

While its direction is out of lock the queue receives nothing, so an open
packet is closed by rule 1 and idle blocks follow by rule 3.

8. Registers
============

The sixteen 32-bit registers are written and read only through port A's
message channel. Counters saturate at their maximum and are cleared by a
write of any value. Every field not listed reads 0.

====  ===============  ====  ==================================================  =========
Addr  Name             Type  Fields                                              Reset
====  ===============  ====  ==================================================  =========
0x0   CONTROL          RW    [4:0] clock gate force-open: receive A, receive B,  0x00000000
                             solver, transmit A, transmit B
0x1   LOCK             RW    [3:0] LOSS_COUNT, failing verdicts to lose lock     0x00000004
0x2   FORWARD_DELAY    RW    [11:0] forwarding delay in core cycles              (specified)
0x3   DELETE_MARGIN    RW    [7:0] lateness before an idle block is deleted      0x00000006
0x4   STATUS           RO    [0] lock A, [1] lock B, [4:2] outstanding replays   0x00000000
                             transmit A, [7:5] transmit B
0x5   CORRECTED_A      RC    [31:0] symbols corrected, direction A               0x00000000
0x6   CORRECTED_B      RC    [31:0] symbols corrected, direction B               0x00000000
0x7   UNCORRECTABLE    RC    [15:0] direction A, [31:16] direction B             0x00000000
0x8   LOCK_LOSS        RC    [15:0] direction A, [31:16] direction B             0x00000000
0x9   REPLAYED         RC    [15:0] transmit A, [31:16] transmit B               0x00000000
0xA   REPLAY_REFUSED   RC    [7:0] refused A, [15:8] refused B,                  0x00000000
                             [23:16] ignored A, [31:24] ignored B
0xB   CONFIG_ERRORS    RC    [15:0] bad CRC-6, [31:16] dropped messages          0x00000000
0xC   IDLE_INSERTED    RC    [15:0] transmit A, [31:16] transmit B               0x00000000
0xD   IDLE_DELETED     RC    [15:0] transmit A, [31:16] transmit B               0x00000000
0xE   FAULTS           RC    [7:0] underrun A, [15:8] underrun B,                0x00000000
                             [23:16] overflow A, [31:24] overflow B
0xF   SCRATCH          RW    [31:0] no function                                  0x00000000
====  ===============  ====  ==================================================  =========

RW is read and write, RO is read only, and RC is a counter that a write
clears. A configuration write to a register that the datapath uses takes
effect in the core cycle after the write. A read is answered with a status
message (type 0x6) on transmit A. One response can wait at a time, and a
read that arrives while one waits is dropped and counted as a dropped
message.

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
rst_n       All core logic and registers return to their reset values. Every FIFO
            is flushed. Transmitters output zero words while their FIFO is empty.
rxa_rst_n   Port A's input register and FIFO write side are reset. The FIFO is
            flushed on both sides, direction A loses lock, and received words are
            dropped until the reset ends and the flush completes.
rxb_rst_n   As rxa_rst_n, for port B.
tx_rst_n    Both transmit FIFOs are flushed on both sides, and txa_data and txb_data
            are zero. The transmit units keep running and their words are dropped
            until the flush completes.
==========  =======================================================================

9.3 FIFO flush
--------------

Both sides of a clock-crossing FIFO are flushed when either side's domain
is reset. Each side holds its flush until a synchronized acknowledgement
shows that the other side's pointer is at zero, so a side whose clock has
stopped keeps the FIFO empty. While flushed, a receive FIFO accepts no word
and a transmit FIFO discards what it is given. The first word after a flush
is the first word written after both sides have released it.
