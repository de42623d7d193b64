..
   ===========================================================================
   units.rst: module hierarchy and signals between units
   ===========================================================================

==========================
repeater_pcs: Unit Signals
==========================

1. Hierarchy
============

The top module ``repeater_pcs`` holds the instances below. Each direction
has its own receive path and transmit path, and the solver and the
configuration unit are shared. Instances inside a path are given by their
path, with ``_a`` shown for direction A and transmit A.

===================================  ======================  ==============  ===========================================
Instance                             Module                  Clock           Content
===================================  ======================  ==============  ===========================================
u_core_mux, u_rxa_mux, u_rxb_mux,    clock_mux               (clock roots)   scan_clk in shift, the functional clock
u_tx_mux                                                                     otherwise
u_core_reset, u_rxa_reset,           reset_sync              each domain     Reset into its domain
u_rxb_reset, u_tx_reset
u_gate_rxa, u_gate_rxb,              region_gate             free core       Regional clock gate and its enable register
u_gate_solver, u_gate_txa,
u_gate_txb
u_cycle                              cycle_counter           free core       12-bit arrival stamp clock
u_rx_path_a                          receive_path            rxA             Receive region of direction A
u_rx_path_a.u_receive                receive_unit            rxa, free, rxA  Input register, FIFO, gearbox, lock,
                                                                             descrambler
u_rx_path_a.u_syndrome               syndrome_unit           rxA             34 syndromes, hand-off register
u_rx_path_a.u_buffer                 codeword_buffer         rxA             Two memories, eight slots, arbitration
u_rx_path_a.u_correction             correction_unit         rxA             Result store, root scan, repair, release
u_solver                             key_solver              solver          Berlekamp-Massey for both directions
u_cross_east, u_cross_west           block_crossing          free core       Two register slices for each block stream
u_tx_path_a                          transmit_path           txA, free       Transmit region of transmit A
u_tx_path_a.u_transmit               transmit_unit           txA, free, tx   Block queue, assembly, encoder, line output
u_tx_path_a.u_retransmit             retransmit_buffer       txA             Six memories, 24 slots, sequence window
u_config                             oam_config              free core       Message parsers, CRC-6, registers, counters
===================================  ======================  ==============  ===========================================

rxA, rxB, txA, txB and solver are the outputs of the regional clock gates,
and "free core" is the ungated core clock. u_cross_east carries direction A
from u_rx_path_a to u_tx_path_b, and u_cross_west carries direction B to
u_tx_path_a. The submodules of each unit are listed in the table below.

====================  ==================================================================
Unit                  Submodules
====================  ==================================================================
receive_unit          async_fifo
correction_unit       correction_root_scan, correction_chien, correction_packer
key_solver            solver_discrepancy, solver_update, solver_inverse
block_crossing        register_slice (two)
transmit_unit         transmit_block_queue, transmit_block_select,
                      transmit_replay_control, transmit_encoder, transmit_scrambler,
                      transmit_gearbox, async_fifo
retransmit_buffer     sram_256x64 (six)
codeword_buffer       sram_256x64 (two)
oam_config            oam_parser (two), crc6, config_counter (22)
====================  ==================================================================

2. Conventions
==============

* Every module takes ``clk`` and ``rst_n``. ``rst_n`` is synchronous and
  active low, already synchronized to ``clk``. Only ``reset_sync`` has an
  asynchronous reset.
* Symbol pairs are 20 bits. Bits [9:0] are the earlier symbol and [19:10]
  the later one.
* Multi-symbol buses pack element i at bits [10i+9:10i].
* Between units, data moves by ``valid``/``ready``. A transfer happens at a
  rising edge where both are high, and ``valid`` with its data is held until
  then. A one-cycle ``*_pulse`` output is used only for counters and status
  inside the core clock.
