..
   ===========================================================================
   design_review.rst: review findings, fixes and covering runs
   ===========================================================================

===========================
repeater_pcs: Design Review
===========================

1. Findings
===========

The plan of ``repeater_pcs`` was checked against its requirements before
any design work by working concrete cases through it and recomputing its
budgets. Each fault that could be shown with a failing case is listed in
the table below with its fix and the testbench run (``+test=``) or flow
report that covers it. A finding stays open until that run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A codeword with 20 symbol errors gives a locator of degree exactly 17
       with probability 0.999, so the degree check almost never fires. The
       root count is known only after position 359, when 21 to 28 of the 50
       blocks have left with false corrections and valid parity.
     - Serious
     - A root scan at eight positions per cycle (45 cycles) decides every
       codeword before any of its blocks is released. A failed codeword
       leaves as 50 error blocks.
     - +test=uncorrectable
   * - R2
     - With 17 errors in every codeword the syndromes are never zero, so a
       lock on zero syndromes is never declared. At a mean of two errors per
       codeword it takes about 63 ms.
     - Serious
     - Lock on decodability. Two good verdicts in a row declare lock, and
       only a failing verdict slips the gearbox.
     - +test=lock, +test=workload
   * - R3
     - Each discrepancy needs the previous update. With a two-cycle
       discrepancy pass a solve takes 111 cycles at 18 multipliers and 107
       at 36, and 154 at 18 with both directions waiting.
     - Serious
     - 36 multipliers in two halves. One direction runs its discrepancy
       pass while the other runs its update pass, then they swap, and a
       solve takes 83 cycles. The cell estimate is corrected (R14).
     - +test=workload, solver unit testbench, placed run
   * - R4
     - A 2 us burst on port B loses six codewords from transmit B, and the
       far end requests all six. With three slots busy in steady state the
       codeword buffer would need 9 of its 8 slots.
     - Serious
     - At most five replays outstanding. A further request is refused and
       counted, and the specification lists this as a limit of the replay
       requirement.
     - +test=replay, +test=replay_window, Murphi models
   * - R5
     - rxa_clk stops mid-packet. No codeword completes, lock stays asserted
       and transmit B has nothing to send inside an open packet. A 100 ns
       pulse on rxa_rst_n drops about 43 words and misaligns every later
       codeword until the loss count runs out.
     - Serious
     - Lock is lost at once on a receive-domain reset, a FIFO flush or 16
       core cycles without a PMA word, and the partial codeword is
       discarded. The other transmitter closes an open packet with an error
       block and sends idle blocks.
     - +test=resets, +test=clock_stop
   * - R6
     - The OAM and parity gap of a transmitted codeword is 350 bits
       (31.1 ns), and a block can just miss its slot (5.8 ns), so the frame
       phase row is 36.9 ns and not 30 ns.
     - Moderate
     - The latency table uses 36.9 ns.
     - +test=workload, +test=ppm_fast, +test=ppm_slow
   * - R7
     - The OAM symbol was used before the root count. A corrupted
       configuration packet passes the CRC-6 once in 64 and writes a random
       value, and a corrupted replay request costs a codeword time.
     - Moderate
     - The OAM bits of a failed codeword are discarded.
     - +test=config
   * - R8
     - rxa_clk is held off through rxa_rst_n and restarts after release. The
       core side ends its flush first, reads stale words and then sees the
       write pointer move in several Gray bits at once.
     - Moderate
     - Each side releases its flush only after a synchronized
       acknowledgement that the other side's pointer is at zero.
     - +test=clock_stop, +test=resets
   * - R9
     - Enable registers clocked from the trunk at the gate input see the
       clock 100 to 130 ps before the gated leaves at the slow corner, so
       core_clk skew exceeds 80 ps.
     - Moderate
     - Every sink, the enable registers included, is balanced with the
       gated leaves. Only the short path from the enable register to the
       gate is timed against the gate's earlier clock.
     - clock tree report

2. Second reading
=================

