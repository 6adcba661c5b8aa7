Design review
=============

The plan was reviewed against the requirements before design work began. Each
finding below came with a concrete case that fails, and the plan was changed
or the case answered. A second review of the changed plan found five more
cases (S1 to S5), which the design now handles as stated in the
specification. Every serious finding is covered by a testbench run or a flow
run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The Chien root count is final only after all 255 positions, but the
       first block was sent before that. A codeword with 17 errors gets a
       degree-16 locator with too few roots and left with good headers.
     - serious
     - Output waits for the verdict. Error values go to a correction list
       per codeword, and the latency chain was counted again stage by stage
       against the 81 cycles.
     - testbench ``miscorrect``, and the latency figure of ``sustained``
   * - R2
     - Output in global order. Two codeword ends in one slot, or short slots
       at grant ends, put a codeword behind another's 27 blocks, 97 to 106
       cycles after its last word.
     - serious
     - Order is kept only within a port, and a newly ready codeword's first
       block goes ahead of blocks already streaming.
     - testbench ``sustained`` (latency at most 81) and ``shortened_eob``
       (codeword ends on several ports within a few cycles, short slots on
       pairs of ports)
   * - R3
     - A solver of 49 elements holds a degree-16 locator only. One erased
       block plus eight errors needs degree 17, and erasures reach degree 32.
     - serious
     - Solver sized for a degree-32 locator and a degree-31 evaluator (65
       elements), Chien search and Forney alike.
     - testbench ``extremes`` (``2e+r = 32`` at both ends and mixed), and
       placed timing of the solver in the slice's flow run
   * - R4
     - Erasure hints. A symbol shared by two adjacent hinted blocks was
       listed twice (a double root, so Forney divides by zero), and four
       header errors gave 36 hints and rejected a correctable codeword.
     - serious
     - Each hinted block now marks one symbol only (S1), so positions are
       distinct and at most 27. Parity blocks give no hints. One
       ``use_hints`` control gates every hint.
     - testbench ``extremes`` (adjacent bad headers, 27 hints, parity header
       errors)
   * - R5
     - A burst ended only at its end-of-burst delimiter. A codeword starting
       at the last in-grant bit pushes the delimiter past a 32-word tail, a
       corrupted delimiter leaves the port locked, and a shortened last
       codeword never completes.
     - serious
     - Tail of 33 words. A burst also ends when its tail ends, an open
       codeword then leaves cut and uncorrectable with ``mac_eop``, and the
       port returns to search.
     - testbench ``delimiters`` (missing and damaged delimiter, codeword from
       the last in-grant bit, next burst found) and ``grants`` (cut at the
       tail's end)
   * - R6
     - A grant closing after word 0 fills one slot with tail words and opens
       a short second one, so a new grant soon after finds no slot and loses
       up to 30 words. Slot release had about four cycles of margin.
     - serious
     - A slot that is not ready keeps taking words, those of a new grant
       included, a slot is freed when its last word leaves its bank, and the
       write queue depth is derived from the worst case.
     - testbench ``grants`` at full load on all ports (line rate 100%)
   * - R7
     - ECO (b) needs a new crossing. A synchronizer per bit is a non-scan
       flop, but flops added by an ECO must join existing scan chains.
     - minor, serious at ECO time
     - Ring settings cross as one held word with a synchronized toggle into
       ordinary scan flops, with a spare settings word. Spare cells sit at
       dispatch and at the solver's start.
     - flow run of ECO (b): crossing and scan chain checks on revision B
   * - R8
     - The stage budget of 650 ps left out clock-to-output and setup, which
       leave about 550 ps.
     - minor
     - Budget restated, and the solver is planned against it.
     - flow runs: placed timing at the slow corner
   * - R9
     - A 128-bit window misses a delimiter that starts at bit 63 of a word.
     - minor
     - 129-bit window.
     - testbench ``delimiters`` (every bit offset)
   * - R10
     - The outline estimates were off. The staging is mostly flops (about
       0.18 um² a cell), the slice estimate gave 50.6% rather than 56%, and
       the macros have all their pins on one edge.
     - minor
     - Outlines derived from the first synthesis's counts with the kit's
       cell areas, with a logic gap on each macro's pin side.
     - flow runs: utilization check at placement, per level
   * - R11
     - Port budgets timed from an ideal clock at the pin give -171 ps at the
       MAC outputs and 144 ps of hold on every PHY input.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at each
       level's registers, so the tree's latency cancels, and port registers
       are held within 30 ps of that mean.
     - flow runs: port skew and port budgets at every corner
   * - S1
     - Erasing all nine symbols of a block with a bad header. Three such
       blocks and three symbol errors need ``27 + 6 > 32``, so at a bit error
       rate of 1e-3 about 30 codewords a second per port are lost that could
       be corrected.
     - serious
     - A bad header erases only the symbol that holds its transcoded header
       bit.
     - testbench ``extremes`` (up to 27 erasures with errors, adjacent bad
       headers)
   * - S2
     - Searching for the end-of-burst delimiter at all 64 offsets after lock.
       With threshold 8, payload matches it about once a second per port and
       ends the burst early.
     - serious
     - Accept it only at the locked offset, in the block after a codeword's
       fourth parity block, with its own lower threshold (default 3).
     - testbench ``delimiters`` and ``shortened_eob``
   * - S3
     - The last block of a codeword that ends in a slot's final 66 bits
       leaves before the delimiter that follows it is seen, so about 3% of
       bursts end without ``mac_eop``.
     - serious
     - Hold back each codeword's last data block until the next 66 bits have
       been seen or the tail has ended.
     - testbench ``shortened_eob`` (a codeword whose last bit ends a slot)
   * - S4
     - With one engine and every codeword errored, 288 engine cycles are
       needed per 268, and the 16 buffer slots are full after about nine
       rotations.
     - serious
     - Backlog limit. Above it an errored codeword skips the engines, leaves
       with error headers and is counted as uncorrectable.
     - testbench ``extremes`` (backlog limit 0 sends every errored codeword
       past the engines)
   * - S5
     - Interleaved output. Two codewords of one port follow each other, and
       the second waits behind the first one's blocks, which alternate with
       another port's, until 94 cycles.
     - serious
     - After the first blocks, the oldest started codeword keeps the stream
       until it is finished.
     - testbench ``sustained`` (latency at most 81) and ``shortened_eob``
       (codeword ends within a few cycles)

Review of the staging-chosen slot stream
----------------------------------------

The change of the staging-slice link (the staging picks each next slot and
announces it, for the one-cycle swap) was reviewed in the same way together
with the change of the slice's back end. The findings on the link are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N1
     - The link and back-end changes edit the same sections (Throughput,
       Concurrent requests, register 0x010, Status of the figures), and
       text of the old request link survives in one of them.
     - serious
     - The link's text replaces every mention of requests and credits in
       the sections it owns. The two changes are merged into one text, and
       the merged sections are checked for "request" and "credit".
     - reading of the merged documents
   * - N2
     - Ports X, Y, X in consecutive slots with Y's slot of one to three
       words. X's syndromes are read before Y's swap writes them back, so
       the SRAM word is stale.
     - serious
     - Such a read always lands in the cycle of that swap, and the landing
       register then takes the accumulator instead of the SRAM's output.
       The rule covers every slot length.
     - receive unit testbench (ports 0, 1, 0 with port 1's slot of 1 to
       4 words; the cases of 1 to 3 words fail without the bypass)
   * - N3
     - A grant that falls and rises between two words, and the same at a
       slot boundary: close and open at one index, or a tail end that no
       slot can carry.
     - serious
     - Every slot position keeps its own tail and tail-end flags, so a
       close and an open between two words mark the word before the open as
       the end of an empty tail. A slot that holds the port's last word
       becomes ready only once the port's next word or tail end is known, so
       the end of an empty tail goes into it.
     - staging unit testbench (port 9: the grant falls after the word that
       fills a slot and rises before the next), not at the pins
   * - N4
     - The tail ends by its timeout after its last word filled a slot that
       the stream already took. No slot carries the end, and the cut
       codeword keeps its buffer slot until the next grant.
     - serious
     - Fixed by the same hold as N3, and the slot is then marked with the
       tail end by the timeout.
     - staging unit testbench (port 10: the PHY stops after the word that
       fills a slot and the tail times out), not at the pins
   * - N5
     - Words queued for a slot when it is frozen have no stated place.
     - minor
     - An offered slot takes no more words, and they go to the port's other
       slot, which is free then because a port offers one slot at a time,
       the older first.
     - testbench ``short_grants`` and ``grants`` (no word lost, order
       checked per port)
   * - N6
     - A grant that reopens inside its tail can seal a slot while the
       port's other slot waits, and at full load words are lost. The
       requirement gives no grant pattern.
     - serious
     - Every slot position keeps a tail flag and a tail-end flag, which the
       link sends with each word, so a slot takes any number of closes and
       opens. A new grant's first word takes the position of its line-rate
       word time, so a slot seals early only when the other slot is free or
       32 word times have passed, and at line rate no word waits longer
       than behind a full slot (specification, section Slot release). No
       grant condition is needed. Every tail end, also one with no word of
       its own or carried by a reopen word that seals a slot, goes to the
       slot that holds the port's last word, which is not offered before
       that end is known. The flags take the staging over its utilization
       target, an item that the specification keeps open (section Status
       of the figures).
     - testbench ``grant_reopen``, ``timeout_end``, ``tail_cycle_299``,
       ``reopen_late_tail``, ``silent_end``, ``queued_end`` and
       ``reopen_twice``; staging unit testbench (each word's flags and
       position)
   * - N7
     - The staging's root gate enable leaves out tail words and the first
       word of a grant.
     - minor
     - The enable already covers a port in its tail, and the intake and
       queue entries run from the ungated clock. The clocking table now
       says so.
     - testbench ``grants`` and ``idle``
   * - N8
     - A MAC stage gate enabled by the stream's valid alone never captures
       its fall.
     - serious
     - The enable also holds the stage's own valid, as in the RTL. The
       clocking table now says so.
     - every testbench run (a repeated block is a mismatch)
   * - N24
     - Wording: bank reads every fourth cycle, "stream is idle", the
       pick and the take.
     - note
     - Reworded in Scheduler, Throughput and Staging-slice link.
     - none (wording)

The findings on the slice's back end, the top and the figures follow. Several
are not settled and stay open here and in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N9
     - The latency of a shortened or cut codeword is counted from its end
       delimiter or tail end, not from its last word as the requirement
       says. With the delimiter in the next slot that is several hundred
       cycles.
     - serious
     - Not changed. The codeword can only be closed once the delimiter is
       accepted. The interface states the start point as a deviation to be
       agreed with the customer.
     - open (customer)
   * - N10
     - A shortened codeword through a free engine reaches about 84 cycles
       from its delimiter, and register 0x011 reads it 6 cycles low, so the
       latency goal can pass while the requirement fails.
     - serious
     - The interface now says where register 0x011 starts for a shortened
       codeword. The testbench measures latency at the MAC pins as well as
       through the register. The Chien search of a shortened codeword now
       skips its zero positions, which brings ``k`` data blocks to about
       ``58 + k`` cycles (derived, not measured at the pins).
     - testbench ``latency_order`` (pin bound per codeword); 24 to 26 data
       blocks stay up to three cycles over
   * - N11
     - A short or cut codeword behind an errored codeword of its port
       misses 81 cycles in ordinary traffic (up to ``108 + w``).
     - serious
     - No output order can meet it, since the stream carries one block a
       cycle and a port's blocks leave in order. Derived in section Latency
       and left to the customer.
     - testbench ``latency_order`` (listed miss); open (customer)
   * - N12
     - Full codewords behind one: the gap can be 31 cycles, cut-ins are not
       bounded, and waits for a buffer macro are left out.
     - minor
     - The derivation in section Latency counts the cut-ins and the event
       gap. A directed case with 25 to 27 erasures and the earlier codeword
       ending in bit 0 of a word was not written.
     - open
   * - N13
     - A receive-side erasure write meeting a load of 25 to 27 erasures,
       or two engines loading together, gives 82 cycles.
     - serious
     - Stated in section Latency as the known excess (one engine is built).
       The order of the erasure SRAM's users is given in Dispatch and
       engines.
     - open (82 cycles in that case)
   * - N14
     - The output order is stated differently in three sections and is off
       by one at the deadline.
     - minor
     - Rewritten once, as built: first blocks within their deadline in
       record order, then late ones, then the started codeword with the
       fewest blocks left.
     - back-end unit testbench, testbench ``opening_alike``
   * - N15
     - That a first block at its deadline never waits for a buffer macro
       is not shown.
     - minor
     - Three-word write queues per macro, and a check in every cycle of
       the back-end unit testbench.
     - back-end unit testbench (never seen)
   * - N16
     - The buffer slot count adds up to 17, leaves out rebuild jobs, the
       output's share and held-back codewords, and a codeword that finds no
       slot has no stated outcome.
     - serious
     - Section Buffer slots and the backlog limit counts every holder. A
       codeword that finds no slot is lost and is a sizing fault. A skip by
       the limit starts load shedding, under which no decided codeword waits
       behind an undecided one of its port, and the overload of one-block
       bursts on every port is shown to leave a slot free. Decided codewords
       that wait only for the stream are measured, not bounded. The buffer
       now keeps 24 records over 36 half slots, so one-block bursts below
       the limit are held with every codeword corrected (measured).
     - testbench ``backlog``, ``opening_alike``, ``sustained``,
       ``short_overload``, ``mixed_overload``, ``follow_slots`` and
       ``follow_corrected``
   * - N17
     - The throughput table used 268/264 the wrong way round and a 34-cycle
       turn.
     - minor
     - Recomputed for the 33-cycle turn.
     - none (arithmetic)
   * - N18
     - With shortened codewords a slice can end more than eight codewords
       a rotation, and the event queues and the counter unit may then fill.
     - serious
     - The queues are gone. Every event is added to its port's pending
       counts in flops in the cycle after it arrives, and a sweep folds the
       counts into the SRAM. Section Top derives the event rate and shows
       that a count gathers at most 68 events of a port, against the 127 it
       holds.
     - testbench ``counter_rate``
   * - N19
     - The counter pipeline may read and write its single-port SRAM in the
       same cycle.
     - minor
     - Not traced in this pass. The counter runs of the testbench read back
       every counter that they move.
     - testbench ``ring_counters``, ``mpcp``, ``extremes``; open as a
       derivation
   * - N20
     - The three-job rebuild limit sends shortened codewords past decoding,
       and the rebuild's length is not given.
     - minor
     - The rebuild holds six jobs and hands one off every six cycles. Section
       Latency shows that at most five are held when a delimiter arrives, so
       no shortened codeword is closed as cut, and it gives the wait of up
       to 30 cycles behind earlier jobs.
     - testbench ``rebuild_load``
   * - N21
     - The backlog limit written while codewords wait, its read-back above
       the reset value, and ties between engines are not stated.
     - minor
     - The limit in force is at most the reset value, and the interface
       gives the read-back. The other cases are not yet stated.
     - testbench ``extremes`` (limit 0); partly open
   * - N22
     - That the output needs at most three correction lists per engine is
       not derived.
     - minor
     - Not changed in this pass.
     - open
   * - N23
     - The reset of one clock domain leaves settings and status words in
       states the interface does not give.
     - minor
     - Section Reset of one domain alone of the interface gives the
       outcome of each reset for the settings, status figures and
       counters. The minimum reset lengths are in section Resets.
     - testbench ``resets`` and ``reset_crossing``
   * - N25
     - 30 ps is 4% of the period, not 5%, and the link budgets add up to
       741 ps.
     - note
     - Corrected in section Clocking.
     - none (arithmetic)
   * - N26
     - The staging's utilization reads 56.1% in one place and 53.1% in
       another, and the slice's 134,988 cells lie above the 110,000 that the
       sign-off command is sized for.
     - note
     - The outlines are restated from the new layouts in section Status of
       the figures. The slice's whole sign-off run passed at that size.
     - sign-off run of the slice
