Gavial-FEC verification
=======================

The top level ``gavial_fec`` is checked by one self-checking testbench,
``gavial_fec_tb``, written from Gavial-FEC interface and not from the RTL. It
drives all 32 PHY ports at line rate, keeps for each port the blocks that the
reference model expects, and compares every block that leaves on the four MAC
streams as it comes out. Order is checked within a port only, since ports
interleave freely on a stream. Counters, status registers and settings are
read over the register ring.

Reference model
---------------

The model is a SystemVerilog package that the bench uses directly. It works
at the ports of the block, never inside it.

* The encoder takes 27 data blocks, or fewer for a shortened last codeword,
  transcodes them, computes the 32 parity symbols with the generator of
  IEEE 802.3 Clause 76 (76.3.2.4, FEC encoding process) in the symbol and bit
  order of the interface, and adds the four parity blocks with headers 00, 11,
  11, 00.
* The burst generator places the burst delimiter at any bit offset, with bit
  errors if asked, then the codewords, the end-of-burst delimiter (damaged or
  left out if asked) and idle words, and sets the grant bit of every word.
* Errors are injected as symbol errors that leave every ``t[0]`` bit alone,
  as header errors on data blocks (one flipping ``b[1]``, which changes the
  erased symbol, the other flipping ``b[0]``), and as bit errors in the
  delimiters. A codeword can also be moved towards another codeword
  ``c + g(x) x^j``, which makes the decoder miscorrect on purpose.
* The receiver follows the words that the staging captures (grant, 33-word
  tail, a reopened grant ending the tail, port enable) through delimiter
  search, block lock, the end-of-burst check at block positions 5 to 31, the
  hold-back of each codeword's last block and the cut at the tail's end.
* Each complete codeword is decoded by a reference errors-and-erasures
  decoder (Berlekamp-Massey started from the erasure locator, Chien search,
  Forney). It is correctable when ``2*errors + erasures <= 32`` and the root
  count equals the locator degree. The search covers all 255 positions of a
  full codeword, and of a shortened codeword of ``k`` data blocks only data
  symbols 0 to ``ceil(65k/8) - 1`` and the parity, so a root at one of its
  zero positions leaves it uncorrectable. Beyond that the model corrects or
  rejects exactly as this rule says, so a miscorrected codeword is expected
  with good headers and wrong data. Every run prints how many shortened
  codewords only such a root made uncorrectable.