* Every unit inside a gated region has an ``active`` output. It is 1 in any
  cycle after which one of the unit's registers may change at the next edge,
  including registers that hold a pulse or a ``valid`` not yet taken, and
  whenever one of its ``valid`` inputs from another region is high. The
  transmit unit's ``active`` is given in section 3.11.
* ``region_gate`` registers the OR of its region's ``active`` and the
  CONTROL force bit one cycle ahead, in an ungated flop beside the gate.
  That flop resets to 1 to let the region see its reset. Its output
  ``enabled`` shows in each cycle whether the gate passes the coming edge.
* A unit that takes a handshake from another region raises its ``ready``
  only on an edge that its own gate has been asked to pass. The solver does
  this with a registered copy of its ``active``, the correction unit by
  raising ``res_ready`` in the cycle after ``res_valid``, and the transmit
  unit by ANDing each ready with its gate's ``enabled``.
* Registers inside a gated region change only on the gated clock. No
  synchronizer sits behind a gate that can close. The receive FIFOs are
  read on the free core clock, and the transmit FIFOs' write sides run on
  the free core clock, with their words behind the transmit gates.

3. Signals between units
========================

3.1 receive_unit to syndrome_unit and codeword_buffer
-----------------------------------------------------

The descrambled codeword leaves the receive unit as symbol pairs, listed in
the table below. There is no back-pressure, and both consumers accept a
pair in every cycle.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
pair_valid        1      A symbol pair is present
pair_data         20     Two symbols, earlier in [9:0]
pair_first        1      With pair_valid: pair 0 of a codeword (symbols 0 and 1)
pair_last         1      With pair_valid: pair 179 (symbols 358 and 359)
pair_stamp        12     With pair_first: the cycle count when the pair left the gearbox
pair_forward      1      With pair_last: the codeword is forwarded (receiver LOCKED)
pair_abort        1      Pulse: the partial codeword in progress is discarded
locked            1      Level: receiver state is LOCKED
lock_loss_pulse   1      Pulse: one return from LOCKED to HUNT
================  =====  ============================================================

pair_abort never comes in the cycle of a pair_last, and after pair_abort
the next pair with pair_valid is a pair_first. pair_stamp is taken 6 to 8
core cycles after the word that holds the pair's first bit is written into
the FIFO.

The receive unit also takes the inputs listed below.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
free_clk          1      Ungated core clock for the FIFO read side and its synchronizers
verdict_valid     1      From the correction unit (section 3.6)
verdict_good      1      From the correction unit (section 3.6)
write_kept        1      From the codeword buffer, read with pair_last: the codeword
                         will get a verdict
loss_count        4      LOSS_COUNT register field
cycle             12     Cycle count (section 3.12)
================  =====  ============================================================

The receive unit counts the codewords handed off with write_kept = 1 and
ignores the verdicts of those handed off before a bit slip or restart. A
slip or a loss of lock waits until the gearbox holds at least one bit, then
raises pair_abort if a codeword is in progress. The pair count keeps
running after a slip or a loss of lock, so that the next pair_first falls
on the new boundary. A FIFO flush or a gap of 16 cycles without a word
empties the gearbox and restarts the pair count at the next word.

3.2 codeword_buffer slot allocation
-----------------------------------

The codeword buffer gives each codeword a slot at its pair_first and tells
the syndrome unit which, so that the solver's result can be matched to it.
The signals are listed below.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
write_slot        3      Slot of the codeword being written
write_kept        1      The codeword being written has a slot (0: dropped, overflow)
overflow_pulse    1      Pulse: a codeword was dropped for want of a slot
================  =====  ============================================================

write_slot and write_kept are registered at pair_first and hold until the
next pair_first, and pair_abort clears write_kept. A slot is committed at
pair_last, so an aborted codeword leaves the ring position to the next one.
overflow_pulse comes one cycle after the pair_first of the dropped
codeword.

3.3 syndrome_unit to key_solver (per direction)
-----------------------------------------------

