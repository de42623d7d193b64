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
has its own receive path, and the solver and configuration are shared.

===================  ===================  ============  ==========================================
Instance             Module               Clock         Job
===================  ===================  ============  ==========================================
u_core_mux           clock_mux            core_clk      scan_clk in shift, core_clk otherwise
u_rxa_mux            clock_mux            rxa_clk       as above for rxa_clk
u_rxb_mux            clock_mux            rxb_clk       as above for rxb_clk
u_tx_mux             clock_mux            tx_clk        as above for tx_clk
u_core_reset         reset_sync           core          rst_n into core_clk
u_rxa_reset          reset_sync           rxa           rxa_rst_n into rxa_clk
u_rxb_reset          reset_sync           rxb           rxb_rst_n into rxb_clk
u_tx_reset           reset_sync           tx            tx_rst_n into tx_clk
u_gate_rxa           region_gate          core          regional clock gate, receive A
u_gate_rxb           region_gate          core          receive B
u_gate_solver        region_gate          core          solver
u_gate_txa           region_gate          core          transmit A
u_gate_txb           region_gate          core          transmit B
u_cycle              cycle_counter        core (free)   12-bit arrival stamp clock
u_receive_a          receive_unit         rxa + rxA     input register, FIFO, gearbox, lock, descrambler
u_syndrome_a         syndrome_unit        rxA           34 syndromes, hand-off register
u_buffer_a           codeword_buffer      rxA           two memories, eight slots, arbitration
u_correction_a       correction_unit      rxA           root scan, Chien and Forney, blocks and OAM
(same four for B)
u_solver             key_solver           solver        Berlekamp-Massey, both directions
u_transmit_a         transmit_unit        txA + tx      drives port A, carries direction B
u_retransmit_a       retransmit_buffer    txA           six memories, 24 slots, sequence table
(same two for B)
u_config             oam_config           core (free)   message parser, CRC-6, registers, counters
===================  ===================  ============  ==========================================

rxA, rxB, txA, txB and solver are the outputs of the regional clock gates.
"core (free)" is the ungated core clock.

2. Conventions
==============

* Every module takes ``clk`` and ``rst_n``. ``rst_n`` is synchronous and
  active low, already synchronized to ``clk``. Only ``reset_sync`` has an
  asynchronous reset.
* Symbol pairs are 20 bits: bits [9:0] are the earlier symbol and [19:10]
  the later one.
* Multi-symbol buses pack element i at bits [10i+9:10i].
* Between units, data moves by ``valid``/``ready``: a transfer happens at a
  rising edge where both are high, and ``valid`` with its data is held until
  then. A one-cycle ``*_pulse`` output is used only for counters and status
  inside the core clock.
* Every unit inside a gated region has an ``active`` output. It is 1 in any
  cycle after which one of the unit's registers may change at the next edge,
  including registers that hold a pulse or a ``valid`` not yet taken, and
  whenever one of its ``valid`` inputs from another region is high. The
  region's gate enable is the OR of its units' ``active``, the reset and the
  CONTROL force bit, registered one cycle ahead in an ungated flop beside the
  gate.
* Registers inside a gated region change only on the gated clock. Crossing
  synchronizers and the reset synchronizers are never gated.

3. Signals between units
========================

3.1 receive_unit to syndrome_unit and codeword_buffer
-----------------------------------------------------

The descrambled codeword leaves the receive unit as symbol pairs. There is
no back-pressure: both consumers accept a pair in every cycle.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
pair_valid        1      A symbol pair is present
pair_data         20     Two symbols, earlier in [9:0]
pair_first        1      With pair_valid: pair 0 of a codeword (symbols 0 and 1)
pair_last         1      With pair_valid: pair 179 (symbols 358 and 359)
pair_stamp        12     With pair_first: the cycle stamp of the codeword's arrival
pair_forward      1      With pair_last: the codeword is forwarded (receiver LOCKED)
pair_abort        1      Pulse: the partial codeword in progress is discarded
locked            1      Level: receiver state is LOCKED
================  =====  ============================================================

pair_abort never comes in the cycle of a pair_last. After pair_abort the
next pair with pair_valid is a pair_first. The receive unit also takes
write_kept (section 3.2), so that it knows which codewords will get a
verdict, and the free core clock (free_clk) for its FIFO's read side, whose
synchronizers must not be gated. It reports lock_loss_pulse, one cycle for
each return from LOCKED to HUNT.

3.2 codeword_buffer slot allocation
-----------------------------------

The codeword buffer gives each codeword a slot at its pair_first and tells
the syndrome unit which, so that the solver's result can be matched to it.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
write_slot        3      Slot of the codeword being written
write_kept        1      The codeword being written has a slot (0: dropped, overflow)
================  =====  ============================================================