* The model gives the expected MAC blocks of each port (header, payload,
  ``mac_sop``, ``mac_eop``, the MPCP counter's value when the burst
  delimiter's word was at ``phy_data``) and the four counters of each port.
  "Symbols corrected" counts symbols whose value changed, so an erased symbol
  that was right adds nothing. A codeword whose syndromes are all zero is
  marked as bypassing the engines.

The model's own check, ``gavial_fec_model_check``, decodes every mix of
errors and erasures within the capability (``rho`` from 0 to 27, full and
shortened codewords, hints on and off), 600 full and 200 shortened codewords
beyond it, and 80 deliberate miscorrections of full codewords and 225 of
shortened ones. A corrected shortened codeword must hold zeros at its zero
positions. Of the shortened miscorrections, 147 aim at a codeword that
differs from the sent one at one to three zero positions, at the start of
the zero run or where it meets the parity, and those within its decoding
radius must come out uncorrectable with exactly those roots unsearched. The
check also sends bursts through the generator and the receiver with the
delimiter at every bit offset, every shortened length, and damaged or
missing end delimiters. It runs on its own::

    verilator --binary --timing -Wno-fatal tb/gavial_fec_model_pkg.sv tb/gavial_fec_model_check.sv --top-module gavial_fec_model_check

and prints ``MODEL CHECK PASS``. It passes in Verilator and in the four-state
simulator with the same counts (2,057 checks, 96 miscorrections, 136
shortened codewords rejected for a root at a zero position). Without
``-Wno-fatal`` Verilator 5.046 stops at five width warnings in the model.

Testbench
---------

The bench reads ``+test=NAME``, ``+seed=N`` and ``+period_ns`` (the core
clock's period). ``clk_ring`` runs at 10 ns and ``clk_ref`` at 6.4 ns, with
start offsets that keep the three clocks apart. Each port sends 32 words in
268 core cycles, spread evenly. Traffic is generated as it is sent, so memory
stays small. A watchdog ends a run after 150 us of simulated time (200 us for
``sustained``). A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the
number of mismatches by kind. The first ten mismatches of each kind are
printed with their core cycle and port.

Checks made in every run:

* every MAC block against the head of its port's queue, and nothing left in a
  queue at the end
* ``mac_time`` on a block that both the model and the design mark with
  ``mac_sop``, within one quantum of the MPCP counter's value when the word
  holding the delimiter's first bit was at ``phy_data``, and ``mac_time`` at 0
  on every other block
* ``mac_port`` against the stream, and no unknown control bit on a valid block
* every ring frame comes back once, with its address and write bit, and a
  write with its data
* the MAC streams and the ring output stay invalid while their domain is in
  reset

The bench keeps its own copy of the MPCP counter. After a load the counter
holds ``tref_time`` from the second ``clk_ref`` edge after the cycle with
``tref_load``, and then takes two steps every five cycles. The interface does
not fix where in the five cycles the steps fall, so at any time the counter
may hold either of two neighbouring values, and a stamp passes when it is
within one quantum of either. Most runs judge no stamp for 250 ns after a load
(a slot stamped before it may hold the delimiter), nor between
``rst_ref_n`` and the next load.

``load_in_slot``, ``load_in_tail`` and ``load_pairs`` judge every stamp by
the interface's rule for the delimiter's word. A delimiter word at the pins
before the edge at which the counter holds ``tref_time`` must carry the old
time, and one at the pins more than three ``clk_ref`` cycles (19.2 ns, 26
core cycles) after that edge the new time. Inside those three cycles either
time passes. The counter's held copy takes the new value at the next
``clk_ref`` edge, the core takes the copy within three core cycles, and the
registers on the way to the staging's intake add about four more, which is
about 12 ns in all. The time
sent four core cycles ahead makes up for those registers while the counter
counts, but not for a load. On ff03cf4 the stamps turn to the new time with
delimiter words at the pins about 20 core cycles (15 ns) after the edge. The
three runs print, for each load, the stamps of delimiters at the pins within
a slot's time (268 cycles) after the crossing, which the 250 ns wait leaves
unjudged, and fail when a load meets fewer than 32 of them. A stamp counts
for the latest load before its word, so a load that the next one follows
within a slot's time needs 32 in proportion to the time between the two
(7 for 60 cycles).

One engine takes an errored codeword every 33 cycles. Once four codewords wait
(the backlog limit's reset value and ceiling with one engine), or fewer than
two buffer slots are free while one waits, the codeword that has waited
longest goes past the engine with error headers. A codeword without its
verdict also goes past the engine when two decided codewords of its port
wait behind it while at most one slot is free. Which codewords that
hits depends on timing that the model does not follow, so every run but
``backlog``, the overload runs and ``follow_slots`` keeps the engines below
both. ``errored_leader`` and ``follow_corrected`` send traffic that the
engines keep up with, and there every codeword that leaves with error headers
and its payload as received fails as one sent past the engine, whatever sent
it, because the waiting count is not seen at the pins. The model's counts
still move with it, so the counters are compared exactly, and a lost codeword
is taken out of them and fails once. A probe
outside the repository found at most two decided codewords behind one
without its verdict in those runs, and two only with four or more slots
free (seeds 1 to 5). The mixed profile makes exactly 7
codewords in every 100 clean, at even spacing, which loads an engine at about
95% in ``sustained``. Runs that end codewords on many ports at once use a
sparse profile, which gives the mixed errors to every third codeword of a port
(by port and serial number), so that at most three of any eight ports in step
carry errors.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - What it does
     - Review findings
   * - ``sustained``
     - All 32 ports at line rate for about 8,300 cycles, bursts of 4 to 10
       codewords, a third of them ending shortened, 93% of codewords errored
       (erasures included, 5% beyond the capability). Reads the overflow
       flags, the slices' status registers and every counter, and prints the
       figures.
     - R1 (latency), R2, S5, and the activity for power
   * - ``idle``
     - Every grant closed while ``phy_valid`` and ``phy_data`` toggle at line
       rate for 6,000 cycles. Nothing may leave, and every counter reads 0.
     - the idle power ratio
   * - ``delimiters``
     - The delimiter at every bit offset 0 to 65, with 0 to 6 bit errors
       (accepted) and 7 (ignored), end delimiters with 3 errors (accepted)
       and 4 (ignored, the burst is cut at the tail's end), a missing end
       delimiter, a codeword that starts in the last in-grant bit, the next
       burst after each of them, and both thresholds set from the ring.
       Then delimiters at bit offset 0 with 7 errors (ignored) and 6 of the
       same errors (accepted), the errors placed so that each of the 66 bits
       is wrong in an ignored delimiter on every slice.
     - R5, R9, S2
   * - ``shortened_eob``
     - Every shortened length 1 to 26, codeword ends on four and on eight
       ports of one slice in the same cycle, a codeword that ends with its
       slot so that the end delimiter lies in the next one, short slots on
       pairs of ports, and back-to-back one-codeword bursts, all with the
       sparse profile. The opening bursts are then sent three more times on
       every port at once, with every slice paced and cut like slice 0,
       which takes slices 0 and 2 to all 16 buffer slots and slice 1 to 15.
     - R2, R5, S2, S3
   * - ``extremes``
     - ``2e + rho = 32`` for ``rho`` from 0 to 26, 31 and 33 at ``rho = 27``,
       33 at ``rho`` 1, 3 and 25, adjacent bad headers, parity blocks with
       headers 01 and 10, then ``use_hints`` at 0 on every slice (a ring
       write), each on half the ports of a slice at a time, and the backlog
       limit at 0 on slice 1. Each port also sends a codeword with 20 erased
       blocks and 6 symbol errors, the last error in search lane ``p % 8``,
       so that every lane writes a 26th correction.
     - R3, R4, R7, S1, S4
   * - ``miscorrect``
     - 17 random errors, deliberate miscorrections with 17 to 19 symbols
       moved, or 15 and 16 with four erasures, and ``2e + rho`` from 34 to
       40.
     - R1, S1
   * - ``grants``
     - Full load on all ports. Grants close after word 0, 31 and 30 of a slot
       and reopen one to three words after the tail, close inside a codeword
       that completes in the tail (late), and close with two codewords to go
       (the second is cut). Then three bursts on every port whose last
       codeword is late.
     - R5, R6, S5
   * - ``ring_counters``
     - The register map and its reset values, unowned addresses, the spare
       word, the MPCP time register, counters read while events arrive back
       to back on one port and on all four slices at once, clears by a write
       to either half, a disabled port, and the overflow flags set by
       overdriving slice 3's ports and cleared by a write of ones. Every
       settings bit is written to 1 and 0 and read back. Both status
       figures are cleared by a write, and then checked as given below.
     - counter hazards of the specification
   * - ``mpcp``
     - Delimiters at many word positions of a slot, a time load near the wrap,
       a load once half the ports have taken a delimiter that may wait in an
       unread slot, and the time register.
     -
   * - ``resets``
     - In traffic: ``rst_core_n`` alone for 64 cycles, then a new burst whose
       delimiter is in the first word sampled after the release; ``rst_ring_n``
       alone for 8 cycles with a setting away from its default, then a ring
       read in the first cycle; ``rst_ref_n`` alone for 8 cycles, then
       ``tref_load`` in the first cycle; then all three together.
     - resets of the specification
   * - ``reset_crossing``
     - A write of slice 3's burst threshold with ``rst_core_n`` asserted in
       each core cycle of the last 60 of the frame's trip and a few after, and
       ``rst_ring_n`` asserted in each ring cycle of the trip. After each, a
       burst whose delimiter has 3 bit errors shows which threshold is in
       force, which must be the value the ring reads back.
     - R7
   * - ``random_start``
     - The design runs briefly from whatever state it starts in, then all
       three resets at their minimum length, traffic with the sparse profile
       on every port, and every counter must read exactly the model's count.
     -
   * - ``short_grants``
     - Full load, and local port 1 of every slice gives a one-word grant
       right after a whole tail, so that a slot that starts in a tail takes
       a new grant and its close. The overflow flags must read 0 and every
       counter must match.
     - N5
   * - ``in_step_gap``
     - One port alone on every slice with full slots, where the slot gap
       figure must read 0, then two ports of every slice in step with full
       slots, where it must read 1.
     -
   * - ``opening_alike``
     - ``shortened_eob`` with every slice paced like slice 0 from the start,
       which fills the buffer slots of every slice in the opening bursts.
     -
   * - ``backlog``
     - Every port at line rate for 67 rotations with the default backlog
       limit, bursts of 2 to 4 codewords of which 80% end shortened, and
       correctable errors in every codeword, about one codeword per 31
       cycles for each slice. Each codeword may leave corrected or past the
       engine, as given below.
     -
   * - ``other_port_hold``
     - Runs from reset, the eight ports of every slice in step. Every port
       sends a clean full codeword alone in its burst, which takes one of
       buffer slots 0 to 7, and a shortened codeword S that lies across its
       third slot and the short slot that its tail ends. Local port 7 sends
       a clean codeword of four blocks ahead of its S, so that its S of
       eight blocks is placed in slot 9. The short slots stream in port
       order. Local ports 0 to 3 end an S with two errors, and ports 0 to 2
       follow it with a codeword cut after one block. On slices 0 and 1,
       port 4 ends its S (P below) and a shortened codeword C of two blocks,
       which is placed in slot 11, and C must meet the follow bound of
       ``start_order_hold``. On slices 2 and 3, port 7 follows its S with a
       codeword cut after one block, which is placed in slot 11 and must
       leave after that S. Both codewords in slot 11 have their verdicts
       while port 7's S still waits for its rebuild. Catches mutant 1 of the
       slice's check (section Mutant survivors).
     -
   * - ``tail_delimiter``
     - A burst delimiter that ends in a tail's last captured word, on every
       port with the tail's 33rd word, then in the last word before the
       timeout with the PHY silent behind it, and on local ports 4 to 7
       with the port disabled after the delimiter while the rest of the
       burst passes. The next grant's clean burst must be found afresh.
       Fails on the RTL of 7151a30 with 4,897 failures (33rd word 2,391,
       timeout 2,506): the next grant's first word locks the port on the
       stale delimiter, its burst leaves with header 00 at the old offset
       and its own codewords never leave. Passes on 23b1669.
     -
   * - ``one_word_slot``
     - Three ports of every slice in step: full slots, a 33rd tail word
       alone in its slot, and a port whose delimiter starts in word 30 of
       its second slot. That port's grant opens 3 to 10 words after the
       others, one value per slice and round, which sweeps the order in
       which the stream takes the three slots. Fails on the RTL of 7151a30
       with 80 failures: with leads of 5 to 8 words (ports 18, 26, 5 and
       13) the delimiter is never found and the whole burst is lost, while
       the port's next burst is decoded. Passes on 23b1669.
     -
   * - ``cut_stamp``
     - On every port a delimiter that starts at bit 0 to 60 of the tail's
       third-last word, so that one whole block follows it in the last
       word, and the tail ends with its 33rd word or by the timeout. Three
       ports in four have sent a burst before. Fails on the RTL of 7151a30
       with 32 failures, one stamp on every port: the cut block is right,
       but ``mac_time`` is the previous burst's stamp, or 0. Passes on
       23b1669.
     -
   * - ``tail_cycle_299``
     - On two ports of every slice the grant closes inside a codeword, and
       after 1 to 29 tail words the PHY sends a word exactly in cycle 299
       after the close, then goes on at line rate outside any grant with
       the rest of the codeword, which must be cut. Fails on the RTL of
       7151a30 with 250 failures: on all eight ports the later words are
       taken, and the codeword is decoded instead of cut. Passes on
       23b1669.
     - N6
   * - ``timeout_write``
     - The ports of ``tail_cycle_299``, but the word after the pause comes
       1 to 4 cycles before cycle 299, one gap in each of four rounds, and
       is the tail's last. It reaches its bank about when the timeout ends
       the tail, so the end must go with its write, and the codeword must
       be cut. Passes on 256af05 in the four-state simulator and in
       Verilator. Not run on 7151a30. Catches the staging's mutant that
       drops a tail end in the cycle of the only queued word's write.
     -
   * - ``timeout_end``
     - One port of every slice, beside three ports in step that keep the
       stream busy, starts a slot with the 33rd word of a tail, or ends a
       tail in it by reopening, and its new grant closes inside a shortened
       codeword of 1 to 3 data blocks with 2, 1 or no tail words behind it.
       The tail must end by the timeout and cut the codeword. Two rounds.
       Fails on the RTL of 7151a30 with 389 failures: on seven of the
       eight ports the codeword is not cut, runs on into the next grant
       without ``mac_eop`` and garbles its burst, and on port 23 the cut
       codeword carries the previous burst's stamp. Passes on 23b1669.
     - N6
   * - ``grant_reopen``
     - Rounds A and B, each on two ports of every slice. A grant opens in
       an empty slot, closes and reopens inside its tail in the same slot,
       and the new grant carries a burst whose codeword and end delimiter
       come in the new tail. In round A the first grant has no burst, and
       a port in step fills a slot that is ready with the reopen word, so
       the stream takes the new slot late. In round B the first grant has
       3 to 6 blocks of a codeword, which the reopen cuts. Round C, in four
       parts on ports 1, 5, ..., 29, closes a burst's grant one to four
       blocks before its codeword ends and reopens it after a tail of 1 to
       32 words, each length once, with a new burst whose delimiter starts
       in the reopen word or the next. Fails on the RTL of 7151a30 with 151
       failures. Round A (47): on ports 0, 4, ..., 28 the codeword leaves
       as a cut codeword of one or two blocks, its 27 data blocks never
       leave, and the corrected and symbol counters read 0 and the
       uncorrectable counter 1. Round B (24): on ports 2, 6, ..., 30 the cut
       codeword leaves two more blocks, the last with ``mac_eop``. Round C
       (80, that is 37, 12, 19 and 12 in its parts): cut codewords longer
       than received, a one-block burst with the old stamp and new bursts
       that never leave. Passes on 23b1669.
     - N6
   * - ``cut_order``
     - Eight rounds, each on two ports of every slice, so every port
       twice. A burst ends in a full codeword and a shortened one of 1 to
       26 blocks, clean or with light errors, and a second burst starts 0
       to 130 bits after its end delimiter. The grant closes so that the
       tail ends one to four blocks into the second burst, whose first
       codeword is cut. The shortened codeword's blocks must leave ahead
       of the cut ones. Fails on the RTL of 7151a30 with 798 failures, all
       block mismatches, 86 to 136 in every round. The first (port 0, cycle
       684) is the cut block, with header 00, ``mac_sop`` and ``mac_eop``,
       where the shortened codeword's first block was due. Passes on
       23b1669.
     -
   * - ``rebuild_load``
     - The eight ports of every slice in step, six rounds. Every port
       sends a clean full codeword and a clean shortened one of 1 to 26
       blocks, and the grant closes so that the tail's 33rd word holds
       the end delimiter's last bit at word 0, 1 or 2 of a slot. The
       eight short slots then follow each other with one idle cycle.
       Every codeword must leave with its own headers, and counter 2 must
       stay at 0. Fails on the RTL of 7151a30 with 580 failures, 81 to 130
       in every round: 552 block mismatches and 28 counters. The first
       (port 31, cycle 1381) is a block of a shortened codeword with header
       00 and its data as sent, where 10 was due. Counter 2 of ports 0 to 7
       reads 1 to 4 for 0. Passes on 23b1669.
     -
   * - ``ring_mask_reset``
     - Four rounds. Staging register 0x000 is written with 0x0000FFFF
       and then 0x00FFFFFF, ``rst_ring_n`` is held low for 8, 9, 10 or 11
       cycles, and the mask must then read 0xFFFFFFFF. Every port then
       sends a burst of two codewords, which must leave, and every
       counter must match at the end. Fails on the RTL of 7151a30 with 48
       failures: in every round ports 24 to 31 send no block (the first,
       at cycle 7231, is port 24 with 29 expected blocks that never left),
       and 16 counters differ at the end. The mask reads 0xFFFFFFFF every
       time. Passes on 23b1669.
     -
   * - ``ring_flags_reset``
     - Eight rounds. A few ports of every slice are driven in every cycle
       for 80 cycles, so that they drop words, the traffic ends, and the
       overflow flags must be set on those ports only. ``rst_ring_n`` is
       then held low for 8, 8, 9, 9, 10, 10, 11 and 11 cycles, and the
       flags must read 0 right after it and 400 core cycles later. A
       write of ones clears what is left. Fails on the RTL of 7151a30 with
       8 failures, two in each of rounds 0, 2, 4 and 6, where the flags
       read as before the reset and stay so. The first, at cycle 2009,
       reads 080c0620 after a reset of 8 cycles. Rounds 1, 3, 5 and 7
       pass. Passes on 23b1669.
     -
   * - ``reopen_late_tail``
     - Local ports 0 to 3 of every slice keep their grants open in step,
       which keeps the stream busy, and ports 4 to 7 send six rounds each.
       A grant opens with a new slot and fills two or three slots and 4 to
       7 words of the next one, in which its burst's shortened last
       codeword (18 to 26 blocks) and end delimiter end. After 0, 1 or 2
       tail words a grant of 1 to 3 words reopens in the tail, and the PHY
       then stays silent for at least 320 cycles, so that this tail ends by
       the timeout. The codeword ended in words of the grant and must not
       be late. Fails on the RTL of a5b516c with 16 mismatches: counter 3
       reads 6 for 0 on each of the 16 ports (the first at cycle 13590,
       port 4), so all 96 codewords were counted late. Their blocks leave
       with data headers, as revision A gives a late codeword. Passes on
       c9b75a5 and later, on its own and after ``grants``, and in the
       revision B bench (``make eco-bench``), where a late codeword would
       leave with error headers.
     -
   * - ``start_order_hold``
     - The eight ports of every slice in step, twelve rounds. Each port
       ends a burst with a shortened codeword P of 1 to 3 blocks that
       starts in the port's second slot, and P's last words and end
       delimiter are the first two or three words of the third slot, all
       tail words. A one-word grant then reopens in that tail, and the
       tail after its close holds a burst of one shortened codeword C of
       one or two blocks. The tail ends by the timeout after the slot's 10
       to 12 words, so sixteen end delimiters reach a slice within about
       100 cycles. In the last four rounds one port of every slice sends a
       clean full codeword instead, ending in its third slot. Every C must
       meet the follow bound given below, and the latency figure must stay
       within 81 cycles. Fails on the RTL of a5b516c with 125 mismatches, 7
       to 14 in every round. The first (cycle 2039, port 0) is a one-block
       C whose first block leaves 18 cycles after P's, where the bounds
       give 6 and 11. Passes on 13d0d2b and later, on its own and after
       ``idle``, with its latest first block one cycle inside its bound and
       the latency figure at 11 or 12; after ``idle`` on c9b75a5 it fails
       with the same 125.
     -
   * - ``short_overload``
     - Every port sends one grant of 60 bursts back to back with no gap,
       each one shortened codeword of one data block with 1 to 3 symbol
       errors, about 4,000 cycles of traffic. Each codeword may leave
       corrected or past the engine, as in ``backlog``, and its block
       must carry ``mac_sop`` and ``mac_eop``. Every expected block must
       leave, no counter may read above the model's count, and every
       slice must send at least one codeword past the engine.
       Fails on 23b1669, as on 7151a30, with 2,800 mismatches (1,373
       blocks, 1,363 stamps, 64 others): from cycle 1049 codeword starts
       found no free buffer slot. Passes on the RTL of 1dc23b8 on seeds 1
       to 3, in the four-state simulator and with a random two-state
       start, with 1,877, 1,875 and 1,877 of 1,920 codewords past the
       engine.
     -
   * - ``mixed_overload``
     - Every port sends one grant of 100 bursts back to back with no gap,
       each one codeword with 1 to 3 symbol errors. About one burst in ten
       is a full codeword of 27 data blocks and the others are shortened to
       1 to 26, about 19,600 cycles of traffic. Codewords may leave past the
       engine as in ``short_overload``, every slice must send at least one
       that way, and every expected block must leave. Every counter must
       match the model. Passes on the RTL of c99a6b3 on seeds 1 to 3, in the
       four-state simulator and with a random two-state start, with 1,417,
       1,406 and 1,397 of 3,200 codewords past the engine. A probe outside
       the repository saw at most 17 of the 18 buffer slots held by other
       codewords at a codeword start (seeds 1 and 2) and 16 on seed 3.
       Fails on 23b1669 with 5,054 mismatches on seed 1, from a lost
       codeword of port 17 at cycle 5185.
       On c35aa2a, whose shedding ended once no codeword waited, seed 1
       fails with 1,148 mismatches (port 10, cycle 5927) and seeds 2 and 3
       pass.
     -
   * - ``follow_slots``
     - Every port sends one grant of 200 bursts back to back with no gap,
       each one shortened codeword of one data block. Every fifth burst of
       a port, at a random phase per port, carries 1 to 3 symbol errors and
       the others none, and then the same is sent with every sixth burst
       errored. A slice ends an errored codeword about every 38 cycles (45
       in the second pattern), so the waiting count stays below the backlog
       limit. Every codeword must leave with its data and headers, and only
       errored ones may go past the engine. A first block that belongs to a
       later codeword of its port counts each codeword ahead of it as lost,
       one failure each, and the port's later blocks are compared from
       there. No counter may read above the model's count. Fails on the RTL
       of c68518f, where codeword starts find no free buffer slot and the
       first loss shows at cycle 998 to 1,195. Seed 1 loses 72 codewords in
       the first pattern and 28 in the second, seed 2 loses 36 and 21, seed
       3 33 and 32, and seed 4 47 and 8. No codeword goes past the engine.
       Passes on 1256097 (seeds 1 and 2), alone and merged with 7fa122a
       (seeds 1 to 3), where 552 to 559 of the 1,280 errored codewords of
       the first pattern and 397 to 428 of the 1,063 to 1,070 of the
       second go past the engine. The run accepts any errored codeword past
       the engine, so it does not bound that share. It takes about 18 s in
       the four-state simulator.
     - Passes on 29bd8ce (seed 1) with no codeword lost and none past the
       engine in either pattern (54 and 21 on cbcc4a3, with 18 slots)
   * - ``counter_rate``
     - The traffic of ``short_overload`` (60 bursts on every port), with
       every counter read exactly. The four slices bring an event about
       every 1.9 cycles. Once every block has left and the events have
       drained, each port's four counters must read the counts of the
       codewords that left, with every codeword that went past the engine
       counted in counter 2 and not in counters 0 and 1. Fails on the RTL
       of c68518f, where events are dropped at full queues. On seed 1, 45
       of the 128 counters read low (27 of counter 2, 91 below in all,
       port 0 reads 58 for 59, and 9 each of counters 0 and 1, 10 and 20
       below), on seed 2 44 (100 below in counter 2) and on seed 3 44 (108
       below). Counter 3 reads 0 as it must. Passes on the RTL of 1458177
       on seeds 1 to 3. The run takes about 10 s in the four-state
       simulator.
     -

   * - ``silent_end``
     - Tails that end with no word of their own, every port from an empty
       slot. Two rounds of a late shortened codeword with silence behind
       it, so that the timeout ends a tail whose close lies inside the
       slot. Three rounds of a grant that reopens in a slot that starts in
       a tail, carries a burst and falls after 3 to 30 words with silence
       behind it, the first with 16 tail and 16 reopened words, so that
       the reopened grant's last word is index 31 of that slot. The
       timeout must cut the codeword. Two rounds of a one-cycle grant with
       no word, one or two tail words after a close inside a codeword and
       just ahead of the next tail word, which must cut the codeword.
       Passes on c9b75a5.
     -
   * - ``queued_end``
     - The eight ports of every slice in step, one of them a cycle ahead.
       Six rounds in which the tail's last word comes a cycle before cycle
       299, in queue entry 0, 1 and 2 in turn, so that the timeout ends
       the tail while that word waits for its bank, and the codeword must
       be cut. Six rounds in which a grant reopens for one or two words,
       with a burst delimiter in the first, and a one-cycle grant with no
       word right after its close ends the tail while the last word may
       still wait. With two words the slot ahead still waits for the
       stream. Nothing of those bursts may leave, and the overflow flags
       must read 0. Passes on c9b75a5.
     -
   * - ``reopen_twice``
     - Local ports 0 to 3 of every slice keep their grants open with bursts
       at line rate, and ports 4 to 7 run ten rounds each. A grant G1 fills
       two or three slots and 4 to 7 words more, and its burst ends in the
       grant. After 0 to 2 tail words a grant G2 reopens for 1 to 24 words.
       The next grant opens 9 to 120 cycles after G2's close, before any
       tail word, and carries the next round's burst as its G1. The
       overflow flags must read 0, the model must find all eleven bursts of
       every tested port with no late or cut codeword, and every block and
       counter must match. Fails on the RTL of c68518f with 1,874, 1,112
       and 1,854 mismatches on seeds 1 to 3, and with the same 1,874 on
       seed 1 on effd159, whose staging is the same: the overflow flags of
       15, 12 and 13 of the 16 tested ports are set, and blocks of later
       bursts never leave on 7, 3 and 6 of them (seed 1: first mismatch at
       cycle 2597, port 20, the first block of the port's second burst).
       Passes on 7bdc970 (seed 1). It takes about 12 s in the four-state
       simulator.
     - N6
   * - ``reused_slot``
     - Every port fills a slot with a grant of 32 words, so that the next
       slot starts with 26 tail words. The grant reopens there at position
       26 for three words and falls, and the timeout ends the tail. The
       port then fills the first slot again and 26 words of the second, all
       in a grant, with a full codeword whose last block ends in position
       24 and whose end delimiter ends in position 25. The model must find
       one burst on every port and no cut codeword. Catches mutant 24 of
       the staging's run 21 draw (section Mutant survivors), whose stale
       tail end at position 24 cuts the codeword. Passes on 3163e8c (seeds
       1 to 3) and on the revision B bench.
     -
   * - ``second_open``
     - Local ports 3 and 7 of every slice, two rounds. A grant fills a slot
       with 32 words, so that the next slot starts with two tail words. A
       grant G2 reopens there with a shortened codeword of one or two
       blocks and its end delimiter, two tail words follow, and a grant G3
       reopens for 24 words. G3's first word is the slot's second new
       grant and must seal it, so every codeword must leave within 140
       cycles of its end word (three word times to G3's first word, and
       114 cycles behind five rebuilds). The RTL of 84ee8cf gives 74 to 75
       cycles on seeds 1 to 3, and the run passes on the revision B bench.
       Catches mutant 29 of the staging's run 21 draw.
     -
   * - ``errored_leader``
     - One local port of every slice, drawn per seed (seed 1: ports 2, 14,
       18 and 29), sends one grant of 83 bursts back to back with no gap,
       about 600 words, each one shortened codeword of one data block. Every
       fifth burst, at a random phase, carries 1 to 3 symbol errors, and the
       other ports stay idle, so the engines are idle and the buffer slots
       nearly free. Every codeword must leave with its data and headers, an
       errored one corrected, none may go past the engine or be lost, and
       every counter must match. Fails on ff03cf4 with 19, 21 and 19
       codewords past the engine on seeds 1 to 3, of 65, 67 and 66 errored,
       and none lost (seed 1: port 2's codeword 4 at cycle 880). The output
       sends an undecided codeword ahead once three decided codewords of its
       port that started after it hold buffer slots (Gavial-FEC interface,
       section MAC streams), and a slot holds about four of these bursts.
       The counters match once those codewords are counted in counter 2. It
       takes about 3 s in the four-state simulator.
     - Passes on 29bd8ce (seed 1) with no codeword past the engine
   * - ``follow_corrected``
     - The traffic of ``follow_slots``, 200 one-block bursts on every port
       with one in five and then one in six errored, in which every codeword
       sent past the engine fails, as does every lost one, and every counter
       must match. The waiting count stays below the backlog limit in this
       traffic, and since it is not seen at the pins every such codeword
       fails, whatever sent it. Fails on ff03cf4 with 952, 943 and 918
       codewords past the engine on seeds 1 to 3 (527 and 425, 524 and 419,
       528 and 390 in the two patterns, of 1,280 and 1,065 to 1,071
       errored), and none lost. It takes about 14 s in the four-state
       simulator.
     - Passes on 29bd8ce (seed 1) with no codeword past the engine or lost
   * - ``load_in_slot``
     - Every port's grant opens with its first captured word, port ``p``'s
       ``p`` words after port 0's, so that the slots of the 32 ports start at
       32 different word times. Each grant holds 600 words of one-codeword
       bursts of 1 to 3 clean blocks back to back, and ``tref_load`` is set
       four times, about 1,000 cycles apart at random points, the second time
       with ``tref_time`` within 16 quanta of the wrap. Stamps are judged from
       each load's crossing on, as given above. Fails on ff03cf4 with 181, 193
       and 200 stamps on seeds 1 to 3, 43 to 53 of the 109 to 116 judged
       within a slot's time after each load: the burst is stamped from the
       first word of a slot that began before the load, in the old time (seed
       1: port 17's delimiter at the pins in cycle 1830, 39 cycles after the
       load took effect, stamped 00010048 where the counter read e3010513).
       It takes about 5 s in the four-state simulator.
     - Passes on 29bd8ce (seed 1) with every stamp judged in its time
   * - ``load_in_tail``
     - All ports in step from empty slots, four rounds. A grant of 44 words
       (even local ports) or 37 (odd ones) with one-codeword bursts and its
       tail fill two slots, so that the third slot starts with tail word 20
       or 27. Even ports reopen the grant in the tail at position 10 of that
       slot, and on odd ports the tail runs out with its 33rd word while the
       PHY goes on at line rate, and the grant opens at position 10 too.
       ``tref_load`` is set once 0 to 2 words of the third slot have been at
       the pins, in the first round with ``tref_time`` fffffffb. The new grant
       carries two one-codeword bursts, the first delimiter in its first or
       second word, which reaches the pins at least 15 cycles after the
       load's crossing. Sixteen grants must reopen in a tail each round, the
       model must find every burst and cut none, and no delimiter may come in
       a crossing. Fails on ff03cf4 with 206, 208 and 216 stamps on seeds 1 to
       3, 50 to 56 of the 64 stamps of the new grants in each round, in the
       time from before the load: every even port's, and on seed 1 those of
       all odd ports but 4 to 7 a round, which depends on when the stream
       takes their slots. It takes about 3 s in the four-state simulator.
     - Passes on 29bd8ce (seed 1) with every stamp judged in its time
   * - ``load_pairs``
     - The traffic of ``load_in_slot`` in grants of 840 words (about 7,000
       cycles), and ``tref_load`` is set in four pairs about 1,500 cycles
       apart, the second load of a pair 7 to 28 ``clk_ref`` cycles (60 to
       242 core cycles) after the first, drawn per pair, so that both loads
       fall in the life of many ports' slots, from the capture of the first
       word to the read of the last. Stamps are judged from each load's
       crossing on, as given above. For each pair the run prints the stamps
       of delimiter words in slots that lived across both loads, and fails
       when no pair has one. The read of a slot's last word is not seen at
       the pins, so only slots whose first word was at the pins before the
       first load took effect and whose last word came after the second
       load's crossing are counted. Fails on 7e39f49, whose RTL is that of
       29bd8ce, with 423, 395 and 372 stamps on seeds 1 to 3, and no other
       failure. Of the stamps counted in slots across both loads, 170 of
       185, 140 of 148 and 128 of 136 are wrong, and a pair has 4 to 74 of
       them, the fewest (4 and 8) where its loads are 216 to 225 cycles
       apart. Delimiters at the pins before both loads are stamped in the
       second load's time (seed 1: port 30's delimiter at the pins in cycle
       2050, 243 cycles before the first load took effect, stamped 80383d51
       where the counter read 00010051, in the time of the second load,
       80383e16 from cycle 2405). It takes about 7 s in the four-state
       simulator.
     - Passes on ed34e34 (seeds 1 to 5) with every stamp judged in its
       time

The first twelve runs are the sign-off runs, since the sign-off takes at
most twelve. Ten of them carry on with the directed runs after their own
stimulus, as listed below. A directed run counts the bursts, codewords and
words that it checks from its own start. ``make bench`` runs the seventeen runs
from ``sustained`` to ``other_port_hold`` and the twenty-eight directed runs on
their own, and CI runs ``make bench`` as a step of its own. ``reused_slot``,
``second_open``, ``errored_leader``, ``follow_corrected``, ``load_in_slot``,
``load_in_tail`` and ``load_pairs`` are also extra runs of every sign-off
configuration.
``short_overload``, ``mixed_overload``, ``follow_slots``, ``counter_rate``
and ``reopen_twice`` run only there, so they never run in Verilator.

==================  ===================================================
Sign-off run        Directed runs that follow it
==================  ===================================================
``idle``            ``silent_end``, ``queued_end``, ``start_order_hold``
``delimiters``      ``one_word_slot``
``shortened_eob``   ``rebuild_load``
``extremes``        ``tail_cycle_299``, ``timeout_write``, ``timeout_end``
``miscorrect``      ``cut_order``
``ring_counters``   ``cut_stamp``
``mpcp``            ``grant_reopen``
``grants``          ``reopen_late_tail``
``resets``          ``ring_mask_reset``, ``ring_flags_reset``
``reset_crossing``  ``tail_delimiter``
==================  ===================================================

A reset is asserted just after an edge of its own clock and held for exactly
its minimum length: 64 ``clk_core`` cycles, 8 ``clk_ring`` cycles, 8
``clk_ref`` cycles. The first access after a release is sampled in the ninth
cycle of its clock, the first one in which the interface promises that the
port takes it. PHY words are not sent in cycles 1 to 8 after a core release,
because the interface leaves their fate open. Grants stay open through a
reset, since a grant that falls while the staging is in reset gives no tail.
The traffic restarted after a core reset uses the sparse profile, because its
first word goes out on every port in the same cycle.
After a core reset the bench reads the counters of two ports before it sends
them new traffic, and later compares the difference with the model.

In ``ring_counters`` the status figures are checked as follows. Local ports 0
and 1 of every slice send with their grants open and no end, port 1 two words
behind port 0, so every slot is full and port 1's slot is ready in its banks
long before port 0's slot has been read. After about 18 slots of each port
the slot gap figure must read exactly 1, the one idle cycle that the
interface leaves between two slots when the second one was ready before the
first one's last word was read. The latency figure must then read 9 to 81
cycles, because a codeword that bypasses the engines leaves in cycle 9 at the
earliest (Gavial-FEC specification, section Latency) and the interface allows
at most 81. After a second clear, one codeword with four symbol errors and no
erasure goes to each slice alone, and the figure must read 78 to 81, since
the engine's chain alone takes 78 cycles.

``in_step_gap`` reads the slot gap figure twice. One port alone on a slice
fills its next slot 268 cycles after the last, long after that slot's last
word was read, so no gap counts and the figure must read 0. It is read while
the port's slots are still full, because the tail after a close ends a few
words into a new slot while the full slot ahead of it may still stream, and
that gap counts. After a clear, two ports in step give a counted gap in every
rotation, and the figure must read exactly 1.

``backlog`` accepts either outcome for every codeword. When the first block
of a codeword that the model corrects leaves with error headers and its
payload as received, the whole codeword must leave that way, and the model's
counts of its port move by one codeword from corrected to uncorrectable (and
its symbols from the symbol count). At the end the overflow flags must read
0, every expected block must have left, every counter must match, at least 60
rotations of traffic must have passed, every slice's backlog limit must read
its reset value of 4, and every slice must have sent at least one codeword
past the engine, so that the load did reach the limit. The run prints each
slice's count of codewords sent past the engine.

``grant_reopen`` makes the two reopen cases of the mutant tests (section
Mutant survivors). In rounds A and B the reopen word seals the first slot,
and the tail's end must go to that slot, as the interface and the model
give it. On 7151a30 the reopen word started the next slot with an open at
index 0 and the tail's end, and the slice ended the tail with that slot's
last word, which a probe outside the repository read on ports 0 and 2. In
round A that slot held the new grant's first four or five words, so the
codeword was cut after one or two blocks, and in round B its two or three
words were taken as further blocks of the old codeword. Round C drains each
part for 6,000 cycles, so that a failing run stays inside the watchdog, and
the run takes about 6 s in the four-state simulator.

``cut_order`` places the grant's close from the planned bit positions, so
that the tail's 33rd word holds the last bit of the cut codeword's last whole
block, one to four blocks after the second burst delimiter. Every round must
cut exactly one codeword on each of its ports, as the model counts them.

In ``rebuild_load`` each port starts its grant in an empty slot, and the end
delimiter's last bit lies in word 96, 97 or 98 counted from the grant's first
word, so the short slot holds one to three words. The full slots ahead of
them are ready together and take 264 cycles to stream, and the short slots
become ready meanwhile, so the interface's rule for ready slots gives one
idle cycle between them. Eight end delimiters then reach a slice within 16
to 32 cycles. The run also requires the model to count one shortened and no
cut codeword per port and round.

``reopen_late_tail`` needs the slot ahead of the reopened one to wait for
the stream when the reopen word arrives, which is why the busy ports are
there. Each tested grant opens with the busy ports' second word of a slot, so
the tested slots are ready a word after theirs and are taken last. Without
the busy ports the run counts only some of the codewords late on a5b516c.
The alignment counts the busy ports' words from the run's start. After
``grants`` it still finds the fault: with a5b516c's staging port and slot
reading on the receive side, ``grants`` fails with the same 16 ports.

In ``reopen_twice`` the grant falls in the cycle after G1's last word and
after G2's last word, and the PHY stays silent until the next grant's first
word. The slot that G2's first word starts takes the next grant's first word
at the position of its word time, past the silent word times, while the
slot ahead of it may still wait for the stream behind the busy ports' full
slots. The run checks for every round that the tail ahead of G2 held the
planned words and that the next grant opened with no tail word 9 to 120
cycles after G2's close (14 to 116 on 7bdc970, seed 1).

``start_order_hold`` checks each C from the MAC pins against the larger of
two bounds, since the pins do not show when C's verdict was known.

* If C's verdict is known while P still has blocks to send, its first block
  comes at most 2 cycles after P's last block, plus one cycle for every
  first block of another codeword in between, plus the wait of P's last
  block for the event gap, and 2 cycles more for a one-block C. The wait is
  the number of cycles that carried no first block from the one after P's
  block before the last up to the third after the stream's previous last
  block.
* Otherwise C leaves as P did after its own verdict. Rebuilds are served in
  arrival order, six cycles each (about 84 cycles with no rebuild ahead and
  114 behind five), so C's verdict comes at most max(6, D) cycles after P's,
  with D the words between their end delimiters. C's first block then comes
  at most max(6, D) + 1 cycles after P's first block, plus the first blocks
  of other codewords in between, and 3 cycles more for a one-block C.

A one-block C may also leave four cycles after the stream's last block before
it, plus the first blocks from then on. On a5b516c every miss is a C that
waits for the rebuild of another port's P, which started before it, and
Gavial-FEC interface (section MAC streams, rule 1) still words the hold for a
codeword of any port. A copy of that RTL without the hold, tried outside the
repository, passes the run with seeds 1 to 3 (the closest first block one
cycle inside its bound), and its latency figure reads 11 or 12 where
a5b516c reads 20 to 23.

On 7151a30, which rounds of ``ring_flags_reset`` fail depends on the state
of the flag word's toggle at the reset, which every overflow moves. The
rounds alternate between the two states, and each reset length is used in
two rounds in a row, so every length meets both.

One run stays in the bench as a listed miss. It is not in ``make bench``'s
list and not among the sign-off runs, and runs with ``make bench
TEST=latency_order``.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Run
     - What it does
     - Result
   * - ``latency_order``
     - Every port's grant open with full slots. In each of six rounds one
       port of every slice sends an errored full codeword (0, 4, 8, 12, 20
       or 27 erasures) and a clean shortened codeword behind it, both
       ending in one slot. Every length from 1 to 24 blocks comes once. The
       clean codeword waits for all blocks of the first one.
     - RTL of 23b1669, 33 mismatches: the latency figure reads 83 to 95
       in 14 of its 24 readings (port 0, one block behind: 95), and the
       pin bound gives 82 to 101 cycles for 19 of the 24 clean codewords

The requirement allows at most 81 cycles with an engine free, and the clean
codeword of ``latency_order`` needs no engine. Gavial-FEC interface (section
MAC streams) now leaves out a codeword whose port still has an earlier
codeword to send, and says that behind an errored codeword that ended less
than 25 cycles before it the count exceeds 81. The run keeps the requirement's bound, so it fails
until that question is settled. ``sustained`` with seed 5 is the same case
in random traffic and reads ``latency_cycles 91`` on db5c66b.

``latency_order`` checks each codeword that waited for no engine in two ways.
The slice's latency figure is cleared before a round and read after it, and
must read 78 to 81, since the round's only codewords are one through an idle
engine and the clean one behind it. The bench also bounds the clean
codeword's latency from the MAC pins alone. The two codewords reach the slice
one word a cycle apart because they end in one slot, so the second one's
latency is the first one's plus the distance of their first blocks at
``mac_*``, less the distance of their end words. The first one takes at least
the engine's chain (78 cycles, one more for each further word of eight
erasures), and the bound must stay within 81. On the quiet slice the clean
codeword's first block must also follow the last block ahead within two
cycles, or four for a one-block codeword, whose first block is a last block
and waits for the event gap. Lead words put the errored
codeword's last word at the start of a slot, counted in captured words from
the port's first, so that the structure of every round is the same for every
seed.

On a2428ee and again on db5c66b a probe outside the repository read the
slice's ``stg_rd_*`` and ``mac_*`` pins in the same run. The clean codewords
took 77 to 101 cycles, 19 of them over 81, and the codewords through the
engine took 78 to 81. The latency figure reads 6 cycles less than the pins
give for every shortened codeword (95 for 101 on port 0), because the slice
counts a shortened codeword from six cycles before its record, as the
interface now says for register 0x011. The pin bound does not rest on the
figure.

``short_overload`` checks only that no counter reads above the model's
count, and ``counter_rate`` sends the same traffic and compares every
counter exactly. The four slices end a codeword about every two cycles, and
the top adds every event to its pending counts (specification, section
Top).

``cut_order``, ``rebuild_load``, ``short_overload`` and the two ring runs
take 2 to 8 s each in the four-state simulator. With ``+seed=2`` they fail
on 7151a30 too (730, 580, 2,593, 49 and 8 failures), and in a Verilator
build of the bench (seed 1) with 862, 580, 2,722, 50 and 8 failures, taking
4 to 13 s each. On 23b1669 the directed runs pass with seed 1 in the
four-state simulator (``make bench``), and those that sign-off runs carry
pass in the sign-off's Verilator runs of run 17.

The engine's unit testbench (``tb/unit/engine/run.sh``) drives one decode
engine from a file of vectors, each with its syndromes, erasures and data
block count, and compares the verdict, the symbol count and all 28 masks
with a reference decoder. The block count is given only in the start
cycle. Besides full codewords it sends shortened codewords of 1 to 26 data
blocks, with errors and erasures up to the bound at the first and last data
symbols and at both ends of the parity, and codewords whose errata locator
has a root at a zero position, which must come out uncorrectable. Some of
the latter carry the syndromes of an error there beside real errors and
erasures, at the first and last zero position and between. The others are
received words with 17 or more symbol errors that decoding at full length
would correct towards a codeword differing from the sent one at one to
three zero positions. Sixty shortened and full codewords follow each other
back to back. With seed 1 it sends 855 vectors, 422 of them shortened and
268 of those with a root at a zero position.

The back end's unit testbench (``tb/unit/backend/run.sh``) is not a sign-off
run either, and one of its checks fails. Its phase with held last blocks
requires at most 81 cycles for every codeword that the latency figure
counts. On the RTL of d1b3a45 with one engine it reads 82 on seed 4 and 81
on seeds 1 to 3 and 5 to 8. With two engines it reads 92 to 100 on seeds 1
to 3. Gavial-FEC specification, section Status of the figures, gives the
cause of the first and lists the second as not traced.

The same testbench models the rules of Gavial-FEC interface (section MAC
streams) for the waiting line, the backlog limit, shedding and the skip of
codewords without their verdict, and checks every skip against the rule
that allows it:

* At the end of an errored codeword the waiting count before that cycle's
  changes decides. Below the limit, with two or more slots free, nothing
  skips. Over it, with a limit of 2 or more, the codeword second in the
  waiting line is dropped and the new one waits, or the new one skips when
  there is none. With a limit of 0 or 1 the new one skips.
* Shedding starts with the record of an errored codeword that found the
  waiting count at a limit of 2 or more, and ends once no codeword waits and
  every recorded one has its verdict. Meanwhile every errored codeword
  skips, the waiting line is dropped in arrival order behind the start
  register's codeword, no other codeword enters an engine, and a codeword
  without its verdict must skip once a later codeword of its port has been
  recorded.
* With at most one slot free, a codeword without its verdict must skip two
  cycles after two decided codewords of its port that took their slots
  after it hold them, and no codeword skips for that reason otherwise.
* Once skipped, a codeword's blocks leave with error headers and its event
  counts it uncorrectable, whatever the engine's verdict.

The interface leaves three times open, and the testbench bounds them: a
skip while shedding must come within two cycles of the later record or of
the start of shedding (0 to 1 seen), shedding must end within two cycles of
its condition (2 seen), and a syndrome save lasts at most eight cycles (7
seen). The free slots are read from the output stage's free mask, since the
cycle in which a slot is freed is not fixed either. Which codeword is in the
start register is not seen, so a drop while shedding may take the first or
the second codeword of the line, and once it took the second the first must
not be dropped. The traffic holds no codeword back for a rebuild (rule 1 of
the stream order), so the release that a skip waits for is not modelled.
The one-block bursts at a limit
of 2 and at the ceiling make the slice shed 11 to 22 times a run and send
36 to 68 codewords ahead (Verilator, seeds 1 to 8), and a run that does not
shed and send codewords ahead for both reasons fails.

Two behaviours of the slice that the interface does not describe are let
through, counted and printed. An errored codeword that finds the start
register empty goes to an engine ahead of an earlier one whose syndromes are
still being saved, up to five cycles older (none to three times a run). And a
codeword that skipped while waiting and reached the head of the line as the
one ahead of it was dropped may still enter an engine, whose verdict is
then ignored, where the interface says it leaves the line (once in the
four-state simulator's run, whose traffic differs from Verilator's for the
same seed). Both cost an engine turn or delay a codeword but change no block
or event.

The staging's unit testbench (``tb/unit/staging/run.sh``) drives the 32
ports of the staging partition and checks the words, flags, positions and
stream timing of the four links. It also checks every word's
``stg_rd_time`` and ``stg_rd_rebase`` by the rule of Gavial-FEC interface
(section Time reference). The model counts the time loads that the staging
sees and the distance of each era's time from the first era's, and keeps
with every captured word its era and the era of the port's word before it.

* Every word of a slot must carry the slot's first-word time in the era of
  the position two back. The first two words carry it in the era of the
  port's word captured before the slot's first word. A skipped position
  holds no word and keeps the era of the word before it.
* ``stg_rd_rebase`` must be set with exactly those words whose era follows
  that of the port's word before them, the slot's first word included.

Because the staging keeps four eras, a slot is checked only when at most
three loads fall in its life, at most two era steps follow its first word,
and no two loads fall between two words of its port. Other slots are
counted and printed as not checked. The read of a slot's last word is not
seen, so the life is counted up to that word's arrival at the slice model,
a few cycles later, and a load in those cycles can exempt a slot that never
saw it.

The bench loads the time in two places. A single load while slice 0's stream is
held leaves ready slots to be read in a later era. A later phase raises all
32 grants at random cycles over one fill, so that the ports' slots start
apart, and sets twelve pairs of loads 60 to 250 cycles apart at full load.
Every other pair is followed by the next within 100 to 250 cycles, and the
others after 400 to 800. The bench prints the slots and words checked in
each case below and fails when a case has none. A slot may count in
several cases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Slot
   * - no load in the life
     - no load in the slot's life
   * - first word after a load
     - the first word's era follows that of the port's word before it
   * - one step after the first word
     - one era step after the first word
   * - two steps
     - two era steps after the first word
   * - three loads in the life
     - three loads in the slot's life
   * - a load after the last capture
     - a load after the capture of the slot's last word

Figures
-------

The ``sustained`` run prints three figures, and no other run prints any.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Figure
     - Source
   * - ``latency_cycles``
     - the largest value of slice status register 0x011 over the four slices,
       read at the end. The bench also measures each codeword's latency from
       its last word at ``phy_data`` (for a shortened codeword the end
       delimiter's last word) to its first block at ``mac_*``. It
       fails when the largest of these is below the register plus one, or
       when the largest over codewords that bypass the engines is above the
       register plus one, two slot periods and 64 cycles. Codewords that
       wait for an engine may take longer.
   * - ``slot_gap_cycles``
     - the largest value of slice status register 0x010
   * - ``line_rate_pct``
     - codewords whose blocks all left as the model expects, in percent of
       codewords sent, with the staging's overflow flags at 0

A run from a random start needs the simulator to fill the design's registers
at random. In Verilator this takes ``+verilator+rand+reset+2`` among the
run's plusargs, which the sign-off configuration passes. ``make bench`` runs
the four-state simulator without a random fill, so there ``random_start``
starts from unknown values.

Unknown state after reset
-------------------------

``make xprop`` runs ``gavial_fec_xprop_tb`` in the four-state simulator with
every register unknown at the start and no random fill. The resets stay high
for four ring cycles, then ``rst_core_n``, ``rst_ring_n`` and ``rst_ref_n`` are
held low for exactly 64, 8 and 8 cycles of their own clocks with all three
clocks running. From each domain's release the bench samples at every falling
edge, for 1,672 core and 120 ring cycles, and fails on any unknown value of:

* ``mac_valid``, ``mac_sop`` and ``mac_eop``, and ``mac_port`` and
  ``mac_header`` of a valid block
* ``ring_out_valid``, ``ring_out_ack`` and ``ring_out_write``, and
  ``ring_out_addr`` of a returned frame
* the slices' ``evt_valid`` and the staging's ``stg_next_valid``,
  ``stg_rd_valid``, ``stg_rd_first``, ``stg_rd_last`` and ``stg_slot_ready``

A probe module names the partition pins. ``tb/xprop`` holds one for the RTL
and one for the netlists' instance names, and ``XPROP_FILES`` and
``XPROP_CELLS`` select the design files and cell models. Line-rate words with a
burst delimiter early in each grant keep every slice busy, and the run also
fails when the outputs were known before any reset, when a stream sent no
block or event, or when one of its five ring frames did not return.

Scan shift
----------

``make scan-LEVEL`` shifts every chain of a placed netlist
(``build/LEVEL/place.v``) with ``scan_en`` at 1 and all clocks on one 100 MHz
shift clock. Each ``scan_in`` bit gets its own pseudo-random sequence, and
``scan_out`` must return it after exactly as many cycles as the level's
``scan_chains.txt`` gives flops, inverted when the list gives an odd number of
inversions (the kit's scan flops have only ``QN``). 256 bits are compared per
chain. The kit has cell models of the RVT flavour only, so the LVT and SLVT
models are made from them under the run's folder. The top is run with empty
partitions, or with the partitions' netlists and chain lists, which checks all
80 chains through the top's pins. The cells' timing is meant to be off, by
``SIM_GATE_OPTIONS`` of the tools' make include, and the runs pass with it on
too.

Results
-------

We ran the staging's unit testbench of 72123c1, whose RTL is that of
c133b9c, on seeds 1 to 5 in the four-state simulator and in Verilator. Every
time and rebase check passes. Two runs fail other checks, listed below the
tables. Each four-state run took 3.0 to 3.7 s of wall time, build
included, on four threads. The Verilator build took about 20 s, and each run
about 1 s.

.. list-table:: Four-state simulator
   :header-rows: 1
   :widths: 8 16 24 14 10 10 18

   * - Seed
     - Result
     - Slots (words) checked
     - After a load
     - Two steps
     - Three loads
     - Not checked
   * - 1
     - fails
     - 2,906 (90,840)
     - 26
     - 189
     - 53
     - 27 (864)
   * - 2
     - passes
     - 2,916 (91,158)
     - 37
     - 198
     - 47
     - 1 (32)
   * - 3
     - passes
     - 2,888 (90,341)
     - 25
     - 169
     - 55
     - 24 (768)
   * - 4
     - passes
     - 2,954 (92,388)
     - 23
     - 194
     - 58
     - 10 (320)
   * - 5
     - passes
     - 3,059 (95,807)
     - 22
     - 167
     - 35
     - 3 (96)

.. list-table:: Verilator
   :header-rows: 1
   :widths: 8 16 24 14 10 10 18

   * - Seed
     - Result
     - Slots (words) checked
     - After a load
     - Two steps
     - Three loads
     - Not checked
   * - 1
     - passes
     - 2,987 (93,498)
     - 28
     - 186
     - 42
     - 4 (128)
   * - 2
     - passes
     - 2,902 (90,838)
     - 17
     - 206
     - 47
     - 30 (960)
   * - 3
     - passes
     - 2,992 (93,595)
     - 17
     - 166
     - 41
     - 0
   * - 4
     - fails
     - 3,118 (97,582)
     - 21
     - 206
     - 46
     - 7 (224)
   * - 5
     - passes
     - 2,891 (90,392)
     - 29
     - 205
     - 60
     - 2 (64)

"After a load" counts slots whose first word's era follows the port's word
before it, and "two steps" slots with two era steps in their fill. Every
run also checks 286 to 451 slots with one step and 230 to 288 with a load
after their fill, and each of the 25 loads sets ``stg_rd_rebase`` once on
each port, less the words of slots that were not checked.

* Four-state seed 1 fails the announcement check at cycle 28036 (group 2:
  three announced slots without a first word). As the grants close after
  the load pairs, three one-word slots stream back to back, and the third
  announcement comes in the cycle of the first slot's first word. The link
  rules allow that (four cycles from announcement to first word, one idle
  cycle between slots), and the slice's slot queue takes both in that
  cycle, but the testbench counts the announcement before it removes the
  slot that has started. The check is kept as it is, and this is a listed
  miss.
* Verilator seed 4 fails because port 10 never reaches a slot of 31 words
  with an empty queue, so the full slot that takes a timeout's end is not
  reached. The bench of c133b9c fails the same way on that seed.

The bench of c133b9c fails this RTL with 32 wrong rebase times on each of
seeds 1 to 5 in the four-state simulator and seeds 1 and 4 in Verilator,
since it expects one rebase per slot. In the four-state simulator
its seed 1 also found no slot gap after a short slot, a count that the load
pairs phase raises to 4.

To see the checks fail, we changed a copy of ``fec_staging_group.v``
outside the repository in three ways, one at a time, and ran the same
bench. None of the copies was committed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change
     - Four-state seed 1
     - Four-state seed 2
     - Verilator seed 1
   * - base in the word's own era, not the era two positions back
     - 1,430 times
     - 1,579 times
     - 1,551 times
   * - no ``stg_rd_rebase`` on a slot's first word
     - 26 flags
     - 37 flags
     - 28 flags
   * - first two words in the first word's era, not the previous word's
     - 52 times
     - 74 times
     - 56 times

On the bench of de03d04, which has only the single load, the last two
changes give no time or flag error (four-state seeds 1 and 2), so only the
load pairs phase finds them. In two four-state runs with
a probe outside the repository (seeds 1 and 3), 26 of the 27 and 23 of the
24 slots that were not checked carried a wrong time or flag, as the
interface says of slots beyond four eras. The top's bench, the other unit
testbenches and the sign-off checks were not run on this change.

On 29bd8ce, the RTL of run 22, ``make bench`` (seed 1, four-state
simulator) passes all 44 runs, ``errored_leader``, ``follow_corrected``,
``load_in_slot`` and ``load_in_tail`` among them. On ff03cf4 those four fail
as given in section Runs. With the stamp rule of ``load_in_slot`` in every
run, 27 of the 44 runs failed on ff03cf4 on stamps, mostly in each port's
first slot, which starts a few cycles before the power-up load takes effect,
so the other runs keep the 250 ns wait. That was not tried on 29bd8ce.

On ed34e34, whose staging keeps four eras and two era steps a slot,
``make bench`` (seed 1, four-state simulator) passes all 45 runs, and
``load_pairs`` passes on seeds 1 to 5. It fails on 7e39f49 (the RTL of
29bd8ce) as given in section Runs.

On cf3c351, whose Chien search skips a shortened codeword's zero positions,
``make bench`` (seed 1, four-state simulator) passes all 40 runs with the
model's search following that rule, and no codeword of them changes its
verdict under it. ``miscorrect`` passes on bench seeds 1 to 7 and 9 to 12.
On seed 9 one shortened codeword of 20 data blocks (port 26, codeword 5)
that the model of all 255 positions expected miscorrected is rejected for a
root at a zero position, and the slice rejects it too (32 mismatches with
the old rule). Seed 8 fails with either rule, see Not covered.

On the same RTL the back end's unit testbench, with the rules of the waiting
line, shedding and the skip of codewords without their verdict modelled,
passes on seeds 1 to 3, 5 to 10 and 12 to 16 in Verilator and on seed 1 in
the four-state simulator. Seed 4 reads 82 cycles with held last blocks, as
before, and seed 11 fails the same phase's count of codewords that found the
engines free (79 against 80). Both come before the phases that this change
added, whose traffic is unchanged. Before it the testbench failed seed 1 at
cycle 85439, where the slice shed at a limit of 3 and the testbench took the
skips for faults.

On 7bdc970 ``make bench`` (seed 1, four-state simulator) passes all 38 runs,
``reopen_twice`` among them, and with ``reused_slot`` and ``second_open``
all 40 (commit f220dfc); the revision B bench (``make eco-bench
ECO_TEST=all``) passes its 40, and the staging and receive unit testbenches
pass. The figures below are those of earlier RTL.

On 468acb9 ``make bench`` (seed 1, four-state simulator) passes all 37 runs,
``follow_slots``, ``counter_rate`` and ``other_port_hold`` among them. The
listed misses fail as given in section Runs. ``follow_slots`` passes on
seeds 1 to 8 with no codeword lost, while 559, 553, 552 and 525 of the 1,280
errored codewords of its first pattern and 417, 428, 397 and 414 of its
second go past the engine (seeds 1 to 4). ``counter_rate`` passes on seeds 1
to 3. ``make eco-bench`` passes ``late_codewords`` and ``ignore_hints``,
and ``make xprop`` passes with 1,792 checks. The top's bench, coverage and
mutant checks of the sign-off command (``make bench-gavial_fec``, tree of
65eb342) pass 17 of 17 runs with lines at 99.4% and branches at 99.2%, and
26 of 30 mutants over all modules and 16 of 20 in control logic.

Before the directed runs were carried by sign-off runs, the slice's mutant
check caught 24 of 30 (run 17): its two new survivors, a data bit of the
rebuild queue's third place stuck at 1 and the boundary window's following
port inverted, pass the twelve runs and fail ``rebuild_load`` (56 mismatches) and ``one_word_slot``
(37) on copies of the RTL.

The RTL of d1b3a45 joins the back end's new output order and backlog rule,
its eighteen buffer slots and the engine's correction lists taken in any free
order with the staging's announced slot stream. With the bench of 3eff943
(the same runs and checks as below) in the four-state simulator every run
passes apart from the listed miss ``latency_order``. The seconds are wall
time of ``make bench TEST=NAME`` on a shared machine, measured on db5c66b,
whose ``sustained`` still failed (see below).

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 52

   * - Run
     - Result
     - Seconds
     - Figures
   * - ``sustained``
     - pass
     - 8.3
     - 1,114 codewords, all delivered, stamps within -1 to 1 quanta;
       ``latency_cycles`` 79, ``slot_gap_cycles`` 1, ``line_rate_pct`` 100.
       Seeds 2 to 5 pass with 80, 80, 79 and 91 cycles
   * - ``idle``
     - pass
     - 2.1
     -
   * - ``delimiters``
     - pass
     - 4.9
     -
   * - ``shortened_eob``
     - pass
     - 4.6
     -
   * - ``extremes``
     - pass
     - 4.3
     -
   * - ``miscorrect``
     - pass
     - 2.5
     -
   * - ``grants``
     - pass
     - 3.7
     -
   * - ``ring_counters``
     - pass
     - 4.1
     -
   * - ``mpcp``
     - pass
     - 2.0
     -
   * - ``resets``
     - pass
     - 4.2
     -
   * - ``reset_crossing``
     - pass
     - 4.0
     -
   * - ``random_start``
     - pass
     - 2.8
     -
   * - ``short_grants``
     - pass
     - 3.4
     - overflow flags 0
   * - ``in_step_gap``
     - pass
     - 1.6
     - slot gap figure 0 with one port alone, 1 with two in step
   * - ``opening_alike``
     - pass
     - 3.8
     - 592 codewords delivered
   * - ``backlog``
     - pass
     - 6.9
     - 18,028 cycles of traffic, 2,216 codewords, 161 past the engine (41,
       40, 40 and 40 by slice), none lost
   * - ``latency_order``
     - fail
     - 6.0
     - listed miss, see above
   * - ``xprop`` (RTL)
     - pass
     - 1.3
     - 632 blocks and 24 events per stream, 1,792 checks

On db5c66b, before the eighteen buffer slots and the correction-list
change, ``sustained`` failed with 30 mismatches: port 2's codeword 15 left past
the engine with error headers, because the back end's free-slot rule fired with
three codewords waiting (below the limit of 4) and one of the then 16 buffer
slots free, and it printed ``latency_cycles 83`` from a solution that waited
five cycles for the correction list next in turn. Seed 5 reads 91 cycles on
every RTL since a2428ee: a clean codeword of five blocks behind an errored
full codeword of its own port, the case that ``latency_order`` makes directed.
``backlog`` passes with seeds 1 to 3 on d1b3a45 (seeds 2 and 3 lost codewords
on db5c66b).

Verilator, built from the bench of b2395c3 (which differs only in the lower
bound of ``ring_counters``' latency check, 77 instead of 78), gives the same
results on this RTL, with the same figures, the same 161 codewords past the
engine in ``backlog`` and the same pairs in ``latency_order``. There the
twelve sign-off runs took 15.8 s together and the four runs added to them
6.7 s.

On the final netlists of run 12 (d1b3a45, without fillers and taps) the
netlist run of ``xprop`` passes with 1,792 checks, and the scan shift passes
for the slice's 16 chains (up to 1,556 flops), the staging's 12 (up to 1,475)
and all 80 chains through the top's pins with the partitions' netlists,
20,480 bits.

The sign-off command's bench check of the top (``signoff run
signoff/gavial_fec.toml --only bench``) on 3711b31 reads FAIL, 16 of 17 items
passed in 141 s. It runs the twelve runs of the design file, and the one that
fails is ``sustained``, with the same first mismatch. Its coverage and mutant
checks, which also take the four added runs, were not run.

Every check was seen to fail on a bad input:

* The bench fails on a copy of the RTL whose output stage keeps the burst
  stamp on every block of a burst (24,307 stamp mismatches in ``sustained``).
  Against a behavioural stand-in built from the model with one bit of
  ``mac_header`` inverted, ``delimiters`` failed with 5,419 block mismatches.
* ``xprop`` fails on a copy of the slice scheduler of eadf240 without the
  reset of its ``free_in`` count (6,677 unknown values, the slice's request
  first at core cycle 339), and on a copy of the slice output without the
  reset of its free slot mask, where no unknown value reaches a pin but no
  block leaves.
* ``scan-fec_staging`` fails on a netlist whose 700th flop of chain 3 has its
  scan input tied to 0 (127 of 256 bits wrong at ``scan_out[3]``).
* ``latency_order`` fails on the RTL of a2428ee and of db5c66b, in both of
  which a ready codeword waits for every block of its port's codeword ahead.
* ``backlog`` fails on the RTL of a2428ee, and more widely on a copy outside
  the repository with the backlog limit's reset value at 15 in the ring node
  and the settings capture (596 of 2,216 codewords delivered, no codeword
  sent past the engine, against 777 and 19 with the limit at 6). A copy with
  the reset value at 5 fails as well (1,386 delivered, 66 sent past the
  engine), since the buffer slots still run out. On copies of db5c66b it
  fails with the reset value at 15 alone, where the limit in force stays 4
  (the limit reads 15), with the ceiling of 4 lifted as well (codewords lost,
  2,175 of 2,216 delivered), and with the free-slot rule also removed (596
  delivered).
* ``in_step_gap`` fails on a copy of db5c66b whose slot gap figure counts
  every gap (the lone ports read 236, the ports in step 1,688).
* The back end's unit testbench (seed 1) fails on copies of the RTL whose
  skip for decided followers comes with three slots free (34 failed
  checks) or needs three followers (272), which never skip while shedding
  (850), never shed (38), end shedding with a codeword still undecided
  (13), drop the third codeword of the line at the limit (811), or always
  let the new codeword skip at the limit (20). On the RTL of ff03cf4, whose
  skip for decided followers also comes with three followers at any free
  count or two with three slots free, it fails 49 checks. A copy that drops the queue head even when it enters the start
  register in the same cycle passes, since the traffic never has both at
  once.
* The engine's unit testbench (seed 1) passes 858 tests on cf3c351 and fails
  on copies of its search whose last data group counts all eight lanes (99
  failed tests), which jump to group 28 instead of 27 (135), which count all
  lanes of group 27 (110), which count ``floor(k/8)`` lanes of the last data
  group (55), which never jump (156), or whose engine takes the block count
  in every cycle rather than at the start (56). A copy that takes a full
  codeword for a shortened one never ends its search and fails on the
  watchdog. The bench of cf3c351, whose vectors are all full codewords,
  passes all 425 tests on every copy but the last.

Not covered
-----------

* Whether a codeword passes the engines only once the waiting count has
  reached the backlog limit, at the top. ``backlog`` accepts either outcome
  for every codeword, since the waiting count depends on timing that the
  interface does not fix, and checks only the counts. The back end's unit
  testbench checks each skip with the slice's own timing.
* The latency of a clean codeword behind a cut codeword or behind first
  blocks of other ports that cut in. ``latency_order`` covers a clean
  codeword behind an errored one of its own port on an otherwise quiet
  slice.
* The latency of a shortened codeword measured from its end delimiter on
  traffic other than ``latency_order``. Elsewhere the bench reads the slice
  figure, which counts a shortened codeword from six cycles before its
  record.
* Traffic other than the bench's that fills the buffer slots. Only
  ``follow_slots`` counts lost codewords one by one, and it reaches the case
  only on RTL without the pass for decided followers. The check that no
  first block waits for a full buffer write queue is inside the slice and
  is not made.
* ``rst_ref_n`` between a slot's first word and its read. Stamps are not
  judged until the next load has settled.
* The staging's stamps in slots beyond four eras, and words with two loads
  between them. The staging's unit testbench counts such slots and does
  not check them, and its stimulus loads the time only while every port is
  granted. Its loads also reach the partition's time input directly, so
  the ``clk_ref`` crossing is left to the top's ``load_`` runs.
* Counters past 32 bits. The bench checks the snapshot half only at small
  values.
* A ring clear of a counter while events arrive. The interface allows either
  order, and the bench clears only quiet counters.
* Whether the error counters keep their values across ``rst_core_n`` alone.
  Gavial-FEC interface says both that they keep them and that the top clears
  them after every core reset, so the bench reads them again after such a
  reset and checks only what comes after.
* A new grant's first word that would land past a slot's end while the
  port's other slot still waits for the stream. Gavial-FEC specification
  (section Slot release) derives that at line rate this never holds up a
  word longer than a full slot does, and no run checks it directly. In
  ``reopen_twice`` and ``grants`` on 7bdc970 (seed 1) a probe outside the
  repository counted 213 and 743 seals, 17 and 2 of them by a word that
  would land past the slot's end, every one with the other slot free, and
  no word that waited for the other slot.
* Backlog skips in ``grants``. The run allows no codeword past the engines
  and relies on its sparse error profile to give errors to at most three of
  any eight ports in step. The profile picks codewords by their serial
  number, which differs from port to port after the run's first part, so
  the premise does not hold. On bench seed 6 six of slice 2's eight late
  codewords of the first late round carry errors, the sixth finds the
  waiting count at the limit of 4, and three codewords that the model
  expects corrected go past the engines as the interface's backlog rule
  says (99 mismatches from cycle 8239, port 22; the same on the RTL of
  53b80f2). Seeds 1 to 5 pass, and the sign-off runs use seed 1. The fault
  is the run's and not the design's.
* Backlog skips in ``miscorrect``. Its first part sends every port's
  errored codewords in step, and on bench seed 8 slice 0 records two errored
  codewords about every 33 cycles from cycle 1909. At cycle 2140 the waiting
  count reaches the limit and the slice sheds, so codeword 4 of ports 3 and
  5, which the model expects corrected (one of them miscorrected on
  purpose), leaves with error headers (78 mismatches, the same with the
  search over all 255 positions). Seeds 1 to 7 and 9 to 12 pass. As in
  ``grants``, the fault is the run's.

Mutant survivors
----------------

The slice's latest check caught 24 of 30 over all modules, two under the
bar of 26. Its survivors over all modules are 1, 4, 18, 21, 28 and 29, and
its control draw is at its bar. The check's mutated netlist gives the
exact read of the two index mutants. Mutant 1 reads row 7 for row 5 in the
read of ``same_port[5][19]``, which feeds the start-order hold and the
follower count, and mutant 4 reads the odd queue's head in the compare
``0 >= queue_head`` of entry 0 of the even queue. No run was added
for this draw, so the figure stays at 24 of 30.

Each survivor was read in the RTL on e9991a8. Probes were placed in a copy
of that RTL outside the repository and the bench runs were made on it with
seed 1. These runs do not prove that a mutant is harmless. They show only
that the condition named below did not occur in them.

.. list-table:: Slice survivors of the latest draw
   :header-rows: 1
   :widths: 7 33 60

   * - No.
     - Change
     - Outcome
   * - 1
     - slot 5's same-port bit for slot 19 read from row 7
     - not caught, though a legal input can reach it. A cut codeword in
       slot 19 that is recorded while its port's shortened codeword in
       slot 5 waits for its rebuild must be held. When slot 7 was last
       taken for another port, the mutant lets the cut codeword leave
       first, which the model sees as a block out of order. Slot 19 is
       taken only while slots 0 to 18 are all taken. It was never taken in
       ``cut_order_wide``, ``rebuild_load``, ``backlog``, ``miscorrect``,
       ``short_overload``, ``mixed_overload``, ``follow_slots`` or
       ``load_in_slot``, and ``follow_slots`` reached slot 18. A trial
       run, not kept, gave every port eight grants of 30 to 36 one-block
       bursts with one in three errored, each grant ending with a shortened
       codeword and a codeword cut behind it, with skips allowed. It took
       slot 19 117, 121 and 115 times on seeds 1 to 3. On seeds 2 and 3,
       slot 19 was recorded 27 and 34 times while slot 5 waited for its
       rebuild, but never with both slots on one port. A copy of the RTL
       with the mutation passed it on seed 1
   * - 4
     - the odd queue's head in the occupancy test of the even queue's
       entry 0
     - not caught. The mutant can only show that entry as empty while it
       holds a word, so a write still in that entry may leave its slot out
       of ``write_pending``. A port changes only if that slot's first block
       or next word is then picked for a read. A probe found the slot left
       out 51, 155, 107 and 48 times in ``sustained``, ``miscorrect``,
       ``backlog`` and ``shortened_eob``, and in none of those cycles was
       the slot's first block ready or its stream block chosen. No input
       that needs the guard there was found, and none was ruled out
   * - 18
     - the largest slot gap taken in every cycle of a counted gap
     - no output change, argued. The figure differs from the RTL only while
       a counted gap has lasted two or more idle cycles. A gap counts only
       when the next slot was ready four cycles before the last word, and
       the link then leaves exactly one idle cycle (interface, Stream). In
       that cycle the count is still 0, so both designs take the same count
       at the next first word. A probe of a counted gap whose count passes
       the figure before its first word never fired in ``sustained``,
       ``miscorrect``, ``resets``, ``backlog`` or ``grants``
   * - 21
     - bit 28 of the held slot time set in every cycle without a word
     - no output change, argued. Each slot's words come one a cycle from
       its first word, which loads the slot time again, and the delimiter
       stamp is taken only with a word. Staging and slices share the core
       reset, so no slot resumes in the middle after one. A probe of a
       word that is not a slot's first and follows a cycle without a word
       never fired in the five runs above
   * - 28
     - the second stage of the settings toggle synchronizer inverted
     - no output change, argued. The capture compares the synchronized
       toggle with its own copy of the cycle before, so the inversion acts
       on both and cancels from the second cycle after power-up. The first
       capture after a reset is forced by the refresh flag in any case
   * - 29
     - the dispatch term of the back end's clock-gate enable inverted
     - no output change, argued. The two enables differ only while the
       output side is idle, which means that every buffer slot is free.
       Dispatch work belongs to a codeword that holds a slot, so the mutant
       should only keep the gate open when both sides are idle. The terms
       ``read_pending`` and ``saving`` were not read far enough to confirm
       this for them. A
       probe of dispatch activity with the output side idle never fired in
       ``sustained``, ``miscorrect``, ``resets`` and ``backlog``, nor in the
       trial run of survivor 1

The slice therefore stays at 24 of 30 with this bench. Two more catches are
needed. The nearest is survivor 1, which needs a directed run that fills
slots 0 to 18 and places a port's shortened and cut codewords in slots 5
and 19. Survivor 4 needs a read of a slot within the cycles in which its word
waits in the even queue's entry 0, which no run has shown.

The staging's check on run 21's layout caught 25 of 30 over all modules,
under the bar of 26, with no survivor proved equivalent. Its survivors are
0, 2, 11, 24 and 29. The bench now adds ``reused_slot`` and ``second_open``
(section Runs), aimed at 24 and 29. Each was tried in the four-state
simulator in two ways, on seeds 1 to 3 where noted:

* on a copy of ``fec_staging_port`` outside the repository that carries the
  single mutation in the one port that the draw names, and
* on the check's own mutated netlist of the staging, with the mutant chosen
  by its ``+signoff_mutant`` plusarg as in the check's command lines.

.. list-table:: Staging survivors of the run 21 draw
   :header-rows: 1
   :widths: 8 8 34 50

   * - No.
     - Port
     - Change
     - Outcome
   * - 24
     - 28
     - position 24's flags written at position 26's write, never at its own
     - caught by ``reused_slot``. The flags of the slot's earlier use stay
       at position 24, and their tail end cuts the codeword after position
       23: 31 mismatches (27 blocks, 4 counters), all on port 28, on the
       RTL copy (seeds 1 to 3) and on the netlist (seed 1)
   * - 29
     - 7
     - slot 1's opened flag never set
     - caught by ``second_open``. G3's first word does not seal slot 1,
       which takes G3's words until it is full, and G2's codeword leaves
       223 to 231 cycles after its end word against the bound of 140: 1
       mismatch on the RTL copy (seeds 1 to 3) and on the netlist (seed 1)
   * - 11
     - 26
     - ``accept`` read as 0 in the port's table-free term
     - not caught. No run was built for it
   * - 0, 2
     - 10, group 0
     - the skip count's zero compare stuck at 0, bit 0 of bank 2's
       arbitration pointer inverted
     - not looked at

The netlist in the four-state simulator gives one stamp mismatch
(``mac_time`` 0) for every burst also with no mutant on, 32 in
``reused_slot`` and 16 in ``second_open``, so only its block and counter
mismatches were read there. The check builds the netlist in Verilator. The
check itself was not run again, so the figure with the two new runs is the
count expected from the runs above.

=====================  ==================================
Bench                  All (bar 26)
=====================  ==================================
run 21                 25 of 30
with the two new runs  27 of 30, not yet run by the check
=====================  ==================================

Every draw below was made on RTL before 7bdc970, whose per-position slot
flags replace the close and open indices and the two-grant and late-end
flags of the staging's slot table. What is said below of those belongs to
the RTL of each draw.

The draws on the RTL of 23b1669 differ from the earlier ones where the
staging's slot table and the output's links were rewritten. The top's
figures below are those of that RTL. On the merged RTL of run 20, with the
bench of 65eb342, ``make bench-gavial_fec`` catches 26 of 30 over all modules
and 16 of 20 in control logic, and the check passes. Its survivors are 0 (the
lane compare of slice 1's correction mask, as before), 7, 15 and 28, and 97
(a term of the dispatch's drop of passed codewords), 103 (a staging port's
fill slot stuck at 0 in the choice of its two-grant flag), 105 and 106 in
control logic. Its proof on the whole top was again stopped for want of
memory (yosys killed), so no survivor was tried for equivalence. On
d81d50b the same check caught 26 and 16, with 102, 104, 105 and 109 in
control logic. The top's check
in CI on the bench of 451e2f0 caught 26 of 30 over all modules (survivors
1, 7, 15 and 28) and 13 of 20 in control logic, one under the bar of 14. Its
control survivors were 91, 97, 105 and 109 in the output of slices 0 and 2,
104 in an engine's correction lists of slice 1, and two in the staging: 106
inverts the term that seals a slot holding two grants (port 20), and 107
drops a tail end that comes in the cycle in which the port's only queued
word is written to its bank (port 18).

The bench now lets five more sign-off runs carry the six other directed
runs, and adds ``timeout_write``. In a Verilator build of the sign-off's
mutated top with this bench, every sign-off run passed with no mutant on,
also with random initial values. ``timeout_write`` and ``extremes``, which
carries it, catch 107 (port 18's codeword leaves with header 00 and the
next grant's words). Survivors 1, 91, 97, 104, 105, 106 and 109 pass all
twelve runs there. So the top's own runs catch 14 of 20 in control logic, at
the bar, by this count. The whole check then ran again with this bench (run
18, ``make bench-gavial_fec``) and read 14 of 20 in control logic but 25 of
30 over all modules: survivor 0, a lane compare of slice 1's correction mask
stuck at 0 (``fec_engine_lists``, the mask read), passes every run, and the
check's proof on the whole top stopped when the machine ran out of memory,
so no survivor was tried for equivalence. Whether CI's earlier run counted
mutant 0 as caught or as proved is not known, since its log shows only its
last lines. Survivor 0 drops one correction entry of one lane in one list
slot, so it needs a codeword with that many corrections in slice 1. The
step is listed in ``signoff/pending`` until a run reaches it.

The staging's own check on run 17's layout (run 18, the bench of 256af05)
caught 23 of 30 over all modules, under the bar of 26, and 16 of 20 in
control logic. On c9b75a5, which adds the ``late_end`` flag of a slot that
takes a second grant, the check alone (``--only mutants``, the bench of
c9b75a5) caught 24 of 30 over all modules, with the survivors of run 18 but
for 24, which ``grants`` now catches. In control logic it caught 12 of 20,
under the bar of 14.

The bench now adds ``silent_end`` and ``queued_end``, carried by ``idle``
(section Runs). Their rounds were aimed at the survivors of that draw, and
each catch below was first seen in a Verilator build of the check's own
mutated design with this bench, where ``idle`` and both runs pass with no
mutant on. The check then passes with the same draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 996 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

=============================  ==============  =================
Bench                          All (bar 26)    Control (bar 14)
=============================  ==============  =================
c9b75a5                        24 of 30        12 of 20
with the two new runs          28 of 30        18 of 20
=============================  ==============  =================

.. list-table:: Staging survivors of the c9b75a5 draw
   :header-rows: 1
   :widths: 8 10 32 50

   * - No.
     - Port
     - Change
     - Outcome
   * - 7
     - 4
     - bit 4 of the open index read as 0 in the conflict of a slot with
       31 words
     - caught by ``silent_end``, first reopen round. The slot that starts
       in a tail takes the reopened grant's word at index 31, the
       timeout's end moves the close to the count of 32, which wraps to
       0, and the slice misses the tail end, so the cut codeword never
       leaves
   * - 14
     - 10
     - the newest queue entry named as 0 instead of 2
     - caught by ``queued_end``, timeout rounds with the last word in
       entry 2. The end marks entry 0, the slot stays held, and the cut
       codeword never leaves
   * - 18
     - 0
     - entry 1's end mark kept for one cycle only (``~end_store`` bit 1
       stuck at 0)
     - caught by ``queued_end``, timeout round with the last word in
       entry 1 while local port 4 is ahead, where port 0's word is written
       fourth
   * - 26
     - 22
     - the two-grants term forced in the seal
     - caught by ``queued_end``, pulse rounds with one word. The port
       seals its slot whenever the other slot is free, so two of its
       short slots wait for the stream behind the seven ports in step, and
       its queue overflows (flags read 0x00400000)
   * - 94
     - 5
     - ``fill_leading`` inverted in ``move_after``
     - caught by ``queued_end``, first pulse round. The end is known when
       the one-word grant's word is written, its close is not moved, and
       the delimiter in that word completes across the missed end into a
       burst that the model does not have
   * - 95
     - 16
     - ``~grant_held`` inverted in the end of a reopened grant that closes
       with no word
     - caught by ``silent_end``, pulse rounds. The one-cycle grant no
       longer ends the tail, and the cut codeword runs on and is decoded
   * - 102
     - 20
     - ``close_movable`` stuck at 1
     - caught by ``silent_end``, pulse rounds. The first word of the new
       tail no longer seals the slot, the close moves to it and the tail
       end is cleared, so the cut codeword runs on
   * - 104
     - 30
     - the close move of slot 1 dropped when an end with no word reaches
       a held slot directly
     - caught by ``silent_end``, third reopen round, which puts the
       reopen in slot 1 of port 30. The cut codeword never leaves
   * - 105
     - 18
     - ``two_grants[0]`` stuck at 0 in ``late_after``
     - caught by ``queued_end``, fifth pulse round, where slot 0 of port
       18 took the reopened grant while slot 1 waited for the stream. The
       later end is lost, and the next round's words complete a burst
   * - 109
     - 4
     - ``movable_0`` stuck at 1 in the close move of slot 0
     - caught by ``silent_end``, late rounds. The timeout moves slot 0's
       close past its last word, and counter 3 reads one late codeword
       less
   * - 2
     - group 0, bank 2
     - bit 0 of the reset value of the bank's round-robin pointer
     - not caught, performance only (below)
   * - 10
     - 26
     - the accepted request left out of ``table_free``
     - not caught, no output change, argued below
   * - 99
     - 24
     - ``grant_held`` stuck at 0 in the end of a reopened grant that
       closes with no word
     - not caught, no output change, argued below
   * - 103
     - 14
     - ``two_grants[0]`` stuck at 1 in ``two_grants_other``
     - not caught, no output change unless the port has dropped a word,
       argued below

Survivor 2 starts bank 2 of group 0 with port 1 first after a reset instead
of port 0. The pointer only orders the requests of the group's ports to that
bank. Every port's words still go in order to its own rows, and a waiting
word still has at most the seven other ports ahead of it, so no queue
overflows that would not overflow anyway. Only the cycles of writes move,
and with them the cycles in which slots become ready and leave. Where the
cycle of a write decided between a seal and a second grant in one slot,
both gave the slice the same words and tail ends (survivor 10).

Survivor 10 lets port 26 request a write, or seal, in the cycle in which the
stream takes one of its slots, one cycle earlier than the RTL does.

* When the taken slot was the fill slot, that slot was ready, which already
  blocked a write. A seal, or the end of a reopen recorded by it, then
  changed only flags of a slot that the group copied in that same cycle,
  and a ready slot already had its tail end, so the reopen's end was one
  already recorded.
* When the taken slot was the other one, the only term of the decision that
  the take changed was ``other_free``. So a new grant's first word that the
  RTL would seal out one cycle later went into the fill slot as its second
  grant, which was then sealed once the other slot was free. The interface
  of that RTL allowed both, and the slice read the same tail words, the
  same tail end at word ``o - 1`` and the same later end from either. The
  stamp of a delimiter that then started in one slot and was found in the
  next was rebuilt from the next slot's time, within the quantum that the
  interface allows. In every other case only the cycle of a write or a
  seal moved.

Survivor 99 also ended the tail of port 24 in every cycle in which a grant
that reopened inside the tail was up for a second cycle or more with no
word. That grant ended the tail anyway, with its first word, which is a
reopen word, or with its close, whose end the mutant kept, and both ends lie
after the port's last word. The mutant recorded the same end earlier. The
later recording then found ``held`` cleared and the close index already at
the count, and wrote the same values again. Where the earlier end let the
slot be offered before the reopen word came, that word started the next
slot with its open at index 0 instead of taking index ``o`` of the same
slot. The slice read both as a tail that ends with word ``o - 1`` and a
grant whose words follow it, with the same stamps.

Survivor 103 read slot 0 of port 14 as holding two grants whenever slot 1
was the fill slot, in the paths by which a reopen word that starts the fill
slot ends the tail in the other slot. It then set slot 0's ``late_end``,
which was read only for a slot with two grants, and slot 0 could not become
one before the switch that cleared the flag. It also dropped the move of
slot 0's close to its count, which was needed only for a slot that started
in a tail, had an open, ended that tail and still held the port's last word
while it was not the fill slot. Such a slot never left the fill position
while it held that word. Its in-grant word at index 31 sealed it and a seal
cleared ``held``, the first word of its next tail moved its close off 0,
and a reopen word sealed it. A tail word that is not the tail's first could
reach it only when that first word was dropped at a full queue, and the
model does not follow the RTL after a drop.

Survivor 106 was read in the RTL and not simulated further. With the term
inverted, the port sealed its fill slot whenever the other slot was free
and the fill slot held no two grants, so its slots carried one word each
under light load. The slice handles such slots by design, so no output
changed, and only the group's clock gate stayed open. The bench sees the
pins alone, and the gatesim runs use the same bench on netlists, where the
gate's enable has no name, so this was left as a listed weakness.

The slice's sign-off run of run 19 (the RTL and the testbench of d81d50b)
caught 25 of 30 over all modules, one under the bar of 26, and 16 of
20 in control logic. Survivors 4, 19, 28 and 29 are those of run 18, and in
control logic 92, 103, 105 and 107 survive.

* Survivor 1 changes a single read of the start-order hold. In the check's
  netlist, bit 11 of slot 9's same-port row is read from row 11, whose bit
  11 is never written, so whether the codewords in slots 9 and 11 count as
  one port's follows the power-up value of that bit. With the bit at 1, a
  codeword of any port in slot 11 that was taken after the one in slot 9 is
  held while that one waits for its rebuild. With the bit at 0, a later
  codeword of slot 9's own port in slot 11 is not held. The check's mutant
  runs start every flop at 1 (``+verilator+seed+1`` and
  ``+verilator+rand+reset+1`` in their command lines). ``cut_order_wide``
  reaches such a pair only by chance: on its own it fails in the four-state
  simulator, where the bit is unknown, and with one of two random two-state
  starts, and carried by ``miscorrect`` it passes. ``other_port_hold``
  builds both cases (section Runs), with the slots placed by its timing
  from reset, which a probe of the buffer's allocations outside the
  repository confirmed on every slice. On slices 0 and 1, port 4's C has its
  verdict 18 cycles before port 7's S in slot 9 is rebuilt, and with the bit
  at 1 its first block leaves 26 cycles after P's, where the follow bound
  gives 12. On slices 2 and 3, with the bit at 0, port 7's cut codeword
  leaves ahead of its S. The run was tried on the check's own mutated slice
  with the bench of abda8d2, with bench seeds 1 to 3 where noted:

  ==============================================  ====================  ========
  Simulator and start state                       Mutant 1              None
  ==============================================  ====================  ========
  Verilator, every flop at 1 (the check's setup)  not run               not run
  Four-state simulator                            fails, 111            passes
  Two-state, every flop at 1, seeds 1 to 3        fails, 2              passes
  Two-state, every flop at 0, seeds 1 to 3        fails, 20             passes
  Two-state, random starts 1, 2 and 3             fails, 12, 20 and 1   passes
  ==============================================  ====================  ========

  In the four-state simulator the unknown bit stops the errored codewords
  of every slice, whose blocks never leave. The run takes 2.7 s in the
  four-state simulator, and it passes in the revision B bench (``make
  eco-bench``) and with ECO A alone. It has not been run in Verilator, so
  the catch in the check's own simulator is still to be seen in the check's
  next run.
* Survivor 19 lets the largest slot gap follow the running count in every
  cycle of a gap instead of taking it at the next slot's first word. The
  count only grows during a gap, so the figure reaches the same value at
  that first word, and differs only for a status read that falls inside a
  gap. Read in the RTL, not proved.
* Survivor 28 inverts the second stage of the settings toggle's
  synchronizer. The capture compares the synchronized toggle with its own
  copy of the cycle before, which the inversion leaves unchanged, and the
  word is taken after reset in any case. Read in the RTL, not proved.
* Survivors 4 and 29 were not analysed: 4 reads the other macro's queue head
  in the codeword buffer's write-queue occupancy, and 29 inverts the
  dispatch's term in the back end's clock-gate activity.

The sign-off's mutant checks drew new mutants on the RTL of d1b3a45. With
the bench of run 12 every level caught 25 of 30 over all modules, one under
the bar of 26. The bench of run 13 adds stimulus to three sign-off runs, and
no run was added. Each catch below was seen in a Verilator build of the
sign-off's own mutated design, on the exact mutant, with the bench change
that aimed at it, while all sign-off runs passed there on the real RTL. The
merged bench is judged by the sign-off runs of run 13, and the four-state
simulator passes all sixteen runs on the real RTL with it.

* ``grants`` gets grant edge rounds: tails that end by the 300-cycle
  timeout, some with their last word at a slot's end, grants that reopen
  inside a tail, also right after a slot's last word, grants that rise a
  cycle ahead of their first word, refills that close one to three words
  into the next slot while the full slot waits, and the eight ports of each
  slice in step. Then grants reopen inside a tail across a slot boundary in
  both slots of the table, and slots see a second open and a second close.
* ``resets`` writes a burst threshold of 2 to every slice, which leaves the
  settings toggle at 0, and holds a ring reset for 200 ring cycles while a
  delimiter with four errors arrives. The core must keep the threshold of 2
  (interface, Reset of one domain alone) and ignore it.
* ``sustained`` holds the slices' latency figure to the 81-cycle target. It
  reads 79 with the sign-off's seed. Seed 5 reads 91 and fails it, which is
  the listed miss ``latency_order``.
* ``miscorrect`` ends with an overload: every port at line rate with every
  codeword errored for 2,000 more words a port, the load of ``backlog``,
  with skips past the engines allowed in that part alone. It comes after the
  run's own checks, so the random draws before it are unchanged. It brings a
  full output buffer into the design's own twelve runs, where before only
  the extra run ``backlog`` had one. ``miscorrect`` now simulates 62 us
  instead of 25 us.

.. list-table:: Survivors of the d1b3a45 draws
   :header-rows: 1
   :widths: 12 10 78

   * - Level
     - No.
     - Outcome
   * - top
     - 16, 106
     - caught by ``grants`` (a tail end lost at a moved close cuts port 15's
       codeword; with no seal a second open blocks port 9 for good)
   * - top
     - 24
     - caught by ``resets`` (slice 2 takes the defaults during the ring
       reset and finds the burst)
   * - top
     - 107
     - caught by ``sustained`` (latency figure 96)
   * - top
     - 28
     - no output change, proved: one address bit of a 128x64 bank inverted
       at its only address pin, an induction proof of the RAM wrapper
       against the mutant from reset
   * - top
     - 0, 99
     - no output change, argued: these correction-list entries serve only
       codewords with more than 29 corrections, which are uncorrectable and
       have their masks forced to 0
   * - top
     - 13
     - no output change, argued as before: the solver's solution comes at
       least 33 cycles after a hand-off, the search reaches group 31 after 32
   * - top
     - 100, 108
     - no output change, argued; their proofs held for 2 and 16 cycles and
       the induction did not close
   * - top
     - 102
     - not caught: it changes only the cycle in which a codeword leaves, and
       the bench has no cycle-exact model across ports
   * - ``fec_staging``
     - 9, 16, 18, 96, 106, 108
     - caught by ``grants``. Mutants 9 and 96 need a take within the two
       cycles in which a word waits, which the rounds reach by the random
       lengths of seeds 1 to 3 (9) and 1 and 2 (96), not by construction
   * - ``fec_staging``
     - 94
     - no output change, argued: the term sets a frozen slot's tail end,
       which is never read before the slot is cleared. A bounded check held
       for 40 cycles from reset, and the induction did not close
   * - ``fec_staging``
     - 26
     - not caught: it matters only after a tail's first word is dropped at
       a full queue, where the model no longer follows the RTL either
   * - ``fec_staging``
     - 2
     - not caught: it changes only which waiting word bank 2 of slice 0
       writes first, so only the MAC timing moves
   * - ``fec_slice``
     - 0, control 105
     - caught by ``backlog`` (an extra run) and, since the overload, by
       ``miscorrect``: with slot 6 never freed the buffer holds 17 codewords,
       and in the overload slice 2 drops one of port 18's. The overload at
       1,200 words a port did not catch it, 1,600 and 2,000 did
   * - ``fec_slice``
     - 20
     - caught by ``resets``, as top survivor 24
   * - ``fec_slice``
     - 28
     - no output change, proved: an induction proof of the mutated settings
       capture against the real one from any power-up state with a core
       reset in the first cycle
   * - ``fec_slice``
     - 19
     - no output change, argued: the figure differs only inside a gap of two
       or more idle cycles, and the staging always leaves one. 8,626 counted
       gaps in the sixteen runs and 61,722 in runs of other seeds never met
       the mutant's condition, nor did 14,801 in the sixteen runs with the
       overload
   * - ``fec_slice``
     - 29
     - not caught: the dispatch unit is never busy while the output stage
       is idle, so the back end's clock gate only stays open longer
   * - ``fec_slice``
     - 4
     - not caught: it can only make queue entry 0 of the even bank forget a
       waiting write, which never held back a ready first block in the
       sixteen runs and 96 runs of other seeds
   * - ``fec_slice``
     - control 101
     - not caught, argued only: the back end's clock gate closes seven
       cycles after activity ends and then stays open
   * - ``fec_slice``
     - control 92
     - not caught: it changes behaviour only when a prefetch is wanted, no
       swap comes and the landing register is full, which a copy of the RTL
       with a probe never met in the sixteen runs with the overload. Not
       proved unreachable
   * - ``fec_slice``
     - control 104
     - no output change, argued only: a codeword whose tail is cut after its
       last payload word also writes the held cut word, at index 27 and with
       the data already written there
   * - ``fec_slice``
     - control 106
     - not caught: the slice never skips an errored codeword below the
       backlog limit for want of two free slots, and decodes it instead. The
       real design skips 5 in the overload and 8 in ``backlog``, and both
       allow skips since the model cannot tell which codewords skip

The mutant tests found two faults of the RTL of d1b3a45, both with grants
that reopen inside a tail (design review N6):

* A grant that followed a seal by a second open and carried a burst had that
  burst cut. Its reopen word ended the tail in a new slot at open index 0,
  which the slice read as a tail that ends at the slot's last word.
* A grant that opened in a slot, closed and reopened inside its tail in the
  same slot sealed the slot and carried the tail's end into the next slot at
  open index 0, so the old burst ended a few words late.

The staging of 23b1669 gives the tail end to the sealed slot in both, and
``grant_reopen``, which makes both, passes there. The sign-off run
``grants`` reopens grants inside a tail but reaches neither case.

The figures for each level come from the sign-off runs of run 13, whose
record is in ``runs/``. The overload in ``miscorrect`` came after them. It
was tried on every mutant that those runs caught at the three levels, in
Verilator builds of the sign-off's mutated designs, and lost none. With it
the slice's own twelve runs catch 26 of 30 and 16 of 20 there, and the top's
own runs also catch top control mutant 104. The sign-off runs of revision B
in run 14 use this bench.

The earlier checks follow.

The last sign-off mutant checks (RTL frozen at a2428ee) left 8 survivors of
30 in the draw over all modules at the top (bar 26), 10 of 20 in control
logic at the top (bar 14) and 8 of 30 over all modules of ``fec_slice`` (bar
26). The bench changes below were proved against the survivors one by one.
Each mutation was applied to a copy of the RTL, only in the slice or port
that the draw names, and the run that catches it was seen to fail in the
four-state simulator and in Verilator, while all twelve sign-off runs pass
on the real RTL in both. Every survivor listed as not caught passes all
twelve runs in the four-state simulator with the final bench. The whole
sign-off run of the top in run 09, with the bench of 1a27168, catches 26 of
30 over all modules and 14 of 20 in control logic, each exactly at its bar;
its survivors are 0, 13, 25 and 28, and 97, 98, 99, 101, 107 and 108. The
staging's run catches 26 of 30 and 15 of 20.

.. list-table:: Top, all modules
   :header-rows: 1
   :widths: 7 33 13 47

   * - No.
     - Change
     - Verdict
     - Run and message
   * - 14
     - bit 24 left out of the offset-0 correlator count, slice 1
     - caught
     - ``delimiters``: 172 mismatches, the first on port 11 (codeword 6
       with error headers where a corrected block was due)
   * - 16
     - port 0 offers a slot at 28 words
     - caught
     - ``ring_counters``: slice 0 slot gap reads 6 with two ports two words
       apart
   * - 27
     - latency bit 3 of slice 0's status word stuck at 0
     - caught
     - ``ring_counters``: slice 0 latency reads 3 after codewords that
       bypass the engines, and 70 after one codeword through an idle engine
   * - 22
     - queue 2's head left out of the counter unit's busy term
     - caught
     - ``ring_counters`` (an earlier bench change): port 20 counter reads 0
       for 1
   * - 13
     - Chien search free only when idle, not in its last group
     - no output change
     - ``free`` is used only in the hand-off with a valid solution. The
       solver's solution comes at least 33 cycles after its load, and it
       loads no earlier than the previous hand-off, while the search reaches
       group 31 after 32 cycles. The term therefore never meets a solution,
       and every run passes on the mutant.
   * - 25
     - slice 2 takes its settings in every cycle but the toggle's first
     - not caught
     - A written setting takes effect about two core cycles earlier, still
       before its frame returns. During a ring reset with the toggle low the
       core takes the defaults at once instead of after the release, which
       the interface's "the core follows within the crossing time" allows.
       No rule at the pins tells the two apart.
   * - 0, 28
     - correction list slot 30, one address bit of a single-port SRAM
     - no output change
     - by reasoning on the netlist, as before

.. list-table:: Top, control logic
   :header-rows: 1
   :widths: 7 33 13 47

   * - No.
     - Change
     - Verdict
     - Run and message
   * - 100
     - buffer slot 5 of slice 2 takes the late flag of every record
     - caught
     - ``grants``: port 19 counter 3 reads 4, expected 3
   * - 102
     - slot 10 of slice 2 never recorded as started before slot 3
     - caught
     - ``grants``: 32 mismatches, the first an unexpected block on port 19
   * - 104
     - buffer slot 14 of slice 1 never keeps a result's symbol count, so its
       corrected codewords report 0 symbols
     - caught
     - ``shortened_eob`` (bench of 1a27168): port 10 counter 0 reads 5,
       expected 6 (counter 1 reads 26, expected 30). The netlist inverts the
       enable of the result's write, not the 0 written at the record as first
       copied. Before this bench the slot held a clean codeword in
       ``shortened_eob`` and a corrected one only in ``resets``, on port 13,
       whose counters that run does not compare. The fourth round of opening
       bursts in ``shortened_eob`` now puts a corrected codeword there. All
       twelve runs pass on the real RTL in both simulators. The failure on
       the mutant is seen in the four-state simulator, and the sign-off
       run's mutant check, which runs the bench in Verilator, catches it too
       (run 09).
   * - 93
     - the top's entry register drops ``ring_in_ack``
     - caught
     - ``ring_counters`` (an earlier bench change)
   * - 99
     - slot 6 of slice 0 counted as ready before slot 5 once it is known
     - not caught
     - The stream stops for good only when slots 5 and 6 are first
       candidates in the same cycle with slot 5 ready first. Two first
       candidates in one cycle were seen once in ``shortened_eob`` and once
       in ``sustained`` (counted in an instrumented copy), never these two.
   * - 101
     - slice 2 takes a result while lists 0, 2 and 3 are held
     - not caught
     - The codeword becomes ready earlier than in the RTL. The interface
       calls a codeword ready once its verdict is known, so the change stays
       inside what it allows.
   * - 107
     - port 9 never seals a slot that sees a second close or open
     - not caught
     - The word then waits until the slot is accepted. The only traffic
       found that gives a slot a second close is the ``short_grants`` miss,
       where the RTL itself drops words, and the mutant reads the same
       flags there.
   * - 108
     - slice 1 never finds its save buffer full
     - not caught
     - It needs three errored codeword ends within a few cycles while the
       start register is taken. The RTL then skips the third codeword below
       the backlog limit, which the interface does not describe, so a run
       that reaches it cannot pass on the RTL. Not tried.
   * - 97, 98
     - correction list slot 31, the engine number of a slot
     - no output change
     - by reasoning on the netlist, as before

.. list-table:: ``fec_slice``, all modules (every slice carries the mutant)
   :header-rows: 1
   :widths: 7 33 13 47

   * - No.
     - Change
     - Verdict
     - Run and message
   * - 0
     - buffer slot 6 never freed
     - caught
     - ``shortened_eob``: port 1, 25 expected blocks never left
   * - 5
     - the open request flag held for one cycle only
     - caught
     - ``ring_counters``: slot gap reads 0 on every slice
   * - 6
     - lane 6 never writes correction slot 25
     - caught
     - ``extremes``: 6 block mismatches, first on port 30
   * - 21
     - bit 0 of the backlog limit register stuck at 0
     - caught
     - ``ring_counters``: register 4003 reads 0000000e, expected 0000000f
   * - 19
     - the largest gap taken while the gap runs, not at the next first word
     - not caught
     - The final value is the same. A status word sent in the middle of a
       gap shows the part that has passed, smaller than the whole gap, until
       the next word 128 cycles later.
   * - 20
     - settings taken in every cycle but the toggle's first
     - not caught
     - as top survivor 25
   * - 28
     - the settings toggle synchronizer's output inverted
     - no output change
     - The capture compares the synchronized toggle with its own copy one
       cycle later, so the inversion cancels. It differs only from a start
       without reset.
   * - 29
     - the dispatch term of the back end's activity inverted
     - no output change
     - The back end's clock gate stays open when idle. Dispatch work always
       holds a buffer slot, which keeps the output side active, so the gate
       never closes early. Power only.

The slice's control survivors (101, 102 and 106) were not looked at.

The twelve sign-off runs took 19.7 s together in Verilator (``-O1``, on a
shared machine, ``sustained`` 3.2 s the longest) against the limit of 40 s.
The three listed misses add 4.2 s but are not sign-off runs.


Revision B
----------

Revision B (Gavial-FEC interface, section Revision B) changes what the bench
expects in two ways. A late codeword leaves with error headers, with its
corrected payload when the engine corrected it, and is counted as before. A
slice whose bit 0 of register 0x004 is set decodes with errors only. The
model of the revision B copy (``make rtl-eco_b``, from ``eco/a.patch`` and
``eco/b.patch``) follows both, and ``set_slice`` writes the new bit into the
model of the slice's ports.

Two runs test the ECOs. They live in ``tb/eco`` and are included in the bench
by ``eco/a_tb.patch`` and ``eco/b_tb.patch``, which add only the include and
the run names, so that the change carries to a later bench. ``make
eco-bench`` runs them on a copy of the revision B bench under
``build/eco_bench``. ``ECO_RTL`` selects the RTL (``eco_b`` by default,
``eco_a`` for RTL A + a, ``A`` for the frozen RTL), and ``ECO_TEST=all`` adds
the twelve sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - ``late_codewords``
     - The first burst of every port ends with its grant closing at a slot
       boundary. On even ports the last codeword's last bit is the first or
       the last bit of the first tail word, which is word 0 of the next slot
       (late). On odd ports it is the first or the last bit of the last word
       in the grant (not late). The last codeword is clean, corrected,
       uncorrectable or shortened and corrected, and an in-time codeword goes
       ahead of it. Then every port gets a late codeword whose grant closes
       before a random block of it, or a cut one behind a late one, and an
       in-time burst after a reopened grant. The bench checks that the
       model's late count per port is the one planned, and reads the low
       half of every counter back.
   * - ``ignore_hints``
     - Four ports of slice 1 and four of slice 2 send long bursts, kept
       going with codewords of at most four errors and four hints, whose
       verdict and payload do not depend on the hints. Slice 1's register
       0x004 is written with 1, ``FFFFFFFE`` and ``80000001``, after a ring
       reset with 1, and after a core reset with 0. Slice 2 keeps 0. Every
       write is sent while two codewords of each port are on their way: one
       with 20 hints on changed symbols and 4 errors, corrected only with the
       hints, and one with 9 hints on unchanged symbols and 13 errors,
       corrected only without them. Both must end
       after the frame has returned and take the new value, and both leave
       the stream before the next write is sent. The same pair follows a
       ring reset with the bit set (the register must read 0 and the hints
       are used), and a core reset with the bit set, right after the release
       (hints ignored). The counters of the eight ports are read back before
       the core reset.

The register's bits 31:1 are checked for readback and, through the values
above, for no effect on the decoder.

Results
~~~~~~~

All runs used the four-state simulator with the bench and patches of
defee86, seed 1.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - RTL A (frozen)
     - RTL A + a
     - RTL A + a + b
   * - ``late_codewords``
     - fail, 956 block mismatches
     - pass
     - pass
   * - ``ignore_hints``
     - fail, 1,080 block mismatches and 4 counters
     - fail, as on A
     - pass
   * - ``grants``
     - fail, 2,781 block mismatches
     - not run
     - pass
   * - ``delimiters``
     - fail, 216 block mismatches
     - not run
     - pass
   * - the other ten sign-off runs
     - pass
     - not run
     - pass

On the frozen RTL ``late_codewords`` first fails at core cycle 1211 on port
14, codeword 1, the late shortened codeword at the slot boundary, which
leaves with header 10 for 00. ``ignore_hints`` first fails at cycle 1974 on port 14,
codeword 4, the codeword that needs its hints, sent right after the bit was
set. It is corrected where the model has it uncorrectable. Counter 1 of ports
9, 11, 12 and 14 then reads 33 symbols too many (port 9: 210 for 177).
``grants`` and ``delimiters`` fail only on their late codewords, whose
headers revision B changes.

On RTL A + a + b both ECO runs also pass with ``+seed=2`` to ``6``. A copy of
that RTL whose settings capture takes bit 13 as 0 in its first capture after
a core reset fails ``ignore_hints`` with 216 block mismatches, from port 9's
codeword 30 at cycle 25043, which is the first codeword after the release.
These extra runs were made by hand, on copies built as ``make eco-bench``
builds them.

Not covered in revision B
~~~~~~~~~~~~~~~~~~~~~~~~~

* When a change of the bit takes effect between a codeword's end and its
  load into an engine. The codewords on their way at a write have the same
  verdict either way, so the runs show only that a codeword ending after the
  frame returned takes the new value and that one that has left the stream
  before the write was sent kept the old one. A codeword waiting in the
  queue, and one already in an engine, are not checked.
* Late codewords sent past the engines by the backlog limit, which leave with
  error headers in both revisions.
* Slot positions are exact on a port's first burst only, so the later late
  codewords lie anywhere in a slot.
* Verilator, the netlists of the ECOs and the sign-off command's own bench
  check were not run on revision B.