The corrected plan was read a second time in the same way, and the four
cases in the table below were found and fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - With replays outstanding, several decided codewords wait in the
       codeword buffer. A single result register is overwritten by the next
       codeword's locator before an earlier codeword is read out, so that
       codeword is repaired at another codeword's error positions.
     - Serious
     - The locator, evaluator and verdict are stored per buffer slot.
     - +test=replay, +test=replay_window
   * - R11
     - A packet ends with a terminate in the last lane (type 0xFF), followed
       by one idle block. Deleting that block puts the next start directly
       after the terminate, below the gap that a 10 Gb/s MAC relies on.
     - Serious
     - An idle block is deleted only when at least four idle characters have
       been sent since the last terminate.
     - +test=ppm_fast, +test=replay
   * - R12
     - A codeword that fails in the middle of a configuration packet takes
       one character with it. The parser joins the fragments on either side,
       and the joined packet passes the CRC-6 once in 64.
     - Moderate
     - A failed codeword or a loss of lock abandons the open message, and the
       parser waits for the next start character.
     - +test=config
   * - R13
     - A verdict arrives after the next codeword has begun at the same
       boundary. A slip at that point splits the codeword in flight across
       two boundaries, its test fails and the gearbox slips again, so the
       hunt can step past the right alignment.
     - Serious
     - The codeword in flight at a slip is ignored, the next whole codeword
       is tested, and the boundary is held until its verdict. The
       worst-case hunt grows to about 2.3 ms.
     - +test=lock

3. First synthesis
==================

The first synthesis of the full design was compared with the plan's size,
and the case in the table below was found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The plan counted about 62,000 placed cells, and synthesis gives
       121,363 (26,970 um2 with the memories). The correction unit alone is
       about 22,900 cells per direction, mostly the eight per-slot copies of
       Lambda and Omega that R10 needs and the eight evaluators of the root
       scan that R1 needs. The planned die of 262 x 131 um would be over
       80% full instead of 53%.
     - Serious
     - The planned size is corrected to about 121,000 cells, and the die is
       sized from each synthesis at 53% utilization (a core of about
       319 x 160 um). No function is cut to reach a size.
     - synthesis report, floorplan report
   * - R15
     - A packet's start block is sent at its due time, and the received
       codeword's 350-bit gap of OAM and parity comes before the
       transmitter's own gap. The transmitter then runs 31 ns ahead of the
       due times across the boundary and reaches block 0 of the next
       codeword about 20 cycles before the correction unit releases it, so
       an error block goes out inside the packet. A larger forwarding delay
       would cost 31 ns of latency and break the 560 ns limit.
     - Serious
     - Each block carries its position in its codeword, and a start block
       whose packet would meet the receive boundary first is held until
       FORWARD_DELAY + 32 cycles. The lag behind the due times then stays
       between 0 and about 41 cycles.
     - +test=uncorrectable, +test=lock, +test=ppm_fast, +test=ppm_slow,
       transmit unit bench (test hold)

4. Estimates not shown as faults
================================

Insertion delay to the north-west and north-east corners (330 to 360 ps
against 350 ps), the hold buffers on the shift paths and memory inputs, and
the IR drop through M7 straps narrowed by the reserved tracks could not be
shown as faults from the plan. Each is checked at the first placed run.
Bank bandwidth, receive FIFO depth, the 24-codeword window against the
request round trip of 7 to 17 codewords, the row of twelve memories on the
north edge, the pins per edge, the port budgets and the gated share of core
flops were checked without a fault.

5. Transmit gates that close between pair steps
===============================================