The syndromes are handed to the solver through the signals below.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
syn_valid         1      Hand-off register full
syn_ready         1      Solver takes the syndromes
syn_data          340    S_0 to S_33, S_i in [10i+9:10i]
syn_slot          3      Codeword slot
================  =====  ============================================================

syn_valid rises in the cycle after pair_last. A codeword with
write_kept = 0 or an abort is not handed off. A codeword that completes
while the hand-off register is still full is not handed off either, and
the receive unit and the correction unit are not told (see *repeater_pcs:
Specification*, section 6.4).

The solver raises syn_ready only in its direction's phase, only when it
passes the coming edge, and only after the direction's previous result has
been taken. A hand-off therefore waits up to three cycles.

3.4 key_solver to correction_unit (per direction)
-------------------------------------------------

The solver's result is described in the table below.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
res_valid         1      Result present
res_ready         1      Correction unit takes it
res_slot          3      Codeword slot
res_lambda        180    Locator coefficients Lambda_0 to Lambda_17
res_omega         170    Evaluator coefficients Omega_0 to Omega_16
res_degree        6      Locator degree L (the Berlekamp-Massey length)
res_overflow      1      L > 17, the codeword is uncorrectable
================  =====  ============================================================

res_valid is raised 83 cycles after the syn_valid and syn_ready transfer.
Lambda_0 = 1. Omega(x) = S(x) Lambda(x) mod x^34, with S(x) = sum S_i x^i.
With syndromes at alpha^0 to alpha^33 the error value at a position with
locator X is X Omega(X^-1) / Lambda'(X^-1). res_degree is exact only when
res_overflow = 0, because the locator register holds 17 coefficients.

The correction unit raises res_ready in the cycle after it sees res_valid,
and not while its root scan is busy. Each transfer therefore takes two
cycles.

3.5 codeword_buffer and correction_unit
---------------------------------------

The correction unit reads codewords back and frees slots through the
signals below.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
slot_full         8      Level per slot: a complete codeword is stored
slot_forward      8      Level per slot: that codeword is forwarded
slot_stamp        96     pair_stamp of each slot, slot s in [12s+11:12s]
free_valid        1      Pulse: slot free_slot is released
free_slot         3      Slot to release
read_valid        1      A word read is requested
read_ready        1      The request is taken
read_slot         3      Slot of the word
read_word         6      Word 0 to 59 of the slot
read_data_valid   1      Pulse: read_data holds the next requested word
read_data         60     Six symbols, earliest in [9:0]
================  =====  ============================================================

Words return in request order. read_data_valid comes in the second cycle
after the cycle in which the request is taken, or the third if the request
met a write on its memory. read_ready is 0 while a request waits for that
reason. Slot s occupies addresses {s[2:1], word} of memory
s mod 2.

3.6 correction_unit to receive_unit
-----------------------------------

The verdicts return to the receive unit through the signals below.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
verdict_valid     1      Pulse: a codeword's root scan is done
verdict_good      1      With verdict_valid: L <= 17 and exactly L distinct roots
================  =====  ============================================================

Verdicts come in codeword order, one for each codeword that was handed off,
48 cycles after res_valid.

3.7 correction_unit to transmit_unit (block stream)
---------------------------------------------------

The corrected blocks of direction A go to transmit B (east), and those of
direction B to transmit A (west). Each stream crosses the die through a
block_crossing instance, two register slices with full handshake on the
free core clock, which carries {block_index, block_stamp, block_data} as
one 83-bit payload. The signals are listed below.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
block_valid       1      A block is present
block_ready       1      The transmit unit takes it
block_data        65     b[0] in bit 0
block_stamp       12     Arrival stamp of the block's first bit
block_index       6      Position j of the block in its codeword, 0 to 49
================  =====  ============================================================

block_stamp = codeword stamp + floor(185 j / 32) modulo 4096 for block j.
The first block of a codeword leaves the correction unit 49 cycles after
res_valid. Read-out and repair start before the verdict, and the blocks of
a failed codeword are replaced by error blocks as they are released.