Both are valid from the cycle after pair_first until the cycle after
pair_last.

3.3 syndrome_unit to key_solver (per direction)
-----------------------------------------------

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
syn_valid         1      Hand-off register full
syn_ready         1      Solver takes the syndromes
syn_data          340    S_0 to S_33, S_i in [10i+9:10i]
syn_slot          3      Codeword slot
================  =====  ============================================================

A codeword with write_kept = 0 or an abort is not handed off.

3.4 key_solver to correction_unit (per direction)
-------------------------------------------------

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
res_valid         1      Result present
res_ready         1      Correction unit takes it
res_slot          3      Codeword slot
res_lambda        180    Locator coefficients Lambda_0 to Lambda_17
res_omega         170    Evaluator coefficients Omega_0 to Omega_16
res_degree        6      Locator degree L (the Berlekamp-Massey length)
res_overflow      1      L > 17: the codeword is uncorrectable
================  =====  ============================================================

Lambda_0 = 1. Omega(x) = S(x) Lambda(x) mod x^34, with S(x) = sum S_i x^i.
With syndromes at alpha^0 to alpha^33 the error value at a position with
locator X is X Omega(X^-1) / Lambda'(X^-1).

3.5 correction_unit to receive_unit
-----------------------------------

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
verdict_valid     1      Pulse: a codeword's root scan is done
verdict_good      1      With verdict_valid: L <= 17 and exactly L distinct roots
================  =====  ============================================================

Verdicts come in codeword order, one for each codeword that was handed off.

3.6 correction_unit to transmit_unit (block stream)
---------------------------------------------------

The corrected blocks of direction A go to transmit B (east), and those of
direction B to transmit A (west). The stream crosses the die through
register slices with full handshake.

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
block_valid       1      A block is present
block_ready       1      The transmit unit takes it
block_data        65     b[0] in bit 0
block_stamp       12     Arrival stamp of the block's first bit
================  =====  ============================================================

block_stamp = codeword stamp + floor(185 j / 32) modulo 4096 for block j,
which is the block's offset of 5.78 ns per block rounded down.

3.7 correction_unit to oam_config
---------------------------------

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
oam_valid         1      Pulse: OAM field of a forwarded codeword that decoded
oam_data          10     OAM[9:0]
oam_abort         1      Pulse: a forwarded codeword failed
corrected_pulse   2      Symbols corrected in this cycle (0 to 2)
uncorrect_pulse   1      Pulse: a forwarded codeword failed (counter, status pin)
overflow_pulse    1      Pulse: a codeword was dropped for want of a slot
================  =====  ============================================================

oam_config also takes each direction's locked level and lock_loss_pulse
from the receive unit.

3.8 oam_config to transmit_unit
-------------------------------

================  =====  ============================================================
Signal            Bits   Meaning
================  =====  ============================================================
replay_valid      1      A replay request
replay_ready      1      Taken by the transmit unit
replay_seq        5      Requested SEQ
msg_valid         1      Transmit A only: a message character is waiting
msg_ready         1      Taken at the OAM field of the next new codeword
msg_char          5      MSG[4:0]
forward_delay     12     Register field, static
delete_margin     8      Register field, static
================  =====  ============================================================

The transmit unit reports, as one-cycle pulses: idle_inserted_pulse,
idle_deleted_pulse, underrun_pulse, replay_accepted_pulse,
replay_refused_pulse and replay_ignored_pulse, and as a level its
outstanding replay count (3 bits).

3.9 cycle_counter
-----------------

A 12-bit count of core_clk cycles from reset, wrapping at 4096, on the
ungated clock. Ages are differences modulo 4096.

3.10 Shared wrappers
--------------------

=================  =====================================================================
Module             Ports
=================  =====================================================================
sram_256x64        clk, select, write, address[7:0], write_data[63:0], read_data[63:0]
clock_gate         clk, enable, test_enable, gated_clk
clock_mux          clk_func, clk_test, select, clk_out
reset_sync         clk, rst_async_n, test_mode, rst_sync_n
bit_sync           clk, d, q (two stages, no reset)
async_fifo         wr_clk, wr_rst_n, wr_valid, wr_data, wr_ready, wr_level, wr_flushing,
                   rd_clk, rd_rst_n, rd_valid, rd_data, rd_pop, rd_flushing
=================  =====================================================================

sram_256x64 returns the word read one cycle after a select with write = 0.
async_fifo is 8 words of WIDTH bits with Gray pointers and the flush
handshake of the interface specification. wr_ready is 0 while the FIFO is
full or flushed; a write side that cannot wait drops the word. wr_level
counts the words written and not yet read, as the write side sees it.
While flushed, a FIFO whose write side is the core takes and discards words
(wr_ready = 1).