The change that lets the transmit A and B gates close between pair steps
(*repeater_pcs: Specification*, sections 14.1 to 14.4, and *repeater_pcs:
Unit Signals*, sections 3.7, 3.9 and 3.11) was reviewed from its text in
the same way. The cases in the table below fail. Their figures are derived
by hand from those sections, and no RTL or testbench run was made for this
review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - tx_rst_n alone is held for 10 us in mid-traffic. Section 14.2 lets a
       pair step happen only once the flush has ended, so no step is taken
       while the FIFOs are flushed. The line model drains the lead to zero,
       pace_ok stays 1 and both transmit gates pass every edge for the
       whole reset. The block queues stop, the crossings hold the
       correction units, and after about five codeword times (1.6 us) each
       codeword buffer has all eight slots busy and drops codewords as
       OVERFLOW. The tx_rst_n row of section 14.3 and section 9.2 of
       *repeater_pcs: Interface and Rules* require the units to keep
       stepping at the line rate with their words discarded.
     - Moderate
     - A step needs pace_ok, the started flag (the first flush after a
       core reset has ended) and a ready source. The flush state only
       switches pacing from the FIFO level to the line model.

       Done in the specification, section 14.2 and the tx_rst_n row of
       section 14.3. The RTL already stepped this way and is unchanged. In
       a run of the top testbench outside the committed bench, with
       tx_rst_n alone held for 10 us in mid-traffic, both units stepped in
       56.24% of the held cycles with no OVERFLOW. The same run with the
       flush added to the step term stopped both units and dropped 26
       codewords per direction.
     - Top bench, +test=tx_flush: tx_rst_n alone held 10 us in
       mid-traffic, with the SEQ advance and boundary phase against
       line-rate steps, no OVERFLOW and the first word after the flush.
       Transmit unit bench, gate_flush
   * - R17
     - Block 0 of a codeword reaches the crossing output in a cycle whose
       edge pacing leaves shut (43.75% of cycles), with room in the queue.
       active rises in that cycle, so block_ready rises only in the next
       one and the block is accepted one cycle later than with the gate
       open. Section 10.1 says that the gate adds nothing. With
       FORWARD_DELAY at its lower bound of 458 cycles the block misses its
       due time by one cycle and the latency is 529.62 ns.
     - Minor
     - Count the wait for a passed edge as one cycle in row 6. The lower
       bound of FORWARD_DELAY becomes 459 cycles, and the reset value of
       476 keeps 17 cycles above it with the same 546.6 ns worst case.

       Done in the specification, sections 10.1, 10.2 and 14.2 (row 6 is
       3.00 ns, the total 529.62 ns). The RTL behaves as the corrected
       text says and is unchanged. In the workload run a monitor outside
       the committed bench saw 1,937 of 3,574 blocks on transmit A and
       1,960 of 3,574 on transmit B taken one cycle late, and none later.
     - Transmit unit bench with the gate in the loop, gate_due at
       FORWARD_DELAY = 458 and 459. Top bench, +test=gate_edges: block 0
       latency with FORWARD_DELAY = 458. tests/gate_duty/run.sh: block
       offers by the edge that takes them in +test=workload
   * - R18
     - The closed share of 33% in section 14.3 treats each edge as unpaced
       with probability 0.44, independently. At line rate the 56 unpaced
       edges in 128 cycles lie between 72 steps and are almost never
       adjacent. Whether the block is taken on edge p + 1 or p + 2 of the
       transfer table, the one edge that the offer can add follows a step,
       so it is unpaced with probability 56/72 = 0.78.
       50 transfers add 39 edges (12.2%) per codeword, and the gate is
       closed in about 31.6% of cycles. The text's own 0.63 would give
       33.9%.
     - Minor
     - State about 31% and take the figure from the enable's duty in the
       sustained workload.

       Done in the specification, section 14.3, with 56/72 per transfer.
       A monitor of the enables outside the committed bench measured
       31.82% and 31.80% shut in the workload run's latency window. The
       RTL is unchanged.
     - tests/gate_duty/run.sh: enable duty of each transmit gate in
       +test=workload, read through the hierarchy outside the sign-off
       bench. Transmit unit bench, gate_traffic
   * - R19
     - rxa_rst_n alone is held while the far end on port B asks transmit B
       for a replay. The request still arrives through port B's OAM field,
       so replay_valid with replay_room opens transmit B's gate. The reset
       table of section 14.3 says that the gate opens for pacing only. The
       same holds for transmit A and replay requests from port A under
       rxb_rst_n.
     - Minor
     - The rxa_rst_n row says that transmit B's gate opens for pacing and
       for replay offers from port B, and the rxb_rst_n row likewise for
       transmit A.

       Done in the specification, section 14.3. The RTL already opens the
       gate for these offers, because its active term takes replay_valid
       with replay_room whatever the receive resets are, and it is
       unchanged. This was read from the RTL and not simulated.
     - Top bench, +test=gate_edges: rxa_rst_n alone with a replay
       request from port B, and the mirror case