The transmit path shows the crossing's block_valid to the transmit unit
only while the unit's queue has a free entry, through the signal below.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
block_room        1      Level: the queue's arrival stage, head and second entry are
                         not all full, and the core reset is released
================  =====  ============================================================

block_room falls only when a block is taken, so a block_valid that the
unit has seen holds until its transfer. block_ready is block_room ANDed
with the transmit gate's enabled.

3.8 correction_unit to oam_config
---------------------------------

The correction unit reports each forwarded codeword through the signals
below.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
oam_valid         1      Pulse: OAM field of a forwarded codeword that decoded
oam_data          10     OAM[9:0]
oam_abort         1      Pulse: a forwarded codeword failed
corrected_pulse   2      Symbols corrected in this cycle (0 to 2)
uncorrect_pulse   1      Pulse: a forwarded codeword failed (counter, status pin)
================  =====  ============================================================

oam_valid, or oam_abort with uncorrect_pulse, comes in the cycle in which
the codeword's 50th block is presented. For a forwarded codeword that
decoded, corrected_pulse totals res_degree over the cycles after its first
block. oam_config also takes each direction's locked,
lock_loss_pulse and overflow_pulse.

3.9 oam_config to transmit_unit
-------------------------------

The configuration unit drives each transmit unit through the signals
below.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
replay_valid      1      A replay request
replay_ready      1      Taken by the transmit unit
replay_seq        5      Requested SEQ
msg_valid         1      Transmit A only: a message character is waiting
msg_ready         1      Pulse: the OAM field of a new codeword is loaded
msg_char          5      MSG[4:0], taken when msg_valid and msg_ready are both 1
forward_delay     12     FORWARD_DELAY register field
delete_margin     8      DELETE_MARGIN register field
================  =====  ============================================================

The transmit unit takes a request into a holding register, measures it on
the next edge that its gate passes and judges it on the passed edge after
that. A commit on either edge restarts the two edges, and two accepted replays that wait hold the request
until one is served. The transmit path shows replay_valid and msg_valid to
the unit only while it can take them, through the signals below.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
replay_room       1      Level: no request is held, and the core reset is released
msg_room          1      Level: the unit has chosen the codeword's 50 blocks, and
                         its OAM field is the next to be loaded
================  =====  ============================================================

Each room signal falls only when its offer is taken. replay_ready is
replay_room ANDed with the transmit gate's enabled, and msg_ready is the
OAM load ANDed with it, so both are low in a cycle whose coming edge the
gate holds back.

The transmit unit reports, as one-cycle pulses: idle_inserted_pulse,
idle_deleted_pulse, underrun_pulse, replay_accepted_pulse,
replay_refused_pulse and replay_ignored_pulse, and as a level its
outstanding replay count (outstanding, 3 bits). Each pulse is a register
behind the gate, shown only in the cycle after the edge that set it.
outstanding changes on the passed edge after the debt.

3.10 transmit_unit and retransmit_buffer
----------------------------------------

The transmit unit stores every new codeword in its retransmit buffer and
reads replays from it through the signals below.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
commit_new        1      Pulse: a new codeword is committed and the window moves
newest_seq        5      SEQ of the newest committed codeword
lookup_distance   5      Distance of a requested SEQ back from newest_seq
lookup_hit        1      The distance lies in the window (combinational)
lookup_slot       5      Slot of that codeword (combinational)
store_valid       1      An encoded pair of a new codeword, before scrambling
store_first       1      With store_valid: pair 0
store_data        20     The pair
fetch_start       1      Pulse: start a replay read of fetch_slot
fetch_slot        5      Slot to replay
fetch_valid       1      fetch_data holds the next pair of the replay
fetch_data        20     The pair
fetch_take        1      The transmit unit takes fetch_data
================  =====  ============================================================