The tests of the last column were run on the RTL of commit 90aeb51. The
twelve runs of the top testbench pass in signoff's bench check. In the run
``+test=tx_flush`` both units stepped through the 10 us flush (SEQ advanced
by 33 codewords modulo 32 over 33.03 codeword times, with the boundary
moved by 10.0 ns) and FAULTS read zero. In the run ``+test=gate_edges`` the
block 0 latency with FORWARD_DELAY at 458 cycles was at most 509.1 ns, and
each replay requested under the other direction's receive reset was sent.
The transmit unit bench with the gate in the loop passes every run except
gate_due at FORWARD_DELAY = 458, in which all 200 blocks offered on a held
edge at their due time were taken one cycle late, as R17 states. At 459
none was late. The gate duty probe (tests/gate_duty/run.sh) on the
workload run measured transmit A shut in 31.82% and transmit B in 31.80%
of 22,695 cycles. In the same run it saw 1,925 of 3,547 block offers to
transmit A and 1,947 of 3,547 to transmit B taken on the second edge,
and none later.

The runs named in the fix column were made on the RTL of commit 90aeb51,
with a copy of the top testbench and a monitor of internal signals outside
the committed bench. The tests of the last column are now part of the
testbenches. R16, R18 and R19 are closed by them. R17 stayed listed in
release 1.1, where the unit bench's gate_due run at 458 cycles failed as
the finding predicts. Release 1.2 closes it with the block coming term of
section 8 below, and gate_due passes at 458 and 459 cycles (run tb-02).

The cases below were worked through without a fault.

* Pacing with tx_clk 100 ppm fast and slow against core_clk. Pacing reads
  the FIFO level outside a flush, so steps follow the line, and the step
  share moves by 0.006 points. The limit of 48 fours keeps at most six
  words on the write side of the eight-word FIFO. A completed word waits in
  the gearbox only until the next passed edge, and pacing counts it as lead
  meanwhile. Receive clocks 100 ppm off change the difference of idle
  blocks deleted and inserted by one in about 200 codewords. The gross
  rates are larger, since the received and transmitted gaps need not line
  up (specification, section 14.3, run ports-01).
* Enable timing. pace_ok and the enable are registered on the same edge,
  and the enable is at least pace_ok, so every step falls on a passed
  edge. No term of active depends on enabled, so there is no loop through
  the gate. The enable flop's clock arrives after the gate's clock, so the
  ICG latch holds its value across the rising edge, and the setup path is
  the same short path that section 14.1 already times.
* Handshakes while the gate is shut. Each valid is held by the crossing or
  the configuration unit. A room signal rises only on a passed edge, and
  active follows it in the same cycle, so a valid hidden by a zero room
  needs no edge. Every ready is qualified by enabled, and the edge after
  every transfer passes, which covers the queue head and the measuring of
  a replay request.
* A replay. No new codeword is written while a replay is read, apart from
  the last word of the codeword before it. A step that finds no pair keeps
  pace_ok and so the gate open until the fetched word arrives. Counter
  pulses are shown once through passed, and outstanding is a level.
* A FIFO flush and each reset alone. The write side sees the flush on the
  free clock. The enable flop is 1 after the first edge of rst_n, and the
  synchronized reset lasts at least two edges, so the gated registers see
  it. After the release the gate first closes after ten steps (50 fours). No block, request or character can be
  offered in the first cycle after rst_n, and the other resets leave the
  enable logic running.
* Latency and margins. Row 7 is 59.78 ns, the total 528.62 ns, and
  FORWARD_DELAY lies between 458 and 489 cycles before R17. A position
  decision can only move later against a fixed line time, so the gate
  cannot lengthen row 7. The start-block hold of 32 cycles leaves
  less than a cycle against the received gap of 31.2 to 31.7 cycles, which
  R36 covers.
* Flop counts. 22 + 13 + 40 + 1 = 76 flops per unit, 1,609 - 76 = 1,533,
  1,216 + 152 = 1,368, and 15,796 of 17,164 core flops (92.0%) are behind
  the gates.

6. Surviving mutants
====================

signoff's mutant check leaves three mutants of the RTL as survivors: no run
of the top testbench fails on them, and the check's own proof that they
change no output does not finish. Since the memory clock gates (section 7)
the top testbench leaves a fourth, transmit B's memory 0 gate enable stuck
at 0 (clock_gate.sv line 12). That memory is never written, and no run of
the top testbench replays a codeword held in it. The extra bench
replay_banks_tb (tests/gates) replays from every retransmit memory of both
transmitters and checks each replay against the codeword first sent, and
fails on that mutant and on the same fault in transmit A's memory 3. It runs in
``make gates``, and it is an extra bench of the sign-off configuration.
The mutant check's Verilator build of it first failed on a fork inside a
task (an undeclared fork variable in the generated C++, run ci-04); its
bring-up now hands the steps that run side by side to processes of their
own, with the same log apart from a line number. With it the mutant check
caught 27 of 30 mutants, the memory gate mutant among them, and 20 of 20
in control logic (``make mutants`` after commit e81daef, 2 threads, 1,401
s); the top testbench alone still catches 26 of 30. The three survivors
of release 1.0 remain. Each was worked through from the RTL, as
listed below. None changes a port of the block in any state that a reset
leads to, so no testbench run can catch them, and none is given one.
``make mutant-proofs`` (tests/mutants/run.sh) proves the first two by
k-induction on the RTL as it is, over every input of the units involved,
and checks that its harnesses reach the states named in it. The third
rests on the count given with it. A copy of the RTL with a monitor of each
mutant's condition, outside the committed bench, saw none of them met in
the twelve runs of the top testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Mutant
     - Why no port changes
     - Shown by
   * - correction_unit.sv line 234, '!read_valid' stuck at 0 in fetch_make
       (drawn in direction B)
     - The mutant changes fetch_make only in a cycle with fetch_more high
       and read_valid and read_ready low. read_ready is low only in the
       cycle after a read met a memory write and went into the staging
       register. read_valid is then low only if no fetch came with that
       read, so three words were reserved with it, and fetch_more is high
       one cycle later only if the head word was popped in the cycle of the
       read. The staged read was fetched in the cycle before, behind the
       head word and the word after it. It could not have been fetched
       earlier: the head word's pop came three steps after the pop before
       it, and a fetch held back by a request waiting behind an earlier
       staged read needs a fourth reserved word where the word queue allows
       three, or two memory writes two cycles apart, where writes are at
       least three cycles apart. Words beyond the 55th of a read-out are
       never fetched. So the condition is never met, and every signal of
       the mutant equals the design's.
     - tests/mutants, readout_fetch: codeword buffer and correction unit,
       with the root scan, Chien search, packer and memories free
   * - codeword_buffer.sv line 56, overflow_pulse left out of the reset
       (drawn in direction B)
     - On each reset edge that the receive region passes, the mutant loads
       pair_valid && pair_first && !slot_open instead of 0. overflow_pulse
       is read only by the FAULTS counter's event register and by the
       region's gate request, both on the free core clock and reset by the
       same core reset, so a difference reaches them only if the last reset
       edge loads a 1. A core reset lasts at least two core edges (the
       two-stage reset_sync), and the gate's enable resets to 1 on the
       first, so the region passes the second and every later one. If
       pair_valid is 1 at the first reset edge, the region passes that edge
       too: pair_valid is a term of the gate request, and a pair is emitted
       only while the receive unit's gap counter runs, which also holds the
       request up. That edge resets pair_valid, which stays 0 through the
       reset, so each later reset edge loads 0 as the design does. Only a
       power-up state that no reset leads to, with the region's enable flop
       at 0 and pair_valid, pair_first and a full slot at 1, followed by a
       core reset of exactly two edges, would count one overflow in FAULTS.
     - tests/mutants, receive_gap: a pair is emitted only while the
       receive unit's active is 1
   * - key_solver.sv line 137, update_state.busy stuck at 0 in syn_ready_a
     - The mutant makes the solver ready for direction A while A is being
       solved, so it differs only if A hands off syndromes during its
       previous solve. A hand-off needs a kept codeword's last pair. The
       receive unit counts pairs 0 to 179 at one pair per cycle at most,
       and a drop restarts the count at 0, so two last pairs, and two
       hand-offs of one direction, are at least 180 core cycles apart,
       whatever the line clocks. A solve takes 83 cycles from its load,
       with the solver's gate held open by busy. The load follows the
       hand-off within three cycles once the direction's previous result
       has been taken, and the correction unit takes a result within 48
       cycles. From the reset on, each load therefore comes at most three
       cycles after its hand-off and each solve ends at most 86 cycles
       after it, so the next hand-off never finds the direction busy.
     - This count. In the twelve runs the shortest time between two loads
       of direction A was 318 ns, the longest wait from hand-off to load
       2 ns, and every solve 83 ns.