A codeword is committed at pair step 176 of the codeword before it. At
that step either commit_new or fetch_start is given, never both. Slot s
occupies addresses {s div 6, word} of memory s mod 6, and a replay read
goes ahead only in a cycle without a write. Both units sit behind the same
gate, so these signals need no handshake rule, and a read that waits for a
cycle without a write also waits for an edge that the gate passes.

3.11 transmit_unit and its gate
-------------------------------

The transmit unit takes the clocks and the gate state listed in the table
below, and drives its active output as given there.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
clk               1      Gated clock of the transmit region (txA or txB)
free_clk          1      Ungated core clock for pacing, the line model, the FIFO write
                         side and the block queue's time base
gate_open         1      enabled of the region's gate: the coming edge passes
active            1      pace_next, or one of block_valid, replay_valid and msg_valid
                         as the transmit path shows them
================  =====  ============================================================

transmit_path passes core_clk as free_clk. pace_ok is registered from
pace_next on free_clk, so active covers every edge on which a pair step can
occur, and by section 3.7 and 3.9 it covers every handshake from another
region. Other work in the region does not need a particular edge. A pair in
the pair stage, a word in the gearbox, a block in the arrival stage, a
block position to decide, a request to measure and a replay read each wait
for the next edge that the gate passes, and pacing opens one within a few
cycles because the line drains the FIFO. This exception to section 2 is
what lets the gate close between steps.

Free logic reads gated registers in three places. The gearbox hands a word to the FIFO
(wr_valid = word_valid AND gate_open) only on a passed edge, and the line
model counts only those words. The head's due, hold and late flags follow
the entry that the head holds after the coming edge, or keep the present
entry's limits when gate_open is 0. passed holds gate_open of the cycle
before, and each counter pulse output is its register ANDed with passed.

3.12 cycle_counter
------------------

cycle_counter gives a 12-bit count of core_clk cycles from reset, wrapping
at 4096, on the ungated clock. Ages are differences modulo 4096.

3.13 Shared wrappers
--------------------

The wrappers and small shared modules are listed in the table below.

=================  =====================================================================
Module             Ports
=================  =====================================================================
sram_256x64        clk, select, write, address[7:0], write_data[63:0], read_data[63:0]
clock_gate         clk, enable, test_enable, gated_clk
clock_mux          clk_func, clk_test, select, clk_out
reset_sync         clk, rst_async_n, test_mode, rst_sync_n
bit_sync           clk, d, q (two stages, no reset)
region_gate        clk, rst_n, active, force_open, scan_en, gated_clk, enabled
register_slice     clk, rst_n, in_valid, in_ready, in_data, out_valid, out_ready,
                   out_data (parameter WIDTH)
async_fifo         wr_clk, store_clk, wr_rst_n, wr_valid, wr_data, wr_ready,
                   wr_level[3:0], wr_flushing, rd_clk, rd_rst_n, rd_valid, rd_data, rd_pop,
                   rd_flushing (parameters WIDTH and DISCARD_WHEN_FLUSHED)
crc6               remainder[5:0], nibble[3:0], next_remainder[5:0] (combinational)
config_counter     clk, rst_n, clear, step, count (parameters WIDTH and STEP_WIDTH)
=================  =====================================================================

sram_256x64 returns the word read one cycle after a select with write = 0.
async_fifo is 8 words of WIDTH bits with Gray pointers and the flush
handshake of the interface specification. Its words are written on
store_clk, which is wr_clk in the receive FIFOs and the transmit region's
gated clock in the transmit FIFOs. A gated store_clk must pass every edge
on which wr_valid is high. wr_ready is 0 while the FIFO is
full. While it is flushed, wr_ready equals DISCARD_WHEN_FLUSHED, so the
transmit FIFO (1) takes and discards words and the receive FIFO (0) refuses
them, and a receive write side that cannot wait drops the word. wr_level
counts the words written and not yet read, as the write side sees it, and
is 0 while flushed. register_slice registers in_ready, so the timing of the
ready path stops at each slice.