7. Memory clock gates and receive leaf gates
=============================================

The power change of *repeater_pcs: Specification*, section 18, was
reviewed from its text, the RTL it changes, the kit's memory model and
Liberty, and the clock-tree scripts, before its RTL was written. The
figures were worked by hand from the Liberty tables and the reports of run
release-1.0, with one small OpenSTA power run for a flop's clock pin. The
cases in the table below fail.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The clock report walks each tree through the five regional gates
       only and takes any other sequential cell as a sink. The kit's ICG
       cells are sequential in the database, so the walk stops at the 22
       leaf gates and never measures the 7,392 grouped flops or the 16
       memory pins. With register gates clocked near the receive gate's
       output (131 to 141 ps at the slow corner in release-1.0), the
       reported core_clk skew would be about 178 ps and the gated share
       84.5%, on a tree that may be correct.
     - Serious
     - The walk passes through every clock gate, keeps the region above
       it, and reports each leaf gate with its sinks, enable slacks and
       closed share. The clock-tree scripts pass through ICGs in the same
       way, and a memory gate is hung only on its region's own tree,
       never behind a register gate.
     - Own clock and trunk reports of the release 1.1 layout
   * - R21
     - Three ICGx4 clock pins and their wires on the receive gate's output
       raise its delay from about 24 ps to 33 ps with the pins alone and to
       46 to 71 ps with 80 to 150 um of wire. Receive B's gate output was
       already the latest (140.7 ps against 128.9 ps), so the pins alone
       give a spread of about 20.8 ps, over the 20 ps limit.
     - Medium
     - The register gates of a region are clocked from one buffer of their
       own beside the receive gate, so the gate sees one more pin. The
       trunk sizing keeps the spread.
     - Clock tree stage report and own clock report of the release 1.1
       layout
   * - R22
     - The expected memory saving assumed 2.2 mW of clock power per memory.
       The Liberty charges 2.69 mW at full rate, the codeword-buffer
       memories saw 99.9% of the edges and the retransmit memories only
       67.75%, so the retransmit memories drew 21.9 mW in all and cannot
       save the 25 mW claimed.
     - Low
     - The savings are recomputed per kind: 20.9 mW in the retransmit
       buffers and 8.7 mW in the codeword buffers.
     - Power check of the release 1.1 layout, against the breakdown of
       release-1.0
   * - R23
     - The register gates' test enable was not given. Tied low, the
       correction group (2,808 flops) would shift only in cycles in which a
       1 passes through res_ready, and every chain through it would fail.
     - Medium
     - scan_en drives the test enable of every leaf gate.
     - Scan shift through all 16 chains on the routed netlist
   * - R24
     - The spare flops (DFFASRHQNx1) have no scan twin and an asynchronous
       reset, which sections 3 and 4 exclude, and their clock pin was not
       given.
     - Low
     - The clock pins are tied low. The kit has no scan flop with a reset,
       so a spare flop put to use is unscanned, and its reset must come
       from a synchronized reset. Section 18.4 says so, and the ECO that
       uses one decides.
     - None at this release. The spare-cell check counts the tie
       connections
   * - R25
     - The timing figures of section 18.2 were low: a leaf buffer takes 40
       to 53 ps at the slow corner, not 15 to 30, the memory gate puts the
       memory pin about 8 ps later than the buffer of release 1.0, and the
       select's launching registers may sit on any leaf of the region, 46
       ps apart in transmit B.
     - Low
     - The figures are corrected. The hold margin rests on the registers'
       clock-to-output delay and the gate's negative hold.
     - Enable setup and hold slacks in the own clock report
   * - R26
     - The measurement named a script and probes that did not exist, and
       the power of release 1.0 was not yet broken down.
     - Low
     - scripts/power_breakdown.py and the probes in tests/gate_duty give
       the breakdown and the duties of section 18.1.
     - Power breakdown of release-1.0 and of release 1.1

The review found every grouped register loaded only under its enable, on
the abort, overflow, reset and replay paths too, the group sizes of 683,
205 and 2,808 flops, none with a reset, and both enables registered and
reset to 0. It found that both buffers take read data on the edge after
the read and use it nowhere later, so the kit model's unknown read data on
an idle edge is never seen, and that the memory selects are known after
reset.

8. Release 1.2: block coming term on spare cells
================================================

Release 1.2 fixes R17 by a metal-only change of release 1.1's layout
(*repeater_pcs: Specification*, sections 14.2 and 18.4). The layout of
release 1.3 synthesizes the term from the RTL, so the spare mapping of R27
and R28 applies only to the metal patch, whose scripts run at commit
3ef4bc6. The change was
reviewed from the specification, the RTL diff, the proposed spare mapping
and the synthesis netlist and clock tree database of release 1.1's rebuild
(run release-1.1d). The reviewer ran the twelve top-testbench runs on the
RTL before and after the change with a probe of offers, gate edges and due
margins outside the committed testbench, the four-state check on the new
RTL, and OpenSTA what-ifs of both mappings at the slow and fast corners on
the clock tree database with placement parasitics, edited in memory. The
cases in the table below fail.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - The proposed mapping took the middle slice's valid from its flop's
       QN, which carries its complement. The term then reads
       !middle_valid & !out_valid and holds the gate open whenever the
       crossing is empty, while R17 stays: 29 blocks of each unit in the
       workload run were still not taken on their first edge, and the
       closed share fell to 26.3% in random traffic. The testbench passes
       either way.
     - Major
     - The term is NOR2 of the middle flop's QN and the inverted output
       flop's QN, so every input's polarity follows from the kit's
       QN-only flops.
     - equiv against the new synthesis and the rtl stand-in on the
       patched database
   * - R28
     - An x1 AO22 beside the enable flop, with 114 to 137 um wires from
       the crossing's QN pins, drove those nets to 341 to 486 ps slew
       (limit 320 ps) and cost the crossing's own paths up to 236 ps. An
       AO22 beside the crossing, with the enable's cone run out to it and
       back, failed the enable's setup by 184.0 and 171.8 ps.
     - Major
     - The term is built beside the crossing and driven across by the
       group's BUFx2, and the AO22 nearest the enable's OR cell ORs it
       into that cell's input with the most setup slack. In the what-if
       the enable's setup stays at 113.7 and 155.1 ps, the new legs have
       471 and 374 ps, hold at the fast corner is at least 89.5 ps and no
       pin exceeds the slew limit.
     - Patch stage timing table and sign-off's slack, electrical and
       corners checks on the patched database
   * - R29
     - Rows 2 to 5 take 457 cycles in the east direction, one more than
       the table's 456: the solve takes 84 cycles from the edge that takes
       the syndromes. With the gates held open and FORWARD_DELAY at 458, 4
       of 16 block 0s of direction A were taken a cycle after their due
       cycle. The old row 6 of 3 cycles hid the missing cycle, so release
       1.1's true bound was 460 cycles.
     - Minor
     - Row 4 is 84 cycles and the lower bound stays at 459 cycles; the
       reset value of 476 keeps 17 above it.
     - tests/due_margin/run.sh (run due-01)
   * - R30
     - No committed top-testbench run needs the new term. In gate_edges
       every block 0 waits behind a full queue, the term opens no edge and
       the line output equals the old RTL's, so a mutant that removes the
       term survives the top testbench.
     - Minor
     - The transmit unit bench's gate_coming run is an extra bench of the
       sign-off configuration.
     - Unit bench gate_coming; mutants of the new lines (run tb-02)
   * - R31
     - Section 14.2 said that a block behind a full queue does not touch
       row 6 because the queue's entries are all due before it. In dense
       traffic block 0 itself waits so, and is taken 7 to 10 cycles after
       its due cycle. The latency holds only because it is needed after
       the three entries ahead of it are sent.
     - Minor
     - The section gives that reason, and that the bound is set by a
       block 0 that finds room.
     - Review probe, gate_edges (509.1 ns with and without the gates
       held open)
   * - R32
     - Section 14.3's closed shares were measured before the change. The
       term also opens some edges on which the queue is full (20 and 16
       in the workload run).
     - Note
     - The shares are measured again. The wasted edges are at most one a
       block and a few tenths of a point of duty, so the term is not
       qualified with block_room.
     - tests/gate_duty/run.sh (run duty-01)
   * - R33
     - Section 10.1 left out that a block is taken on its first edge only
       if the queue has room.
     - Note
     - Added.
     - None
   * - R34
     - The enable flops capture a new function with scan_en at 0, so a
       pattern set made from release 1.1's netlist mismatches at them.
       Shift is unchanged.
     - Note
     - Patterns, when made, come from the patched netlist. The capture
       mode stays an open item of the integration datasheet.
     - Scan shift through all 16 chains on the patched database

The reviewer found no fault in these cases: the loop rule of section 14
(both inputs are free-clock registers of the crossing), a block entering
the empty output with room (taken on its first edge in every run of the
new RTL, where the old one missed 2 to 126 a run), each reset alone, a
replay and a FIFO flush while blocks arrive, core_clk 100 ppm either way
against tx_clk, the transfer table of section 14.2 (every waiting block
taken at most one edge after room rose), row 7, the counters, the upper
bound of FORWARD_DELAY, and the polarity of the enable's D net. Scan
capture, the equivalence check's treatment of the patch and the counters
were reasoned, not run.

9. Open packets that run dry
============================

Three legal inputs made a transmit unit close an open packet with an error
block although every block of the packet had been decoded in time. Each is
reproduced by the transmit unit bench. The fix of each is in the start
rule of *repeater_pcs: Interface and Rules*, section 7.3, rule 3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R35
     - Catch-up after a replay. Every head block is late, the queue is
       limited by the correction unit's supply, and rule 2 deletes two idle
       heads at one position. A start block that arrives alone is sent at
       once, the next position is decided three cycles later with the
       queue empty, and rule 1 sends an error block inside the packet.
     - Serious
     - A start block waits until the block behind it has reached the
       transmit unit, except at position 49, which the transmitter's OAM
       and parity gap follows.
     - Transmit unit bench, tests catchup and start_alone (runs tb-04 and
       tb-06)
   * - R36
     - FORWARD_DELAY at its lower bound of 459. A packet crosses the
       transmitter's gap and then the received one, or starts on the
       32-cycle hold. The received gap is 31.2 to 31.7 cycles against the
       transmitter's 31.1, and positions are decided up to two cycles ahead
       of the due schedule, so block 0 of the next received codeword is
       needed up to two cycles before it is due, while at 459 it reaches
       the queue only in its due cycle.
     - Serious
     - A start block is due no earlier than 466 cycles after its stamp while
       FORWARD_DELAY lies between 459 and 465 (*repeater_pcs:
       Specification*, section 10.2). From 466 on the forwarding delay
       itself covers the lowest lag of -4 cycles.
     - Transmit unit bench, test boundary at FORWARD_DELAY 459 to 489
       (runs tb-04 and tb-05); hold runs at 16 phases (run tb-03); the
       netlists of release 1.3 against the RTL in lockstep, with the
       config run at 459 (runs lockstep-03 and lockstep-04)
   * - R37
     - Catch-up after a replay, a packet that starts at received block 47
       or 48. The correction unit makes no block for several cycles
       between block 49 and the next block 0 while its read-out engine
       moves to the next codeword, and the positions of an open packet are
       decided every four to six cycles. With one block behind its start
       block the packet reaches that pause with one block in hand, and
       rule 1 sends an error block before block 0 arrives.
     - Serious
     - A start block whose received codeword ends before the
       transmitter's OAM and parity gap waits until two blocks behind it
       have reached the transmit unit (*repeater_pcs: Specification*,
       section 12.1).
     - Transmit unit bench, test pause at pauses of 9 and 11 cycles (runs
       tb-07 and tb-08; 9 to 12 and 16 cycles in run tb-09), the rule
       checked at every decision (run tb-11) and hand mutants of the new
       lines (run tb-10); the pause at the crossing inputs under the top
       bench (run pause-01); the top-level bench catchup_top_tb, which
       fails with the two-block wait removed from transmit A (run tb-12)
       and catches that mutant in the mutant check (run mut-01)

