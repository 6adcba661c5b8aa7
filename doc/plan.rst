Gavial-FEC specification
========================

Gavial-FEC is the upstream FEC decoder of the OLT line card's 32 10G-EPON
ports. It takes each port's received bits from the PHY adapters as 64-bit
words on the core clock, finds the bursts, corrects their RS(255,223)
codewords (IEEE 802.3 Clause 76) for errors and erasures, and hands the
corrected 66-bit blocks to the MAC on four streams, one per group of eight
ports, with an MPCP time stamp per burst. It is built in ASAP7 for 1.35 GHz at
SS, 0.63 V, 100 C.

What the ports and registers do, the block and codeword format, the link
between the partitions, the resets and the outcome of colliding requests are
specified in Gavial-FEC interface. Here we describe how the design is built
and derive its sizes and margins.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 14 46

   * - Level
     - Module
     - Copies
     - Planned cells
     - SRAMs
   * - top
     - ``gavial_fec``
     - 1
     - 20,000
     - one 128x64 (error counters)
   * - staging
     - ``fec_staging``
     - 1
     - 30,000
     - sixteen 128x64 (slot banks)
   * - slice
     - ``fec_slice``
     - 4
     - 72,000
     - one 64x256 (partial syndromes), one 128x64 (erasure lists), two
       256x64 (codeword buffer)

The plan adds up to 338,000 cells and 33 SRAMs. The macros are
``fakeram7_128x64``, ``fakeram7_64x256`` and ``fakeram_256x64``, each behind a
wrapper (``fec_ram_128x64``, ``fec_ram_64x256``, ``fec_ram_256x64``). Their
Liberty views exist only for the typical corner, so every figure below that
rests on an SRAM's timing or power is an estimate, and the SRAMs carry a 10%
derate at every corner.

The slice is hardened once and placed four times. Its one size parameter is
``DECODE_ENGINES``, the number of decode engines per slice (planned 2,
accepted 1 to 2). It was set from the first synthesis to the value whose
slice count lies nearest 72,000.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned
     - First synthesis
   * - ``DECODE_ENGINES``
     - 2
     - 1
   * - slice cells
     - 72,000
     - 104,345 with one engine, 159,348 with two
   * - staging cells
     - 30,000
     - 40,189
   * - top cells (own logic)
     - 20,000
     - 6,146
   * - total cells
     - 338,000
     - 463,715 with one engine per slice

One engine was chosen because its slice count lies nearer 72,000. The
engine alone is about 43,000 cells. Later RTL grew the one-engine slice to
132,309 cells at synthesis (the shortened-codeword rebuild and the mask
store), and the staging to 43,950 (runs 01 to 06).


Data flow
---------

Data flows from the PHY pins on the south edge through the staging and the
slices to the MAC pins on the north edge.

Intake
~~~~~~

The staging captures a port's word when ``phy_valid`` is set and the port's
grant is open or its tail is running. The tail ends with its 33rd word or
in cycle 299 after the close (the close cycle counting as 0), whichever
comes first. Every PHY pin is registered in every cycle, with no
enable, so that the pins meet only register data pins. A cycle later the
registered valid and grant decide whether the word is captured, and a
captured word goes into one of three queue entries of its port, each under
its own clock gate, and from there into the port's current slot. Outside
grant and tail no entry is clocked.

Slot banks
~~~~~~~~~~

Each slice owns a group of four 128x64 banks for its eight ports, two slots
of 32 words per port. Word ``w`` of a slot is written to bank ``w mod 4`` at
address ``{port[2:0], slot, w[4:2]}`` through an 8-to-4 write crossbar per
group. The staging keeps for each slot its word count, the MPCP time of its
first word, whether that word's era follows the port's word before it, the
positions of its next two era steps and whether it holds a tail end, and
for each of its 32 positions
two flags: whether the word there is a tail word and whether a tail ended
with the position before. Positions follow time, so a new grant's first word
goes to the position of its line-rate word time counted from the slot's
first word, and a slot takes any number of closes and opens (see Slot
release). A new grant's first word seals a slot when the other slot is
free, unless the slot starts in a tail and has taken no new grant yet, or
when its position would lie past the slot's end. A slot is ready when it
is sealed, full or holds its port's tail end, once the tail end after its
last word is known. A port offers one slot at a time, the older first, and
a ready slot takes no more words. The port's next word seals it and goes to
the other slot, which is free then because a port offers the slot it fills
only once its other slot has been taken or is empty.

A slot that holds the port's last word waits because a tail can end right
after that word. The next word may be the reopen word of a grant that closed
after it, a reopened grant may close again before its first word, or the
tail may end by its 300-cycle timeout with no word after it. In each case
the tail end belongs to that slot, and a slot already taken could no longer
record it. An end with no word of its own is kept with the newest queued
word, or goes to the held slot at once when the queue is empty. It is
written with the next position's flags, or kept with the slot when it
follows the slot's last word. At line rate the hold delays a full slot by
one word. At a bank a read always wins, and a write waits in its port's
queue. Each bank serves the ports that target it in round-robin order.

Scheduler
~~~~~~~~~

The staging picks the slots. Each group has a round-robin chooser over its
eight ports, which looks at the ports' registered ready flags when no chosen
slot waits to start and no read is due after the present cycle. That is the
cycle in which the read of a slot's last word is issued, and every cycle
that issues no read while nothing waits. The chooser picks the next port
after the last one picked that has a ready slot, and a port has at most one
ready slot. In the next cycle the staging takes the
chosen slot: it is frozen, its first-word time and whether a tail ends
with its last word are copied into one of two entries that travel with the
stream, its era steps into a copy in its port, and its port is registered
for ``stg_next_port``. Each word's two flags and whether it is an era step
are read from its port a cycle after the word's bank read is issued.
Its first word is read in the cycle after that. A slot that was ready when
the last read of the slot before it was issued therefore follows that slot's
last word after exactly one idle cycle, whatever the length of either slot.
A slot that becomes ready in the cycle of the take waits for the next slot's
last read.

The slice learns the next port from the announcement, four cycles before
the slot's first word reaches its input register. It queues at most two
announcements and takes the oldest one whose first word has not arrived as
the next port of its receive units. The port state (lock and block pointer,
burst state with codeword position, buffer slot, pending erasure positions
and burst stamp, gearbox residue, and the last two words for the
correlators) lives in eight-entry register arrays, and each unit swaps it in
the idle cycle before the next slot's first word at its own stage. The
partial syndromes of a port (32 bytes) live in the 64x256, which is read for
the next port before its swap and written back when the port leaves the
accumulator. When the next slot belongs to the same port, the state and
syndromes stay in the working registers and the SRAM is not touched.

The table follows a swap from the issue of slot N's last read (cycle 0) to
slot N+1's first syndrome update.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Staging
     - Slice
   * - 0
     - issues the read of N's last word, the chooser picks N+1
     -
   * - 1
     - takes N+1 (frozen, table copied), no read (the swap cycle at the
       banks)
     -
   * - 2
     - issues the read of N+1's word 0, ``stg_next_valid`` at the pins
     -
   * - 3
     -
     - announcement in the input register
   * - 4
     - N's last word at the pins
     - N+1 is the next port when N's first word came in cycle 3 or earlier,
       else one cycle after that word; syndrome read for N+1 when N has
       three or more words
   * - 5
     -
     - N's last word in the input register; correlator history of N+1
       loaded; syndrome read when N has two words
   * - 6
     - N+1's word 0 at the pins
     - idle cycle at the input register; syndrome read when N has one word
   * - 7
     -
     - N+1's word 0 in the input register; lock and pointer swap at the cut
       stage
   * - 8
     -
     - burst state and gearbox residue swap at the block stage
   * - 9
     -
     - syndrome swap: N's accumulator written back, N+1's loaded from the
       landing register
   * - 10
     -
     - N+1's first syndrome update

In the idle cycle the correlators count the window over the last two words
of N+1's port, which ends with the first bit of N+1's word 0, so that port's
history must be loaded in cycle 5. After a slot of one word N+1 is the next
port only from cycle 6. The delimiter unit therefore keeps a copy of the
second queued announcement, and when a slot's first word is also its last
it loads that port's history with the word.

The syndrome SRAM is single-ported, and the swap both writes the leaving
port back and empties the landing register. The read for the next port is
therefore issued in the first cycle in which that port is known, the SRAM is
not being written and the landing register is empty or is emptied by a swap
in the following cycle. Its data lands two cycles later.

* After a slot N of three or more words, the read goes in cycle 4 and lands
  in cycle 6. With four words, N's own swap takes the SRAM in cycle 4 and the
  read goes in cycle 5.
* After a slot of two words the read goes in cycle 5, the cycle before N's
  swap, and lands in cycle 7.
* After a slot of one word, N+1 is known in cycle 6. N's swap in cycle 7
  empties the landing register, so the read goes in cycle 6 and lands in
  cycle 8, one cycle before it is needed.
* The read may come before the write-back of the same port. This happens
  when N+1 has the port of N-1 and N has one to three words, since N's swap
  in cycle ``8 - c`` (for ``c`` words) writes that port back after the read.
  The read then always lands in the cycle of that swap, because the landing
  register must be emptied by it. In that cycle the landing register takes
  the accumulator, which holds the port's final syndromes, and the SRAM's
  output is dropped.

A slot that the chooser picks from an idle stream is announced in the same
way, four cycles before its first word, and its read lands by the same
cycle. When the receive clock was stopped, the slice takes the announcement
one cycle late from its ungated copy, and the read still lands in the cycle
before the swap.

Delimiter search and block lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a port searches, correlators compare the burst delimiter with a
129-bit window (the last two words and the first bit of the next) at all 64
bit offsets every cycle. A Hamming distance at or below the burst threshold
locks the port at that offset, the lowest offset when several match. From
then on the aligner cuts 66-bit blocks at the locked offset, and a single
66-bit correlator checks for the end-of-burst delimiter at the locked offset
only, in the block after a codeword's fourth parity block or after what
could be the fourth parity block of a shortened codeword (block position 5
onward), against the lower end threshold. A burst also ends when its tail ends. An open codeword is
then cut, and the port returns to search. The popcounts of the correlators
are pipelined over two stages.

Accepting the end delimiter only there matters. With threshold 8 at all 64
offsets, payload matches it about once a second per port. At one offset, 27
block positions per codeword and threshold 3, a false match comes about once
in 10^7 seconds per port.

Each port counts its words seen up to two, and a window is counted only
when both of its full words are among them. Reset and the word that ends a
port's tail clear the count, so the window starts again with the first word
captured after the tail and never spans a tail's end.

Transcode, syndromes and erasure hints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gearbox repacks the 65-bit transcoded blocks into the 28 payload words of
the codeword, which go to the codeword buffer. The syndrome unit updates all
32 syndromes with eight symbols a cycle. A data block with an invalid header
erases one symbol, the one that holds its transcoded header bit, and that
position is written to the codeword's erasure list in the 128x64 (four words
of eight positions per buffer slot). Because a block marks only its own header
symbol, positions are distinct and a codeword has at most 27 of them.

Erasing the whole block would be wrong. At a bit error rate of 1e-3, three
blocks with a bad header and three symbol errors occur in about 30 codewords a
second per port, and nine erasures per block make that ``27 + 6 > 32``, so
correctable codewords would be lost. With one erasure per block the same case
needs ``3 + 6``.

A shortened codeword is recognized only when the end delimiter follows its
fourth parity block. Until then every block of an open codeword is taken by
its position, so the parity blocks of a shortened codeword pass as data
blocks. At the delimiter a separate unit rebuilds the syndromes from the
port's running syndromes, the last four groups fed and the gearbox residue,
and the hints of the last four blocks are dropped from the erasure count.

Codeword buffer
~~~~~~~~~~~~~~~

The buffer has 36 half slots of 14 words in the two 256x64, interleaved by
word. Half ``h`` takes rows ``7 h`` to ``7 h + 6`` of both macros, 252 of
each macro's 256 rows. A codeword is tracked by one of 24 records, whose
number is also its engine tag and names its erasure words. It takes a
record and two half slots at its first data block, the lower half for words
0 to 13 and the upper for words 14 to 27, so word ``j`` lies in macro
``j mod 2`` at row ``7 h + (j mod 14) / 2`` of its half. A full codeword has
28 payload words and fills both halves.

A shortened codeword of ``k`` data blocks writes its parity blocks as words
``k`` to ``k + 3`` and then word ``k`` again, and a cut codeword ends with
its last partial word. Neither writes a word after its record, and neither
reads a word above its block count. When the last word written by the
record is word 13 or lower, the upper half goes back a cycle after the
record, so a one-block codeword holds one half from then on. Parity words
left in that half are never read, and the write queues keep any still on
their way ahead of the next owner's words. The record and the other halves
are freed when the last block has left. A new codeword needs a free record
and two halves. The output picks the lowest and the highest free half a
cycle ahead, from registers, and a half that comes back is offered from the
cycle after.

The write stream and the read stream each find a free macro every cycle. A
read always goes first, and a write that meets one waits in its macro's
queue of three words. A stream block does not read a macro whose queue would
then hold two words, so only first blocks, which read both macros, take a
queue past one word.

The output stage keeps each record's two half bases in registers, written
when the record is taken (``7 h`` for the lower half, and ``7 h - 7`` modulo
256 for the upper one, so that every word adds ``j[4:1]``). The write side
forms the address in its input register from the record's base, and a word
that comes in its record's alloc cycle takes the bases being handed out. The
read side sums each record's address from that record's own registers beside
the arbitration and selects it with the winner.

We split records from storage for one-block bursts back to back on every port
with one burst in five or six errored (``follow_slots``). With 18 slots of 28
words, each held by one codeword from its first word to its last block, a
slice at its peaks held about nine slots for codewords not yet recorded
(being received, or ended in a port's staging slot and waiting 231 cycles
for that port's next one), two for undecided codewords and seven for decided
ones behind them. The output then sent correctable codewords past the
engine to free slots, 54 of 1,280 errored codewords and 21 of 1,068 on seed
1 (RTL of 60d9349). With records and half slots the same run sends none past
the engine and loses none, and ``follow_corrected`` passes. At the fullest,
a probe outside the repository saw a slice hold 19 records and 29 half slots
(10 not yet recorded, 2 undecided and 7 decided), with room for three more
codewords. Full codewords still take two halves each, so with full codewords
only, the buffer holds 18 codewords as before.

Dispatch and engines
~~~~~~~~~~~~~~~~~~~~

A codeword whose syndromes are all zero bypasses the engines. Any other goes
through a start register to a ready engine, the one with fewer codewords in
flight (a list still held by the output counts), with its syndromes and
the erasure words read from the 128x64 (one word per eight erasures). An
errored codeword that finds the start register taken waits in a queue of
records, and its syndromes are saved in the 128x64 meanwhile. The erasure
words of record ``r`` are words ``4 r`` to ``4 r + 3`` (words 0 to 95). The
syndrome words of the codeword in entry ``q`` of the wait queue, which has
eight entries, are words ``96 + 4 q`` to ``99 + 4 q``. At most four
codewords wait, so an entry is saved again only after its load has finished.
The receive side's erasure writes always go first at that SRAM. An engine is a
reformulated inversionless Berlekamp-Massey solver (32 iterations, one per
cycle, the erasure locator folded in first) followed by a Chien search and
Forney evaluator that take eight positions a cycle in transmission order.
A shortened codeword of ``k`` data blocks is searched in groups 0 to ``k``
and 27 to 31 only, because its positions in between are zeros. The search
jumps from group ``k`` to group 27 from a copy of the polynomials stepped to
group 27 at the load (520 flops and 65 constant multipliers an engine), so
it takes ``k + 6`` cycles against 32, and the lanes of groups ``k`` and 27
that hold zeros are not counted, so a root there leaves the codeword
uncorrectable. The block count travels with the codeword from the dispatch.
With erasures the errata locator reaches degree 32, so the solver has 65
processing elements (a degree-32 locator and a degree-31 evaluator) and the
search is sized alike. The two stages are pipelined, so an engine takes an
errored codeword every 33 cycles, the solver's turn, because a waiting
codeword is loaded in its predecessor's hand-off cycle. Error values go to
one of four correction lists per engine, because the verdict is known only
after all 255 positions and the output may still hold three earlier lists.

A hand-off takes the lowest-numbered free list. The output frees lists in
any order, so the engine keeps a queue of list numbers in hand-off order and
shows the results, with their first masks, from its head. Results therefore
leave in the search's order, and the search waits for a list only when all
four are held. The lists were first filled in turn, and then the search also
waited whenever the next list in turn was held. In ``sustained`` (seed 1,
commit 6acf107) a codeword waited five cycles in this way, for a list whose
codeword's stream the output had passed over for 150 cycles, while two other
lists were free, and it reached 83 cycles.

Errored codewords wait for an engine in arrival order. An errored codeword
that ends is over the backlog when the number waiting, the start register
included, has reached the backlog limit, or when the buffer has room for
fewer than two new codewords (a record and two half slots each) and at least
one codeword waits. It then takes the place of the oldest waiting codeword
whose syndromes are already stored in the 128x64,
other than the one next in line for an engine. That codeword leaves the queue,
skips the engines, leaves with error headers and is counted as uncorrectable,
and the new codeword joins the end of the queue. Only when there is no such
codeword (a limit of 0 or 1, all waiting codewords in the start register or
still being saved) does the new codeword skip. Skipping the oldest rather than
the newest matters for the buffer slots, because a skipped codeword must still
wait for every earlier codeword of its port. The newest one usually has an
earlier codeword of its port in the queue and would hold its slot for as long,
while the oldest one waits at most for the codewords in the start register and
the engine (section Buffer slots and the backlog limit).

The free-slot condition acts before the receive side runs out of slots,
which it cannot wait for. A skip frees nothing while the skipped codeword
waits for an earlier one of its port, so a skip by the limit (with a limit
of 2 or more) also starts shedding: every errored codeword that ends skips,
the queue is dropped from its head one codeword a cycle, and the output
sends ahead every undecided codeword with a later one of its port behind
it, until no codeword waits and every recorded codeword has its verdict
(section Buffer slots and the backlog limit).

At any waiting count the output also sends ahead an undecided codeword that
holds enough decided codewords of its port behind it (section Buffer slots
and the backlog limit). The dispatch drops such a codeword from the queue
when it reaches the head, instead of loading it. Whether the head was sent
ahead is read from a flag registered from the head's slot, and the flag is
trusted only when the head entry has not changed since it was taken, so
that the pop decision starts from flops. A sent-ahead codeword popped in
the cycle after a change takes an engine turn, and its result is discarded.

No other condition sends an errored codeword past the engines. The receive
side's syndrome rebuild holds six shortened codewords, more than any traffic
brings (section Latency), so none is closed as cut for want of a place.

The limit in force is the register's value, but at most the reset value,
which is 4 with one engine and 2 with two. A codeword that waits beyond the
start register needs a save buffer entry until its four syndrome words are
in the 128x64, so the save buffer has one entry for every codeword that can
wait there, three with one engine (and two, the least it needs, with two).
The buffer therefore never fills below the limit, however closely codeword
ends follow each other and however long the receive side's erasure writes
hold the SRAM. A codeword that is dropped from the queue while its save is
still under way gives up its entry at once, and a codeword enters the start
register only after its save has finished.

The backlog decision is made in the cycle after a codeword's end pulse, from
the waiting count and the limit of that cycle, before that cycle's changes
(a codeword that the engine takes in that cycle still counts). The limit
register reads back the value written. A changed limit applies from the next
decision, and codewords already waiting stay in line even above a lowered
limit. With a limit of 0 every new errored codeword skips and the waiting
ones stay, and with a limit of 1 the new one skips because no codeword waits
behind the start register. Of two ready engines the one with fewer
codewords in flight takes the codeword, the lower engine among equals.

The output holds at most three of an engine's four correction lists. A list
is freed when its codeword's last block has been read, at once for an
uncorrectable codeword, and when the masks of a held-back last block have
been copied out. A verdict that finds three lists held waits in the engine's
result register, and the engine takes no new codeword until its result is
taken. That happens only when three corrected codewords of this engine are
still leaving, so the codeword that then waits is not one with an engine
free. The engines' clock gates stay open while a list is held.

Correction and output
~~~~~~~~~~~~~~~~~~~~~

A codeword is ready once its verdict is known, or at once when it bypassed
the engines. The output stage reads the buffer one word ahead, XORs in the
correction mask, regroups 65-bit blocks, restores the sync headers, selects
error headers for an uncorrectable codeword and drops the parity. Order is
kept within a port only, and only the oldest codeword of a port (its head)
may send. The stream takes one block a cycle, chosen in this order:

1. The first block of a ready head. Heads recorded at most 71 cycles before
   (the record cycle counting as 0) go first, since their first block can
   still reach the output register within 81 cycles of a full codeword's
   last word, and the later ones follow. Within each group the one recorded
   first goes first. The order is kept in an age matrix written at the
   record, and a registered flag per slot marks a codeword late from cycle
   72 after its record. The record order is the end order of full codewords.
   A shortened codeword is recorded only after its rebuild, so against a
   full one that ended a few cycles after its delimiter it may come second.
2. The next block of a started codeword, the one with the fewest blocks
   left, the lower record among equals. The comparison is made from
   registered block counts and is one cycle old, which changes only the
   order.

The first rule keeps every first block inside the latency chain. The second
finishes first the codeword that frees its place in the buffer soonest, which keeps
the output's share of the buffer small (section Buffer slots and the
backlog limit). We also tried giving the stream first to a started codeword
that a later one of its port waits for. That made ``opening_alike`` lose 11
codewords for want of a slot, against 2 with the oldest started codeword
first and none with the fewest blocks left first, and it does not help the
latency case of section Latency, so the rule was dropped. A first block
reads both macros of the buffer, and each macro's write queue holds three
words, so a first block waits for a macro only when a queue already holds
two.

A port's codewords are linked in the order their buffer slots were taken,
which is the order in which they started. The record order can differ,
because a shortened codeword is recorded only after its rebuild, while a cut
codeword of its port right behind it is recorded as soon as its tail ends.
The receive side gives the port of a codeword with its slot's take, and the
output keeps the order of slot takes and the pairs of slots taken for one
port in two matrices of its own, both written at the take. It marks a
codeword that has ended but is not yet recorded, which it sees when the
receive side writes word ``k`` of a shortened codeword again after its
parity blocks went in as words ``k`` to ``k + 3``. A codeword is blocked
while a codeword of its own port taken before it carries the mark or is
recorded and not yet linked, and a blocked record stays unlinked. The block
is registered from the next state, so it lifts in the cycle after the
codeword ahead has been linked. Unlinked records are linked one a cycle in
the order their slots were taken, and only the oldest unlinked record of a
port can be unblocked. A record that is not blocked is linked in its record cycle, and a
relink due in that cycle waits for the next one.

The wait of a record ``R`` of port ``p`` follows from these rules. ``R``
waits only while an earlier codeword ``P`` of ``p`` is unrecorded or
unlinked. With ``P`` linked in cycle ``c``, ``R`` is chosen in ``c + 1`` and
linked in ``c + 2``. It comes later only by one cycle for each of the ``n``
codewords of other ports linked in between. These are held records that
started before ``R`` and are chosen first, and records linked at once, each
of which makes a relink due in its cycle wait and keeps the blocks of its
cycle for one cycle more. Only one held record of each port is a candidate
at a time, so at most seven of the first kind are ahead of ``R`` at once.
Since a record that is not blocked is linked at once, every such wait starts
at a shortened codeword of ``p`` that waits for its rebuild. ``R`` therefore
waits at most until that rebuild and the jobs ahead of it are done (up to 30
cycles for five jobs, section Latency), and then ``2 + n`` cycles for itself
and for each held record of ``p`` between them. A record with nothing of its
port ahead is never blocked and is linked in its record cycle, so the
81-cycle bound does not depend on other ports. ``P``'s last block leaves in
``c + 1`` at the earliest, so with ``n = 0``, ``R`` still sends its first
block within two cycles of that block (section Latency). Otherwise it may
come up to ``n`` cycles later, and only when ``P`` has left before ``R`` is
linked.

Each codeword's last data block is held back until the 66 bits after the
codeword have been seen or the tail has ended, so that it can carry the
burst's end. The masks of a held-back last block are copied
into a store of one entry per port when its codeword's first block leaves,
so the engine's correction list is freed at once and never waits for the
codeword's end. Each engine has four correction lists, of which the output
may hold three.

The first block of a burst carries the burst stamp, computed from the
base time that the staging sends with the word at which the delimiter is
found and the delimiter's word position. The base is the slot's first-word
time in the era of the delimiter word, which the staging rebuilds from the
times of four eras that run on together (interface, section Time
reference).
Each codeword's late flag
travels with it to the header select, which is where the first ECO will act.

Top
~~~

The MPCP time counter runs on ``clk_ref``. A held copy crosses to
``clk_core`` by a toggle-qualified capture, with no acknowledge because the
copy changes at most once every 6.4 ns and is taken within three core cycles,
and goes to the staging. The register ring enters and leaves at the top and
passes the top node, the staging and slices 0 to 3. Four MAC stage registers,
each behind its own root gate, take each slice's stream to the north pins.

The error counters (32 ports, four 64-bit counters each, exactly the 128
words of the 128x64) are kept in two parts. Each counter has a pending count
in flops, which takes every event of its port in the cycle after the event
arrives, and the SRAM word holds the rest. A sweep visits the 128 counters in
turn, one slot of two cycles each, and folds every pending count that is not
zero into its word. The fold runs through a six-stage pipeline (issue, read,
landing, low half add, high half carry, write-back). It takes the pending
count in its read cycle and leaves zero, so an event of that cycle waits for
the next sweep. The two operations ahead of one in the add stage are not yet
written, so their results reach it through two bypass registers. The clear
after reset is the first sweep and writes each pending count over zero. A
ring access takes a slot ahead of the sweep. A read folds its counter's
pending count and returns the sum, and a clear drops it.

We size the pending counts from the highest event rate of legal traffic. A
slice sends at most one event in four cycles (Gavial-FEC interface, section
Events), so the four slices bring at most one event a cycle, and each event
moves at most three counters (0, 1 and 3, or 2 and 3). Legal traffic comes
close to this. In the overload of one-block bursts on every port (section
Throughput) each slice ends a codeword about every 7.5 cycles, so the four
bring an event about every 1.9 cycles, and codewords that waited in the
buffer leave at the event gap. The SRAM makes one read-modify-write every
second cycle, fewer than even one update per event at that rate, so no queue
in front of it could keep up. With the pending counts it only has to reach
every counter before its count overflows.

A pending count gathers the events from one visit's look-up to the next
visit's capture:

* A sweep is 128 slots of two cycles, 256 cycles.
* Each ring access takes a slot. The top node sends a request only after the
  answer to the one before has crossed back through its two-stage
  synchronizer, so requests are at least four ``clk_ring`` cycles (54 core
  cycles) apart and at most five fall into one sweep, 10 cycles.
* A visit looks its count up three cycles before it takes it.

A count therefore gathers the events of at most 269 cycles, at most 68 events
of one port at the event gap. Counters 0, 2 and 3 add at most 68 in that time
and counter 1 at most 2,176 (32 symbols an event). The pending counts are 7
bits wide (127) and 12 bits for counter 1 (4,095), 1,056 flops in all. They
hold 127 events of a port, 1.87 times the bound, so a sweep could take 239
cycles longer before a count overflowed. The unit's clock runs while any
pending count is not zero, at most one sweep after the last event.


Throughput
----------

A port delivers 10.3125 Gb/s, one 64-bit word every 8.38 core cycles or 32
words in 268 cycles. A slice serves eight slots of 32 words with one swap
cycle each, 264 cycles. The margin is four cycles a rotation (1.5%), so no
cycle beyond the swap may be lost between slots. The chooser at the end of
each slot and the announcement four cycles ahead of the first word hide the
slot read latency for every slot that was ready when the last read of the
slot before it was issued, short slots at a burst's end included. A slot
that becomes ready later is picked in the next cycle that no read is due
after, its first read is issued two cycles after the pick, and its first
word reaches the slice's input register five cycles after that read. Such a gap
follows an empty stream and is not counted in the slot gap figure (slice
register 0x010), which counts only gaps behind a slot that was ready in time.

A codeword is 2,046 bits, so a slice receives eight codewords in 268 cycles
and needs eight engine turns of 33 cycles (264 cycles) when all of them carry
errors. The requirement assumed 36 cycles a turn. A waiting codeword's
syndromes and erasure words are loaded into the start register while the
engine still works on its predecessor, which takes at most eight cycles, so
the turn stays 33 cycles whatever the erasure count.

.. list-table::
   :header-rows: 1
   :widths: 42 20 18 20

   * - Share of codewords with errors
     - Example
     - One engine
     - Two engines
   * - 18%
     - bit error rate 1e-4
     - 18%
     - 9%
   * - 87%
     - bit error rate 1e-3
     - 86%
     - 43%
   * - 100%
     - every codeword errored
     - 98.5%
     - 49%

The load is the share times ``8 * 33 / 268``. One engine holds line rate
with every full codeword errored, and a lasting backlog builds only when
codewords are shorter than full ones. A burst of one shortened codeword with
one data block is seven blocks on the line (delimiter, data block, four
parity blocks, end delimiter), about 60 cycles of a port, so eight such
ports end a codeword every 7.5 cycles against one engine turn of 33, an
overload of about 4.4 times. The testbench's ``backlog`` run (bursts of 2 to
4 codewords, 80% ending shortened, about one codeword in 31 cycles per
slice) overloads one engine by about 6%. In such an overload the waiting
count reaches the limit and the slice sheds load (section Buffer slots and
the backlog limit). Every errored codeword that ends skips and the waiting
ones are dropped until the engine has given its verdicts, and then the queue
fills again. ``backlog`` sends 260 of its 2,216 codewords past the engine
(seed 1), and ``short_overload`` 1,877 of 1,920. With the 36-cycle turn
of the requirement full codewords alone would overload one engine at 93%
errored codewords, which is the case the backlog limit was added for. Two
engines halve every load above.

In the overload of one-block bursts the four slices end a codeword about
every 1.9 cycles, more counter updates than the counter SRAM can make one at a
time, so the top gathers them in pending counts first (section Top).

.. list-table::
   :header-rows: 1
   :widths: 36 34 14 16

   * - Resource
     - Use per rotation
     - Cycles
     - Load
   * - slice input stream
     - 256 words and 8 swaps
     - 264 of 268
     - 98.5%
   * - slot bank (each)
     - 64 reads and 64 writes
     - 128 of 264
     - 49%
   * - syndrome 64x256
     - 8 reads and 8 write-backs
     - 16 of 264
     - 6%
   * - erasure 128x64
     - at most 32 erasure writes and reads each, 32 syndrome saves and loads
       each
     - 128 of 268
     - 48%
   * - codeword buffer 256x64 (each)
     - 112 writes and 112 reads
     - 224 of 268
     - 84%
   * - output stream
     - 216 blocks
     - 216 of 268
     - 81%
   * - error counter 128x64 (top)
     - one sweep of 128 read-modify-writes and five ring accesses, against
       the 508 cycles of events that the pending counts hold
     - 266 of 508
     - 52%

Within a slot a bank is read every fourth cycle, because the stream rotates
over the four banks. After a slot whose last word lies in bank 0 (1, 5, 9
and so on words), the next slot's word 0 reads bank 0 again two cycles
later. A bank therefore has a free cycle for writes in at least every second
cycle, and in three of four during a slot.

Write queue depth
~~~~~~~~~~~~~~~~~

In the worst case all eight ports of a group want the same bank at once. With
round-robin service and a read between writes, a port's head waits at most
16 cycles for its bank. A port's words are at least eight cycles apart, so at
most two more words arrive meanwhile. Three queue entries per port are
therefore enough. A word that arrives while all three are taken is dropped
and sets the port's overflow flag.

Buffer slots and the backlog limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A codeword holds a record and two half slots from its first data block to
its last block out, less the upper half after its record when it is short
(section Codeword buffer). The receive side takes them at every codeword's
first data block and cannot wait, so a codeword that finds none is lost.
Below, a slot is a record with two half slots, what a full codeword holds,
and the 36 halves make 18 such slots. The slots are held by:

* codewords being received, one per port, and shortened codewords closed but
  still waiting for their syndrome rebuild (up to six in its queue, section
  Latency, and one whose rebuilt syndromes are being taken)
* errored codewords waiting for an engine, the start register included, at
  most the backlog limit
* one codeword in each engine's solver and one in its Chien search
* codewords at the output: started ones with blocks left, ready heads not yet
  started, and codewords ready behind an earlier one of their port (a
  skipped codeword behind a waiting one included)
* a codeword whose last block is held back for its tail, until the port's
  next slot

With eight ports receiving, everything else must fit in ten slots whenever
a port starts a codeword.

We used to count a single codeword at the output, which gave ``11 + limit``.
The ``opening_alike`` run (seed 1) shows the output holding six. At core
cycle 1022 slice 1 held eight slots on the receive side, two in the engine
(slot 5 in the solver and slot 0 in the Chien search), four started
codewords with blocks left (slots 1, 2, 4 and 8 of local ports 4, 6, 0 and
7) and two ready codewords behind an earlier one of their port (slot 10
behind slot 1, slot 15 behind slot 5). No codeword waited for the engine.
Local port 2 started its second codeword in that cycle, found no free slot
and lost it, and slot 1 was freed two cycles later. Each of the four started
codewords had sent its first block on becoming ready and then waited while
the oldest started one kept the stream.

The output's share follows from the stream's backlog. The engine delays an
errored codeword by about 75 cycles, so codewords that ended that far apart
become ready together, and with every port's bursts opening at once the
backlog reached 79 blocks at 81% load. How many codewords hold a given
backlog depends on the order of service. At cycle 1022 the 69 blocks that the
started codewords and their followers still had to send would fit in three
codewords if the shortest were served first, against the five that held them.
The second arbitration rule serves the codeword with the fewest blocks left.

At the sustained load of one engine (full codewords, 93% of them errored,
the ``sustained`` run) the waiting codewords are the large term. At the
moment a port starts a codeword the slots go to:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Holder
     - One engine
     - Two engines
   * - codewords being received, one per port
     - 8
     - 8
   * - solvers and Chien searches
     - 2
     - 4
   * - waiting codewords, start register included
     - 4
     - 2
   * - one codeword streaming out
     - 1
     - 1
   * - a last block held back for its tail
     - 1
     - 1
   * - free, so that the free-slot condition does not act
     - 2
     - 2
   * - total
     - 18
     - 18

A port whose last block is held for its tail has no open codeword, so the
held block stands in for that port's receiving slot until its next slot
arrives. It still needs its own line, because the port's next codeword can
start before the block leaves. Sustained reaches three waiting codewords
before a codeword end and four after it, without crossing the limit.

The buffer had 16 slots of 32 words. The same sum then came to 16 of 16
with a held block and 15 without, so the free-slot condition, which asks for
two free slots, fired at the sustained load and skipped codewords below the
limit. With the slot stream that sends each ready slot after one idle cycle,
``sustained`` failed on seed 1 (slice 0, cycle 4991: eight receiving, two
in the engine, three waiting, one streaming and one held, 30 mismatches) and
on seed 2 (slice 1 from cycle 2189, no held block). The free count at a
codeword end is the same in those states as in the ``backlog`` states where
the condition is needed. A skip frees its slot only 30 to 130 cycles later,
so the condition cannot wait to tell them apart. On copies of the RTL of
commit 0bb2fb1 we removed the condition, lowered its threshold to one free slot, required it
at two errored ends in a row or for 16 or 33 cycles, and counted slots held
for a tail as free. Each rule either skipped in ``sustained`` or lost 1 to 8
codewords in ``backlog`` seeds 1 to 3, and the condition as it stood also
lost 2 and 1 codewords in seeds 2 and 3.

A codeword has 28 payload words, so the two macros hold 18 slots of 28
words, and the two slots gained are the condition's margin. We kept the
condition (fewer than two free slots) and the reset value of the limit, 4
with one engine and 2 with two, which is also the most the limit register
can set. The sum above then never leaves fewer than two free at the
sustained load, so only an overload reaches the condition. A limit of 3 would not do. The sign-off run ``extremes`` reaches
four waiting codewords and would then skip a codeword that its model
expects corrected. A higher limit would let the waiting codewords take the
condition's margin.

The table leaves out holders that the limit cannot bound. They are
shortened codewords waiting for their rebuild while their port's next
codeword is already open (up to six), last blocks held for their tail on
more than one port, and decided codewords at the output beyond the one
streaming, which ``opening_alike`` shows at six with no codeword waiting for
the engine. Under an overload the worst of them are decided codewords that
wait behind an undecided codeword of their port, because a skip frees
nothing until the skipped codeword's blocks may leave. When slice 0 ran out
in ``short_overload`` on release 1.0, its 18 slots held eight
codewords being received, two in the engine, three waiting and five decided
at the output, four of them behind an earlier codeword of their port.

The slice therefore sheds load. An errored codeword that finds the waiting
count at the limit, with a limit of 2 or more, starts the shedding, and it
lasts until no codeword waits and every recorded codeword has its verdict.
While it lasts:

* every errored codeword that ends skips,
* the wait queue is dropped from its head, one codeword a cycle, and no
  codeword enters the start register, so at most the start register's
  codeword and the two in the engine still wait for a verdict,
* the output sends ahead every undecided codeword that has a later codeword
  of its port linked behind it. It leaves with error headers and counts as
  uncorrectable. Its slot is its engine tag, so the slot is freed only when
  the engine's result or the queue drop for it has come, and that result is
  discarded.

While the slice sheds, a decided codeword therefore never waits behind an
undecided one of its port. Shedding starts only where the limit already
sends a codeword past the engines. The free-slot condition still drops or
skips as before, but it starts no shedding. ``grants`` meets it once per
slice with only the start register loaded, where the codeword that skips is
uncorrectable anyway, and shedding would then send ahead codewords that its
model expects corrected.

Ending the shedding once the queue is empty is not enough. The codewords
that end after the start register's codeword has entered the engine then
wait behind the engine's two again, and ``mixed_overload`` (bursts of 1 to 27
data blocks) loses codewords on seed 1 with that end. With the end above it
loses none.

Below the limit the decided codewords behind an undecided one of their port
hold records until its verdict. For every recorded and linked codeword
without its verdict, the output counts the decided codewords of its port
that started after it and hold records. It sends the codeword ahead, as
shedding does, when the count reaches two while the buffer has room for at
most one new codeword. The rule covers a waiting codeword, the start
register's and the engine's alike. The count, the free count and the
comparisons are registered, so a pass starts from flops and comes two cycles
after the state that calls for it. With room for two or more new codewords
nothing is sent ahead, so an errored codeword with decided followers close
behind it is corrected whenever the buffer has room. An earlier rule also
passed at three followers at any free count. In one-block bursts three
followers come within about 25 cycles of an errored codeword's end, long
before its verdict, so that rule sent correctable codewords past idle
engines (``errored_leader``).

Three changes made the buffer hold ``follow_slots`` (one-block bursts back to
back on every port, one in five or six errored, below the limit) with every
codeword corrected:

* The Chien search of a shortened codeword of ``k`` data blocks covers
  groups 0 to ``k`` and 27 to 31 only (section Dispatch and engines), ``k +
  6`` cycles against 32, so a one-block codeword's verdict comes 25 cycles
  sooner. The time from a codeword's record to its verdict fell from 72 to
  47 cycles on average (seed 1, probe outside the repository).
* The pass acts only when the buffer is nearly full (above).
* The buffer keeps 24 records over 36 half slots (section Codeword buffer).
  With 18 slots of 28 words, every port held one slot for the codeword that
  its slot of 32 words ended in, for the 231 cycles to its next slot, so
  about nine slots were held on the receive side at the peaks, two by
  undecided codewords and seven by decided codewords behind them, and each
  one-block codeword took 28 words though it writes at most five.

With 18 slots and the first two changes ``follow_slots`` sent 54 of 1,280
errored codewords past the engine with one in five errored and 21 of 1,068
with one in six (seed 1), against 559 and 417 with the earlier rule. With the
records it sends none and loses none, and ``follow_corrected``, the same
traffic with every skip counted as a failure, passes. A probe outside the
repository saw at most 19 records and 29 halves in use per slice, and the
pass never acted in that traffic (seed 1).

We derive the bound for the overload worked out under Throughput: bursts of
one shortened codeword of one data block back to back on every port, every
codeword errored, one engine and the limit at 4. It rests on four facts:

* A burst is 462 bits, so a port's codeword starts and end delimiters are
  at least seven words apart, and so at least seven cycles of the slice's
  input. The slots are full, and the slots of two ports are separated by
  an idle cycle.
* The rebuild hands off one job every six cycles (section Latency), so the
  codewords are recorded, and end at the dispatch, at least six cycles
  apart.
* A one-block codeword's block is both its first and its last, so the stream
  finishes one such codeword every four cycles while a decided head may
  send, and no faster.
* Between two shedding phases the queue fills from empty, which takes the
  five errored ends up to the one that finds the limit, at least 24 cycles.

When a port starts a codeword, the slots then go to:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Holder
     - At most
   * - codewords being received, one per other port
     - 7
   * - ended and not yet recorded: the port's own previous codeword, and the
       last one of the port whose slot came before
     - 2
   * - recorded and not yet left: waiting, in the engine or decided at the
       output
     - 7
   * - total
     - 16

Outside shedding no codeword of this traffic skips by the limit. At most
four wait, start register included, two are in the engine, and the decided
codewords at the output are the engine's verdicts, one every 33 cycles, and
what the last shedding left. These drain at one codeword every four cycles
while the queue refills for at least 24 cycles, so at most one is left when
four wait. The errored codeword that then finds four waiting starts the
shedding. It joins the third line at its record as it leaves the second, so
the two lines together do not grow. While the slice sheds, the third line
does not grow either. No codeword enters the queue or the start register, a
record adds a decided codeword at most every six cycles, and the stream
takes one every four, since no decided codeword waits behind an undecided
one. A codeword sent ahead from the engine leaves at once but keeps its slot
until its verdict, and counts in the line until then. The free-slot
condition can still act after a start that leaves one slot free. It moves a
waiting codeword to the output and lets one more errored codeword wait below
the limit, which adds one to the total, 17. At least one slot is therefore
free at every start. With two engines the limit of 2 and the four codewords
in the engines give the same seven.

On the RTL of 1dc23b8 ``short_overload`` reaches 16 slots at a start on
seeds 1 to 3, nine of them not yet recorded, five decided at the output and
two sent ahead from the engine, and it sends 1,877, 1,875 and 1,877 of its
1,920 codewords past the engine. The engine gives about 110 verdicts per
slice, but nearly every codeword it takes has a later codeword of its port
behind it before its verdict and is sent ahead, so only 43 codewords leave
corrected on seed 1.

For every legal traffic the mended rules bound each holder on its own, at a
codeword start of port ``p`` with one engine and the limit at 4:

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - Holder
     - At most
     - Bounded by
   * - codewords being received, one per other port
     - 7
     - one open codeword per port
   * - shortened codewords closed and waiting for their rebuild, the one
       whose rebuilt syndromes are being taken, and a full or cut codeword
       between its end and its record
     - 8
     - six places in the rebuild (section Latency)
   * - errored codewords waiting, start register included
     - 4
     - the backlog limit
   * - codewords in the engine's solver and Chien search
     - 2
     - one engine
   * - decided codewords behind an undecided codeword of their port
     - 1 per undecided codeword while at most one slot is free, 0 while
       the slice sheds, otherwise no bound
     - the pass above, plus the codewords decided in the two cycles it
       takes to act
   * - decided codewords that wait only for the stream
     - no bound
     -

With two engines the limit of 2 and the four codewords in the engines give
the same six undecided codewords. The first five lines alone reach 7 + 8 +
4 + 2 + 6 = 27 slots with at most three free, against the 17 that other
codewords may hold at a start. The mended rules therefore still give no
bound that covers every legal traffic, and three holders are the reason:

* Decided codewords that wait only for the stream. These are started
  codewords with blocks left, ready heads, codewords behind a decided or
  sent-ahead codeword of their port, and last blocks held for their tail.
  Nothing in the design limits how many there are. The stream ends at most
  one codeword every four cycles (the event gap), and a verdict, a pass or
  the link of a rebuilt codeword can make several ready at once.
* Decided codewords behind each of up to six undecided codewords, which no
  rule bounds while two or more slots are free. Passing at one follower
  would remove them, but ``grants``, ``idle`` and ``queued_end`` hold one
  follower behind an undecided codeword with at most two slots free, and
  their models expect that codeword corrected.
* Shortened codewords waiting for their rebuild while their ports' next
  codewords are already open. The rebuild holds up to six, and the receive
  side can neither refuse nor delay a codeword start.

Only a traffic that bounds these holders itself, as the overload above
does, is covered by a derivation. For the rest we have measured the fewest
free slots at a codeword start with a probe outside the repository, on the
RTL with the earlier pass at three followers (seed 1 unless given).
``follow_slots`` kept at least two free on seeds 1 to 4 (16 held by other
codewords), ``short_overload`` and ``backlog`` two, and ``mixed_overload``
and ``grants`` one (17 held, seeds 1 to 5 for ``grants``). These were not
measured again with the pass at one free slot. No run of ``make bench``
loses a codeword. A guarantee for every
traffic needs more slots, an output rule that bounds the stream's backlog,
or a pass at one decided follower, which the corrections that the runs
above expect rule out.

The figures above are those of the 18 slots. With records and half slots
the same probe, run in every cycle rather than at starts, found room for at
least three new codewords in ``follow_slots`` and ``follow_corrected``, five
in ``short_overload``, two in ``backlog`` and ``mixed_overload`` and one in
``grants`` and ``miscorrect`` (seed 1), and no run of ``make bench`` loses a
codeword.

A skipped codeword that is the oldest waiting one has no earlier codeword of
its port in the queue behind the start register. It waits at most for one
in the start register and one in each engine stage, about 100 cycles plus
their blocks, and then leaves in as many cycles as it has blocks. The newest
one, which the earlier rule skipped, waited behind its port's earlier
codewords in the queue for as long as they did.

A codeword that finds no free slot is not stored. None of its blocks leaves,
no event is sent for it and no counter counts it. If it was the burst's last
codeword, the burst ends without ``mac_eop``. This is a fault of the sizing,
never an intended outcome, and the testbench counts it as lost.

We measured the rule on copies of the RTL with the testbench's ``backlog``
run (every port at line rate for about 67 rotations, bursts of 2 to 4
codewords, 80% of them ending shortened, every codeword errored), counting
codeword starts that found no free slot on each slice.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule and limit
     - Codewords lost (slices 0 to 3)
   * - newest skips, limit 6 (RTL of 2720b95)
     - codewords on every slice (testbench run)
   * - newest skips, limit 5
     - 8, 6, 12, 11
   * - oldest skips, limit 5
     - 6 on each slice
   * - oldest skips, limit 4
     - 1, 1, 3, 2
   * - oldest skips, limit 3
     - 0, 0, 1, 0
   * - RTL of 38ac2f5: new output order, oldest skips, limit 4
     - 1, 0, 3, 1
   * - the same with the free-slot condition (commit after 38ac2f5)
     - 0, 0, 0, 0

The rows before the last two are copies with the old output order. The
losses with limit 4 came with the receive side at eight slots, six waiting
or in the engine, one streaming and one follower, so a fixed limit of 3 would
have been needed there, while ``extremes`` needs four. The free-slot
condition settles both: it skips only when the slots run short, which no
sign-off run reaches with a codeword waiting. In ``backlog`` 159 of 2,216
codewords went past the engines (41, 39, 39 and 40 on slices 0 to 3).

The 18-slot buffer (RTL of commit 7624078, the limit at its reset value 4)
was run in the four-state simulator against the 16-slot RTL of commit
3eff943, with the bench's seed given by ``+seed``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - 16 slots (3eff943)
     - 18 slots (7624078)
   * - ``sustained``, seed 1
     - fail, 30 mismatches, ``line_rate_pct`` 99, ``latency_cycles`` 83
     - pass, ``line_rate_pct`` 100, ``latency_cycles`` 83
   * - ``sustained``, seed 2
     - fail, 110 mismatches, ``line_rate_pct`` 99
     - pass, ``line_rate_pct`` 100, ``latency_cycles`` 80
   * - ``sustained``, seeds 3 to 5
     - pass, ``latency_cycles`` 80, 79 and 91
     - pass, ``latency_cycles`` 80, 79 and 91
   * - ``backlog``, seeds 1 to 3
     - pass, then fail with 1,886 and 298 mismatches (161, 150 and 169
       codewords past the engines)
     - pass, 147, 138 and 152 codewords past the engines
   * - ``opening_alike``, seeds 1 and 2
     - not run
     - pass
   * - the other runs of ``make bench`` (seed 1)
     - not run
     - pass
   * - ``latency_order``
     - fail, 33 mismatches
     - fail, 33 mismatches, the same figures
   * - ``make xprop``
     - not run
     - pass, 1,792 checks
   * - back-end unit testbench, one engine
     - fail on the first-block order check of slots not yet recorded
     - pass, 19,477,029 checks (commit 03b6a99, which skips such pairs)

Every ``sustained`` run keeps its line rate at 18 slots with no codeword
past the engine, and the latency figures are unchanged. The latency goal of
81 cycles is still missed on seeds 1 and 5, as it was before.

The wider slot state costs little area because the output stage registers
only the pairs above the diagonal of its three order matrices (each relation
is strict and total, so the other half is its complement) and the wait queue
shrank from 16 entries to eight. Synthesis of the slice gives 140,695 cells
against 140,445 at commit 3eff943. At placement the worst setup slack is
+21.5 ps, in the engine's Chien search, against +20.8 ps, and the output
stage's worst is +44.1 ps. Without the two savings the slice had 143,044
cells (commit 8dfa0af). The floorplan then shrank its core to keep the die
under the ceiling of 47,100 um2, placement utilization rose from 54.3% to
55.7%, and the worst slack fell to +11.6 ps on receive-side and engine
paths that the change does not touch.

Slot release
~~~~~~~~~~~~

The stream comes back to a port within one rotation of 264 cycles, while the
port's other slot needs 268 cycles to fill. A slot that is being streamed may
already be refilled, one word behind the read, so a slot is in effect free as
soon as the read has passed each of its words. That leaves the four cycles of
the rotation margin plus the queue's three words. A grant that closes and
reopens quickly cannot take both slots, because the slot that holds the
port's last word is not ready and keeps taking the new grant's words.

A grant may close and reopen between any two words at line rate, and the
slice must still see each tail end. Each position of a slot therefore keeps
two flags of its own, whether its word is a tail word and whether a tail
ended with the position before, and a slot takes any number of closes and
opens. Positions follow time. Each port counts line-rate word times (32 in
268 cycles) on a pace counter that runs on the ungated clock, restarts half a
word time into each captured word and stops at 32, so a word on the line-rate
pace lands between two steps and the count is exact. A new grant's first word
goes to the position of its word time counted from the slot's first word, and
any other word to the position after the word before it. The word times that
those words skip are owed until the next new grant's first word takes them
up. A position skipped that way holds no word, ends a tail and is streamed
like the others. A tail end clears the delimiter search's word count, so no
delimiter is found across it. A slot keeps only its first word's time, since
a delimiter's position gives its offset from that time.

A seal is the one case in which a port's words can wait for a slot, and the
fill slot seals in three cases:

* It is ready. A port offers the slot that it fills only once its other
  slot has been taken or is empty, so the next word goes into the other
  slot at once.
* A new grant's first word comes while the other slot is free, and the
  slot does not start in a tail or has already taken a new grant. The
  other slot is free, so again no word waits.
* A new grant's first word would land past the slot's end. Its position is
  its word time, and the words before it never run ahead of theirs, so 32
  word times have passed since the slot's first word. A port's words come
  on the line-rate pace, so that word comes no earlier than the 33rd word
  of a grant that fills the slot. It finds the other slot as that word
  would, which is the full slot of the first paragraph, with the rotation's
  four cycles and the queue's three words to spare.

At line rate a port's words therefore find room for every pattern of
grants, closes and reopens, and the interface states no grant condition. A
tail of 33 words runs past the end of the slot in which its grant closed,
so the next slot starts in a tail. A short grant right after that tail (one
word in the ``short_grants`` run) is that slot's first new grant and does
not seal it.

The flags are two per position, for 32 positions, two slots and 32 ports,
4,096 in all. Each port writes them through one position decoder for both
slots, and a new grant's first word that catches up also writes the positions
that it skips. As scan flops (0.365 um² each) the flags alone take about
1,500 um². With the pace counters, the flags' decoders and the read
selection, synthesis of the staging (RTL of 7bdc970, measured in run 20 on
the same staging RTL) gives 73,768 cells and 16,475 um² of cell area, against
52,856 cells and 14,018 um² on the RTL of c68518f.

Run 21 lays out that RTL. The staging reads 66.7% routed utilization
against its target of 54%, with +12.3 ps of setup and +19.5 ps of hold in
the flow once each group's root gate is placed beside its group (section
Clocking). The die stays at 784.512 x 38.880 um. Its width is four slice
pitches, which the top's ceiling holds, and one more row on the 2.16 um grid
(41.040 um) would give 32,196 um², above the staging's ceiling of
31,500 um².

Latency
-------

The requirement fixes at most 81 cycles from a codeword's last word at the
slice's input register to its first corrected block at the slice's output
register, with an engine free. The chain is counted stage by stage from that
word (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Cycles
     - Cycle reached
   * - input register, aligner, transcode and last syndrome update, to the
       codeword end pulse
     - 4
     - 4
   * - codeword end register, zero test and backlog decision
     - 1
     - 5
   * - start register and registered ``start_valid``, engine load
     - 1
     - 6
   * - solver: 32 iterations and hand-off
     - 33
     - 39
   * - Chien search and Forney over 255 positions in 32 groups, verdict
       (``k + 7`` for a shortened codeword of ``k`` data blocks)
     - 33
     - 72
   * - result register (``result_valid``), result taken
     - 1
     - 73
   * - first-block flag, arbitration
     - 1
     - 74
   * - buffer read request register
     - 1
     - 75
   * - buffer macros read words 0 and 1
     - 1
     - 76
   * - correction, regroup and header select of the first block
     - 1
     - 77
   * - output register
     - 1
     - 78

The margin is three cycles. An earlier version of this table counted 77,
one cycle short in the output stage, and the testbench measures 78 for a
codeword without erasures through an idle engine. A codeword that bypasses
the engines is recorded in cycle 6, issues its first block in cycle 7 and
reaches the output register in cycle 11 at the earliest.

Loading the erasure list delays the engine's start by one cycle per word of
eight positions that must be read back from the 128x64. The reads start in
the cycle the codeword end register is decided, and the last word, written
at the codeword's end, is still in the erasure write register then and is
taken from there. Codewords with up to 8 erasures therefore keep 78 cycles,
and 9 to 16, 17 to 24 and 25 to 27 erasures reach 79, 80 and 81.

Worst case with nothing of the port ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following holds for a codeword whose port has no earlier codeword left
at the output when it becomes ready, with one engine.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Delay
     - Cycles
     - Cycle reached
   * - chain above, up to 8 erasures
     - 78
     - 78
   * - erasure loading, 25 to 27 erasures
     - 3
     - 81
   * - first blocks ahead of it
     - 0
     - 81
   * - wait for a buffer macro
     - 0
     - 81
   * - hold-back of the port's previous codeword
     - 0
     - 81
   * - wait for a correction list
     - 0
     - 81

* A first block issued in cycle ``i`` reaches the output register in cycle
  ``i + 4``, so a full codeword's first block makes 81 cycles when it issues
  at most 77 cycles after the codeword's last word, 71 after its record.
  Such first blocks go first, by record, and the late ones follow.
* A codeword that was recorded earlier and is ready in the same cycle as this
  one has an earlier deadline. If this one is at its deadline, the other is
  past it and goes later. If this one still has ``m`` cycles in hand, first
  blocks ahead of it can take at most ``m`` of them: with one engine the
  verdicts are 33 cycles apart, a codeword that bypasses the engines is
  ready in the cycle after its record, and the only other first blocks that
  become ready late are those of codewords whose predecessor's last block
  just left, at most one in four cycles.
* A stream block keeps each write queue at one word at most, and a first
  block adds at most one word to one queue (the receive side writes one word
  a cycle). Two first blocks in a row therefore leave a queue at three words
  at most, and a third waits. We have not shown that three first blocks in a
  row cannot precede one at its deadline. A probe in the simulator counted
  the cycles in which a ready first block waited for a full queue in
  ``sustained`` (seeds 1 and 5), ``shortened_eob``, ``extremes``,
  ``grants``, ``miscorrect``, ``opening_alike`` and ``backlog``, and found
  none.
* The previous codeword's last block is released by the 66 bits after it,
  which are the first bits of the next codeword and arrive before that one
  ends. The previous codeword has then left, or the codeword is not in this
  case.
* A hand-off waits for a correction list only when all four of the
  engine's lists are held (section Dispatch and engines). A probe in the
  simulator on commit ca6f3e7 found such a wait in ``sustained`` seed 2
  only, seven cycles on slice 1 shortly after codewords there had been
  skipped for want of buffer slots, and none in seeds 1 and 3 to 5.
* The erasure store serves the receive side's erasure writes before an
  engine's reads. An erasure write in one of the three read cycles of a
  codeword with 25 to 27 erasures delays its engine by a cycle, and that
  codeword then reaches 82. Erasure words of one port are at least eight
  words apart, so one such write at most falls in the three cycles.

A codeword has at most 27 erasures, one per data block, so the erasure row
covers every case.

With two engines two verdicts can come in one cycle, and one of the two
codewords may then reach 82 cycles when both have 25 to 27 erasures. Two
loads can also meet at the erasure store, which adds up to three cycles to
the second.

Worst case behind an earlier codeword of the port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A codeword ``F`` whose port still has a codeword ``P`` at the output sends
its first block two cycles after ``P``'s last block (one cycle for the finish
to make ``F`` the head, one to mark it ready). If ``P`` has ``n`` blocks,
latency ``L_P`` and ends ``d`` cycles before ``F``, then

``L_F = L_P + (n - 1) + 2 + w - d``

where ``w`` counts the cycles in which ``P``'s stream gave way: first blocks
that cut in, blocks of started codewords with fewer blocks left than ``P``,
and up to three cycles of the gap between last blocks.

* ``F`` full, in the same slot: ``d`` is 31 or 32 words, 31 when ``P``
  ends in bit 0 or 1 of a word. With ``d = 31``, ``L_F = L_P - 3 + w``,
  within 81 only while ``L_P + w <= 84``. A ``P`` with 25 to 27 erasures at
  81 cycles leaves room for three cycles of ``w``, and the last block's wait
  for the event gap alone can take them.
* ``F`` full, across a slot boundary: ``d`` is at least 264, and ``F`` is in
  the first case.
* ``F`` shortened with ``k`` data blocks, or cut, behind an errored ``P`` in
  the same slot: ``d`` is about ``k + 5`` cycles for a shortened codeword and
  can be one cycle for a cut one. Even with ``L_P = 78``, ``n = 27`` and
  ``w = 0``, ``L_F = 106 - d``, above 81 for ``d < 25``.

The last case cannot meet 81 cycles under any output order, because the
stream carries one block a cycle and a port's blocks leave in order. With
``L_P = 81``, ``n = 27`` and ``d = 1`` (a cut codeword closed right behind
``P``) the formula gives ``108 + w``, where ``w`` is at most three cycles of
event gap plus one for each first block that cuts in during ``P``'s 27
blocks. At a bit error rate of 1e-3 most bursts that end in a short codeword
meet this case. It is what ``sustained`` with seed 5 hits, and the output
order does not change that run's figure, which we expect to stay at 91. The
requirement's bound therefore holds for every codeword whose port has
nothing left at the output, and for a full codeword behind one only under
the condition above, but not for a short or cut codeword that ends less than
25 cycles after an errored one of its port. This is a deviation that the
customer must accept or reject, with ``108 + w`` as the figure for sizing the
MAC's reassembly buffer.

The eop hold-back does not touch the first block. In about 97% of codewords
the 66 bits after the codeword lie in the same slot and arrive within three
cycles of its last word, long before its last data block may leave. When a
codeword ends in the final 66 bits of a slot, its last data block waits for
the port's next slot, up to about one rotation, or for the tail's end. The
port's next codeword starts in that same slot, so it is not delayed. The
held codeword's engine is not either, because the masks of the held block
are copied out of the correction list when the first block leaves.

A shortened codeword can be closed only once the end delimiter behind it has
been accepted, one or two words after its last parity word, and its latency
is counted from the delimiter's last word. Its syndromes are then rebuilt
from the running syndromes, the last four groups fed and the gearbox residue,
because the parity blocks went in as data. Before the rebuild's last change
the receive side's unit testbench saw the codeword end up to 21 or 22 cycles
after the last parity word, against 4 for a full codeword. A shortened
codeword that needs an engine therefore reaches about 93 cycles and misses
the limit until the rebuild overlaps the parity blocks. A cut codeword is
closed when its tail ends and leaves without decoding.

The rebuild hands off one job every six cycles and holds six jobs in
arrival order. End delimiters of shortened codewords reach it at least two
cycles apart, because slots are separated by an idle cycle. Two of one port
are at least seven of its words apart, because a burst delimiter, one data
block, four parity blocks and the end delimiter take 462 bits, and each of
those words takes a cycle of the slice's input that no other port shares.
With the idle cycles between the ports' slots, ``N`` delimiters of the eight
ports span at least ``L = max(2N - 1, 7N - 41)`` cycles. The ``k``-th job
after a delimiter that finds the rebuild idle is handed off ``6k`` cycles
after it, so after the ``N``-th delimiter at most ``N - floor((L - 1) / 6)``
jobs are held.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Delimiters ``N``
     - Span ``L`` (cycles)
     - Jobs held after the last
   * - 7
     - 13
     - 5
   * - 8
     - 15
     - 6
   * - 9
     - 22
     - 6
   * - 10
     - 29
     - 6
   * - 11
     - 36
     - 6
   * - 12
     - 43
     - 5

Every other ``N`` gives five or fewer, so at most five jobs are held when a
delimiter arrives, and six places are always enough. The worst case is eight
one-word slots of the eight ports sent one after another. The rebuild's
result waits only for a codeword close of the receive side, and its release
only for an eop release. A run of these long enough to delay a hand-off
needs one-word slots that release a held block and cut a codeword, and such
slots take the place of delimiters.

Each job ahead of a shortened codeword delays its record by up to six
cycles, at most 30 cycles with five ahead (28 in the case of eight one-word
slots).

The latency figure (slice register 0x011) stamps a codeword six cycles before
its record, which is exact for a full codeword. A shortened codeword is
recorded only after its rebuild, so its figure reads low by the rebuild's
extra cycles, six in the testbench's measurement at the pins, and by any
wait behind earlier rebuild jobs. Its Chien search takes ``k + 6`` cycles
for ``k`` data blocks instead of 32 (section Dispatch and engines). With no
job ahead of it a shortened codeword takes about ``58 + k`` cycles from its
delimiter through an idle engine, and the register reads ``52 + k``. The
figures are derived from the 84 cycles (register 78) measured with the full
search, which the shorter search cuts by ``26 - k`` cycles. For 24 to 26
data blocks that is up to three cycles over the bound, while the register
stays within it. The sign-off goal on the register can therefore pass while
this case fails, so the testbench measures the latency at the MAC pins as
well. With five jobs ahead the codeword takes about ``88 + k`` cycles. The figure is
counted in 8 bits, modulo 256, so a codeword later than 255 cycles would
read low. The derivations above stay below 120 cycles for the codewords it
counts.

Two more points of the count are deviations from the requirement's wording
"a codeword's last word entering a slice", for the customer to accept:

* A shortened codeword is counted from its end delimiter, because only the
  delimiter shows that it was shortened. When its last parity block ends a
  slot, the delimiter comes in the port's next slot, which must fill or see
  its tail end (up to 300 cycles) and then wait for its turn (up to a
  rotation), so from the last parity word the latency can reach about
  ``300 + 264 + 84``, some 650 cycles.
* A cut codeword is counted from the last word of the slot that ended its
  tail, since the cut is known only then.


Timing
------

At 1.35 GHz a stage has 740.7 ps. Less 22 ps of setup uncertainty, about
37 ps of OCV (5% derates on a path of one period), a scan flop's
clock-to-output (about 100 ps in RVT, 60 ps in SLVT) and its setup, about
550 ps remain for logic and wire, roughly 18 to 22 gate levels.

* The solver iteration is the longest fixed path. The discrepancy is
  broadcast to 65 processing elements, each of which does one GF(256)
  multiply, an add and a select. The elements are placed as one tight cluster
  and use LVT where the path needs it.
* An SRAM read (218 ps plus the 10% derate, an estimate) always lands in a
  register before further logic.
* The correlator popcounts, the 64-bit counter increment and the Forney
  division are pipelined.
* The staging crossbar, the correlators and the solver broadcast are bound by
  wire rather than gates. They are placed first and checked at placement.

SLVT is used only where a path needs it, at most 35% of the cells.


Area and outlines
-----------------

Utilization is the standard-cell area (logic, buffers, clock tree, taps) over
the core area less the macro footprints. The estimate uses the kit's cell
areas.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell (7.5-track, RVT)
     - Area (um²)
     - Use
   * - ``SDFHx1_ASAP7_75t_R``
     - 0.365
     - scan flop
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 0.292
     - synchronizer flop
   * - ``NAND2xp5_ASAP7_75t_R``
     - 0.058
     - logic
   * - ``XOR2xp5_ASAP7_75t_R``
     - 0.131
     - GF arithmetic, correlators
   * - ``FAx1_ASAP7_75t_R``
     - 0.204
     - popcounts
   * - ``ICGx1_ASAP7_75t_R``
     - 0.262
     - clock gate
   * - ``TAPCELL_ASAP7_75t_R``
     - 0.029
     - well taps

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Macro
     - Size (um)
     - Area (um²)
     - Per slice
     - Staging, top
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361
     - 1
     - 16, 1
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556
     - 1
     -
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702
     - 2
     -

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - Level
     - Cells
     - um² a cell
     - Cell area
     - Macro area
     - Target
     - Outline (um)
   * - slice
     - 72,000
     - 0.11
     - 7,920
     - 3,322
     - 56%
     - core 112.8 x 155.5
   * - staging
     - 30,000
     - 0.18
     - 5,400
     - 5,777
     - 54%
     - core 505.4 x 32.4
   * - top
     - 20,000
     - 0.11
     - 2,200
     - 361
     - 50% in its band
     - die 514.1 x 257.0

The slice is mostly logic (about 0.11 um² a cell). Its core needs
``7,920 / 0.56 + 3,322 = 17,464`` um². The flow makes it 1.375 times as high
as wide, following the stack of units from the aligner to the output stage,
and rounds to the placement grid (0.432 um across, 2.16 um up), which gives
112.8 x 155.5 um at 55.7%. With the 2.16 um core margin on each side the
slice is 117.1 x 159.8 um.

The staging is mostly flops (about 0.18 um² a cell). It is four slice
pitches wide, a pitch being the slice's width plus one 10.37 um channel, so
its core is 505.4 um wide. Its area, ``5,400 / 0.54 + 5,777 = 15,777`` um²,
then needs 31.2 um of height, and never less than a bank and the 8.64 um
intake band (30.2 um). Rounded up to 32.4 um the strip comes out at 51%,
three points under the target, which the first synthesis's count will move
either way.

The die is the staging's width plus two margins, 514.1 um, and half that
high, 257.0 um. Above the staging (36.7 um), one channel and the slices
(159.8 um) a band of about 46 um remains along the north edge for the top's
own logic, the counter SRAM and the MAC stages. That band holds 23,000 um²
against the 4,400 um² that the top's 2,200 um² of cells need at 50%.

All of these outlines are estimates. The flow computes them from the
synthesized netlist by the same arithmetic, stops when the north band is too
small, and the outlines are held at RTL freeze.


Floorplan
---------

::

    north: clk_core (middle), MAC streams 0..3, ring in and out    514 x 257 um
   +-------------------------------------------------------------------------+
   | MPCP  |  MAC 0   |   MAC 1   | counters, ring |   MAC 2   |   MAC 3     |
   |-------+----------+-----------+----------------+-----------+-------------|
   |   fec_slice 0    |   fec_slice 1    |   fec_slice 2    |   fec_slice 3   |
   |   ports 0-7      |   ports 8-15     |   ports 16-23    |   ports 24-31   |
   |   117 x 160      |                  |                  |                 |
   |------------------+------------------+------------------+-----------------|
   |          fec_staging 510 x 37: four groups of four slot banks              |
   +-------------------------------------------------------------------------+
    west: tref_*, clk_ref, rst_ref_n       south: PHY ports 0..31, west to east
    east: scan

* Data flows south to north. Port ``p``'s 66 PHY pins lie under its staging
  group and its slice, and each slice's MAC pins lie above it.
* Channels between partitions are 10.37 um. They carry the top's buffers,
  the clock trunks, the time bus and the ring hops.
* Eight rows (4.32 um) lie between the south edge and the staging. They hold
  the port buffers of the PHY inputs, each a few um from its port and from
  the staging's pin above it.
* Partitions route signals on M2 to M6 with their supply pins on M6. The
  top routes signals on M2 to M7 with straps on M7. Clock nets use M4 and
  above. North and south pins are on M5, east and west pins on M4.
* Every kit macro has all its pins on its west edge in M4. A macro sits flush
  with a core edge, turned (R0 or MY) so that its pins face the logic it
  serves, with a logic gap of 8 um on that side and a 1.08 um halo
  elsewhere.

In a slice, the aligner and correlators sit along the south edge under the
``stg_`` pins, with the syndrome 64x256 in the south-west corner (MY, pins
east toward the aligner). The two codeword buffer 256x64 stand up the east
edge (R0, pins west) from half the syndrome macro's height, between the
receive side and the output stage. The engines fill the centre, with the
erasure 128x64 on the west edge at mid height (MY) at the solver's start,
and the output stage runs along the north edge under the ``mac_`` and
``evt_`` pins, which share that edge with the clock, reset, ``slice_id`` and
scan pins. The ring enters on the west edge and leaves on the east edge at
the height above the buffers, so the hop to the next slice crosses one
channel. The registers of the ``stg_``, ``mac_`` and ``evt_`` ports stay in
a 10.8 um band along their edge, because the link budget leaves them about
230 ps inside the slice.

In the staging, each group's four banks sit flush with the north edge under
their slice. They pair off pin side to pin side around two logic gaps (MY
and R0) and back to back between the pairs, so every bank faces crossbar
logic of its own group. The write queues fill a band of at least 8.64 um
along the south edge over the PHY pins, port ``p``'s pins centred on its
32nd of that edge, and the read multiplexers sit in the gaps. Each ``stg_``
pin stands exactly under the slice's own. ``mpcp_time`` enters on the north
edge, the ring at the west end and the scan pins on the east edge.

The top's MPCP counter and time crossing sit at the north-west corner next to
the time reference pins. The counters, their SRAM and the ring's top node sit
in the middle of the north strip, and each MAC stage sits above its slice.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Tree
   * - ``clk_core``
     - 740.7 ps
     - 22 ps, 8 ps
     - designed trunk at the top, each partition's own tree
   * - ``clk_ring``
     - 10 ns
     - 300 ps (3%), 8 ps
     - every level, small
   * - ``clk_ref``
     - 6.4 ns
     - 192 ps (3%), 8 ps
     - top only

We read the 3% of the slow clocks as setup uncertainty. Hold uncertainty is
8 ps on every clock, because it stands for skew and noise rather than period
jitter.

``clk_core`` enters at the middle of the north edge. A trunk runs down the
centre channel to the staging's clock pin in the middle of its north edge,
and along the north strip to each slice's clock pin in the middle of its
north edge. The trunk is balanced together with the partitions' own insertion
delays, so that the mean clock arrival at the registers of every level is
the same. The four slices have the same tree, so only the staging's branch
needs a matched delay.

Port budgets count from the mean clock arrival at each level's registers (the
reference pin in the constraints). This models the PHY adapters and the MAC as
clocked from the same balanced chip tree, so the tree's latency cancels. What
remains is each port register's offset from that mean, which must be at most
30 ps (about 4% of the period) at every corner. The staging's queue entries, which
take the PHY words, and the top's MAC stage registers are balanced to the
top's mean for this reason.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Level
     - Ports
     - Delay
     - Basis
   * - top
     - ``phy_*`` in
     - 300 ps
     - requirement
   * - top
     - ``mac_*`` out
     - 330 ps
     - requirement
   * - top
     - ``ring_*``
     - 5 ns
     - requirement
   * - top
     - ``tref_*`` in
     - 2.9 ns
     - requirement
   * - staging
     - ``phy_*`` in
     - 360 ps
     - top pin budget plus 60 ps for the top's port buffer and wire
   * - staging, slice
     - ``stg_*``, ``mac_*``, ``evt_*``, ``mpcp_time``
     - 490 ps
     - 229 ps inside the sending partition and 261 ps for the top's
       wire; the receiving partition keeps the other 250.7 ps, which the
       22 ps of uncertainty leaves at 228.7 ps
   * - staging, slice
     - ``ring_*``
     - 5 ns
     - as at the top

Every partition port is registered on its own side, so each of these paths
has one register at each end. The budgets hold only with both ends' clocks
within 30 ps of the common mean. Minimum delays are 0 throughout, and hold is
fixed on the receiving side.

Root clock gates sit next to each partition's clock pin, one per unit, so
that only the short trunk from the pin runs while a unit is idle. Synthesis
adds register-level gates below them. The staging's group gates are placed
beside their groups instead. Its clock pin lies in the middle of the strip,
and a gate held there drives a gated trunk to the far groups, so that a far
group's enable has the period less about 450 ps of gated tree. With the
slot flags (section Slot release) that read -127.6 ps at global route,
against -7.3 ps with the gates beside their groups (run 21).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Root-gated units
     - Enabled while
   * - staging
     - each group of eight ports
     - a port of the group is in a grant or its tail, has a word queued or a
       slot ready, or a slot stream is under way (the intake registers and
       the queue entries take the PHY words from the ungated clock, each
       entry under its own gate)
   * - slice
     - receive side
     - an announcement is held or a slot stream is under way, and for 63
       cycles after
   * - slice
     - back end (buffer, dispatch, output, events)
     - a codeword is in the slice, and for 7 cycles after
   * - slice
     - each engine
     - it holds a codeword, and for 15 cycles after
   * - top
     - each MAC stage
     - its stream is valid at the stage's input or output
   * - top
     - counter unit
     - an event, a ring access or the clear after reset is under way, or a
       pending count is not zero

The ring and MPCP domains run all the time and are small.


Power
-----

With no grant open the standard-cell power must stay at or below 15% of its
value at full load. Both figures come from testbench activity, the idle run
and the sustained run, and are taken at the slow corner (SS, 0.63 V, 100 C),
where the limit stands. The SRAMs have a typical view only, so their power
is an estimate and stays out of the ratio. Idle clock trees alone would break the ratio, which is
why the root gates above exist. With every gate closed, what still runs is
the trunk up to the gates, the core side of the time crossing, the ring and
MPCP domains, and leakage.

The IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top takes 2%, from the chip grid to the partitions'
supply pins, and each partition 1% inside it. The chip grid is modelled as M8
straps every 20 um crossing the top's M7 straps, each crossing a source. The
SRAMs count at 4 mW (256x64, 64x256) and 2.5 mW (128x64), an estimate from the
typical views. This gives 14.5 mW of macro power per slice, 40 mW in the
staging and 2.5 mW in the top.

Every level carries rails on M1 and M2 and straps on M5 and M6 at a 5.4 um
pitch, and the partitions bring their supply out on the M6 straps. The top
adds M7 straps at a 10.8 um pitch across the whole die, partitions included.
The SRAMs' M4 supply bars join the M5 straps above them. The staging is a
long, thin strip, so its current enters along its whole length through the
M7 crossings rather than at its ends.


Resets
------

Each reset is synchronized at the top and reaches its domain as a registered
synchronous reset, pipelined as far as distance needs. The core reset passes
a register near the synchronizer and one near each partition's pin. The
staging registers it twice more, so its ports are released three cycles after
the top's own logic. The slice registers it once more (its receive side
twice), so the slices are released two cycles after the top's own logic and
their receive side three. No ASAP7 scan flop has an asynchronous reset, so
only the synchronizers use one. Synchronizer flops stay out of the scan
chains. The minimum lengths, what a reset of one domain alone does and how
the ports behave during reset are given in Gavial-FEC interface, section
Resets.


Scan
----

Every flop is a scan flop except those in the synchronizers (``sync_stage*``).
Chains are kept per clock domain, stitched by placement, with at most about
2,000 flops each, and ``scan_en`` has its own buffer tree. Each partition
declares its scan ports in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 34

   * - Level
     - ``clk_core`` chains
     - ``clk_ring``
     - ``clk_ref``
     - Flops (estimate)
   * - slice
     - 15
     - 1
     -
     - about 17,000 core flops, about 1,100 a chain
   * - staging
     - 11
     - 1
     -
     - about 14,000 core flops, about 1,300 a chain
   * - top (own)
     - 2
     - 1
     - 1
     - about 2,200 core flops

The top's 80 scan ports hold the slices' 64 chains, the staging's 12 and its
own four. Shifting a chain of 2,000 flops at 100 MHz takes 20 us.


Modes
-----

``func`` runs the clocks at their own frequencies with ``scan_en`` at 0.
``shift`` sets ``scan_en`` to 1 and runs every clock at 100 MHz with 300 ps of
setup and 8 ps of hold uncertainty, and 3 ns of input and output delay on
every port. Both modes are timed at the slow and fast corners. Chains never
cross a domain, so no path in ``shift`` crosses clocks either.


ECO provisions
--------------

Two slice ECOs follow netlist freeze, with the clock tree and placement frozen
and at most 1% of slice cells (about 720) added or moved.

* ECO (a) sends a codeword whose last block arrived after its grant closed
  with error headers. The late flag already travels with each codeword to the
  header select beside the codeword buffers, so the change is one more term
  in that select.
* ECO (b) adds a ring bit that makes the solver ignore erasure hints. The
  settings registers of the slice's ring node are themselves the held word,
  so the new bit needs one ring register and one capture flop, both taken
  from the spare flops beside the ring segment, and no new synchronizer. Every
  hint already reaches the solver through one signal at dispatch, so the
  change is one gate there. The spare settings word (slice register 0x004)
  crosses with the other settings as well and can carry the bit instead.

Clusters of 24 spare gates and four spare scan flops each are placed at
freeze next to the header select, next to dispatch and the solver's
initialization, and next to the slice's ring segment, 84 cells in all. Their
inputs are tied low. New flops tie into the nearest existing clock leaf and
scan chain.


Status of the figures
---------------------

The RTL was frozen at commit a2428ee, and every later RTL change needs a
reason from a report, a review or a failing test. Three listed misses call
for the changes to the staging-slice link described above:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Failing test
     - Change
   * - ``sustained`` (slot gap 6 against 1, the top's sign-off goal
       ``bench_slot_gap_cycles``)
     - The staging chooses the next slot at the end of each slot and
       announces its port (``stg_next_valid``, ``stg_next_port``). The
       slice's requests (``stg_req_valid``, ``stg_req_port``), its credits
       and the word count that they needed (``stg_rd_count``) go,
       the slice queues the announcements, and its syndrome read follows the
       rule of section Scheduler. A slot of one word is followed by one idle
       cycle like any other.
   * - ``in_step_gap`` (slot gap 0 against 1)
     - Slice register 0x010 counts a gap when a slot's ``stg_slot_ready``
       pulse came at least four cycles before the last word, instead of
       when a credit or a single open request was held. That flag was
       cleared by the first word of the first of two requests, so a slot
       requested second was not counted.
   * - ``short_grants`` (overflow flags ``02020202``)
     - A slot that starts in a tail takes its first new grant, and that
       grant's close, instead of sealing (section Slot release).
   * - none at the pins (design review of the link, a tail end right after
       a full slot; the staging unit testbench's ports 9 and 10)
     - A full slot becomes ready only with the port's next word or its tail
       end (section Slot banks).

With that RTL (commit fc6a68a) all twelve sign-off runs of the testbench and
the three former misses pass in the four-state simulator, and ``sustained``
reads a slot gap of 1 cycle, a latency of 80 cycles and 100% line rate. Run
11 took it through synthesis and the partitions' layout up to the ECO stage:
136,036 cells at synthesis in the slice and 50,784 in the staging (134,988
and 49,478 before), and setup slack after routing of +2.0 ps and +5.4 ps. The
outlines, cell counts and figures below are those of the frozen RTL until
the changed RTL has been signed off.

The RTL of f52f856 mends the faults that the directed runs of the
verification plan show at tail ends, slot boundaries, shortened codewords,
the start order, overload, buffer slots below the backlog limit, the error
counters' event rate and ring resets. Run 20 laid it out with release 1.0's
outlines: 152,513 cells at synthesis in the slice, 52,984 in the staging
(whose RTL and layout are run 19's) and 10,390 in the top, and the flow's
slack at the end +3.3 ps, +12.9 ps and +28.8 ps setup, +10.5 ps, +20.0 ps
and +28.0 ps hold. The slice's routed utilization is 60.4%, over its bound,
since its die is at its own ceiling and at the widest that the top's ceiling
allows. Flat timing reads +6.2 ps setup and +11.4 ps hold, and the chip's
port registers of ``clk_core`` lie within 20.8 ps of the chip's mean at SS
(``make clock-report``). The slice's sign-off passes (run 20, +2.9 ps setup,
+6.9 ps hold), and so does the staging's on the same RTL and layout (run 19).
The pending counts of section Top add 3,900 cells to the top, whose tree
and layout take them with the same outline. The outlines and figures below
are release 1.0's.

The RTL of 7bdc970 gives each slot position its own tail flags (section Slot
release), and ``reopen_twice`` passes on it. ``make bench`` passes its 38
runs (seed 1), the revision B bench (``make eco-bench ECO_TEST=all``) its
40, and the staging and receive unit testbenches pass. Run 21 laid it out
at every level with release 1.0's outlines: 152,324 cells at synthesis in
the slice, 73,768 in the staging and 10,519 in the top, and the flow's slack
at the end +2.0 ps, +12.3 ps and +22.8 ps setup, +11.4 ps, +19.5 ps and
+27.2 ps hold. The routed utilization is 60.3% in the slice and 66.7% in the
staging, both over their bounds. Flat timing reads +6.0 ps setup and
+11.3 ps hold, and the chip's port registers of ``clk_core`` lie within
26.7 ps of the chip's mean at SS (``make clock-report``).

The RTL of 29bd8ce corrects every codeword of ``follow_slots`` below the
backlog limit (24 records over 36 half slots, the shorter Chien search of
shortened codewords and the pass only at a nearly full buffer). The RTL of
ed34e34 stamps bursts in their capture era across up to three time loads in
a slot's life (four eras and two era steps a slot), and ``make bench``
passes its 45 runs there (seed 1). Run 23 laid it out at every level with
release 1.0's outlines: 165,792 cells at synthesis in the slice, 82,321 in
the staging and 10,462 in the top, and the flow's slack at the end +1.8 ps,
+12.3 ps and +35.5 ps setup, +12.3 ps, +8.7 ps and +34.4 ps hold. The routed
utilization is 65.7% in the slice and 73.7% in the staging, both over their
bounds. Flat timing reads +6.6 ps setup and +5.1 ps hold, and the chip's
port registers of ``clk_core`` lie within 21.8 ps of the chip's mean at SS
(``make clock-report``), since the top now balances them to the chip's
mean, which the partitions' registers weigh.

The outlines below are those of run 12, the layout of the changed RTL
(commit d1b3a45) at full size with scan, clock trees, routing and the ECO
stage. They follow from the synthesized netlists as before, with allowances
measured on the earlier passes:

* The slice's core holds its scan netlist's cells grown by 8% at 56%
  utilization, plus its four SRAMs, 1.375 times as high as wide. The die
  never exceeds the specification's ceiling of 47,100 um2. Should the netlist
  need more, rows come off the top and the utilization rises.
* The staging is four slice pitches wide. Its core holds the scan netlist's
  cells grown by 26% at 54%, plus the sixteen banks, and grows a row at a
  time. Routing added 25% in run 13, with the PHY inputs' hold buffers and
  the buffers of the output nets. The die stays on the 2.16 um grid, so
  that the banks' pins at the core's north edge stay on the M4 tracks, and
  the south margin (at least 0.54 um, 1.35 um in run 13) takes up the
  difference. Every output of the staging has a slew limit of 320 ps in its
  SDC, the limit that its timing view gives the pin at the top. The die never
  exceeds the ceiling of 31,500 um2.
* The top is twice as wide as high, with 10.368 um channels between the
  partitions and eight rows under the staging for the PHY inputs' port
  buffers. Its ceiling is 312,000 um2.

Utilization is the standard-cell area, taps included and fillers left out,
over the core less the macro footprints. The routed bounds are 0.5 points
above and 2 points below the target, and the layout check holds CI's routed
designs to them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 16 22

   * - Level
     - Die (um)
     - die_area_um2
     - Ceiling
     - Utilization (routed)
   * - ``fec_slice``
     - 185.760 x 252.720
     - 46,945
     - 47,100
     - 56.2% (target 56%)
   * - ``fec_staging``
     - 784.512 x 38.880
     - 30,502
     - 31,500
     - 53.3% (target 54%)
   * - ``gavial_fec``
     - 788.832 x 395.280
     - 311,809
     - 312,000
     - (partitions and top band)

The table gives run 13's layouts (the slice's is run 12's). The cell counts
at synthesis are 140,640 (slice), 48,883 (staging) and 6,457 (top's own
logic). Before the changes (run 07) they were 134,988, 49,478 and
6,470, and the routed utilization of run 09 was 54.7% and 56.1%. The
latency, slot gap and line rate are measured by the testbench through the
slices' status registers, and the idle ratio from its idle and sustained runs
(``make idle-ratio``).

The back end changes after the freeze for the reasons below. Figures before
the change come from the RTL of commit 2720b95.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Called for by
   * - first blocks within their deadline first, each group in record
       order, three-word write queues at the buffer macros
     - the latency goal (``bench_latency_cycles``, at most 81):
       ``sustained`` with seed 5 reads 91
   * - started codewords served fewest blocks left first
     - the listed miss ``opening_alike``: slice 1 finds no free buffer slot
       and port 10 loses a codeword
   * - over the backlog the longest-waiting codeword skips, not the new one,
       also with fewer than two free buffer slots; limit reset to 4 with one
       engine (2 with two), limit in force at most that
     - the slot count in Buffer slots and the backlog limit, and the
       testbench's ``backlog`` run, which loses codewords on every slice
   * - save buffer with an entry for every codeword that can wait beyond the
       start register, so that only the backlog rule sends an errored
       codeword past the engines
     - top control survivor 108, whose skip below the limit the interface
       did not describe
   * - the output arbitration's order and hold-back state registered a
       cycle ahead, with no change of behaviour
     - the first layout of the changed back end: setup -87 ps from the
       buffer's macro select to the output's slot head
   * - eighteen buffer slots of 28 words in place of sixteen of 32, and the
       erasure store laid out for them (section Codeword buffer)
     - ``sustained`` seeds 1 and 2 on the merged link and back end: the
       free-slot rule sent a codeword past the engine below the limit
       (line rate 99%), and ``backlog`` seeds 2 and 3 lost codewords
   * - a hand-off takes any free correction list (section Dispatch and
       engines)
     - ``sustained`` seed 1 reads 83 cycles: a codeword's solution waited
       five cycles for the list next in turn while two others were free
   * - the staging's PHY pins registered every cycle with no enable
       (section Intake)
     - the top's sign-off hold of +1.8 ps at ``phy_valid[29]`` (run 10) and
       the staging's PHY paths 13 ps inside their setup budget (run 09)

The back end's first version of these changes (commit 38ac2f5, before the
link was merged, before the eighteen slots and before the change of the
correction lists) was run as follows, in the four-state simulator (``make
bench`` and the same command with ``+seed=5``), with the slice at one engine.
The merged RTL of d1b3a45 passes every run but ``latency_order`` (run 12).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - RTL of 2720b95
     - Changed RTL
   * - ``sustained``, seed 1
     - pass, ``latency_cycles`` 80
     - pass, 79
   * - ``sustained``, seed 5
     - pass, 91
     - pass, 91
   * - ``opening_alike``
     - fail, 42 mismatches (port 10)
     - pass
   * - the other eleven sign-off runs
     - pass
     - pass, except ``ring_counters``, which reads the backlog limit's old
       reset value 6 where the register now reads 4
   * - ``backlog``
     - fail, codewords lost on every slice
     - pass, no codeword lost, 159 of 2,216 past the engines
   * - ``latency_order``
     - fail, 32 mismatches
     - fail, 32 mismatches (short followers, section Latency)
   * - ``make xprop``
     - pass
     - pass, 1,792 checks
   * - back-end unit testbench
     - pass
     - 643,420 checks pass, one fails (82 cycles, see below); before the
       first-block check was added, 545,471 passed and none failed

Synthesis of that slice gave 140,335 cells against 134,988 (4.0%
more, 23,310 registers against 22,727), from the second save entry, the
three-word queues, the blocks-left matrix and the deadline flags. At
placement the worst setup slack is +18.6 ps, on a receive-side path, and
no back-end path is among the worst. The listed misses ``short_grants`` and
``in_step_gap`` failed there as before and belonged to the request path,
which the link change mended.

Run 13 changed no RTL. The top's sign-off on run 12 failed ``electrical``
on 24 staging outputs (``ring_out_data`` up to 692 ps against 320 ps, driven
over 335 um of unbuffered wire), so the staging's SDC limits the slew of its
outputs, and the staging's growth allowance went from 30% to 26%, since its
first rebuild with the limit read 51.6% routed utilization. The mutant tests
of run 13 found two faults of the RTL with grants that reopen inside a tail
(verification plan, Mutant survivors). The staging of 23b1669 gives the tail
end to the slot that holds the port's last word in both (section Slot
release), and ``grant_reopen`` passes on it.

Run 14 changed no RTL and no layout. The top's whole run after both
partitions' runs on the same build passed ``levels`` and every check but
the two with ``tool:`` rows (the top's drop and its placement legality).
``miscorrect`` ends with an overload of errored codewords, which the
slice's mutant 0 called for (verification plan, Mutant survivors), and
revision B was signed off at the slice and at the top (section Revision B).
Run 15, a ``make signoff`` run from a clean checkout of fa545c0, rebuilt every
layout of both revisions byte for byte and read the same verdicts and
figures. It is the run of release 1.0.

The design review's findings on these sections are taken in above. These
items stay open, each with its figure:

* The slot flags of 7bdc970 take the staging to 66.7% routed utilization
  in run 21, against its target of 54%, and its outline cannot grow
  (section Slot release).
* A short or cut codeword that ends less than 25 cycles after an errored
  codeword of its port cannot leave within 81 cycles, up to ``108 + w``
  (section Latency). The customer must accept this or change the
  requirement.
* A shortened codeword of ``k`` data blocks through an idle engine takes
  about ``58 + k`` cycles from its delimiter, up to three over the bound for
  24 to 26 blocks, because of the receive side's rebuild, and up to about
  ``88 + k`` behind five rebuild jobs. The latency register reads it low by
  the rebuild's 6 cycles and the wait for earlier jobs. Before the shorter
  Chien search every shortened codeword took about 84 cycles.
* Counting a shortened codeword from its delimiter and a cut codeword from
  its tail's end are deviations from the requirement's wording.
* A codeword held behind a shortened codeword of its port can send its
  first block more than two cycles after the last block of the codeword
  ahead of it, by up to a cycle for every codeword of another port linked
  between the two (section Correction and output). The codeword ahead must
  then leave all its blocks within that many cycles of its link, so it
  needs no decoding and has few blocks. A probe of the links in
  ``cut_order``, ``rebuild_load``, ``shortened_eob``, ``backlog``,
  ``sustained`` and ``opening_alike`` (seed 1), and in a stimulus outside
  the repository with cut codewords behind shortened ones on all 32 ports at
  once (seeds 1 to 4), found no such case. ``start_order_hold`` (seed 1)
  checks the follow bound on 368 codewords and finds the latest first block
  one cycle inside it.
* A codeword with 25 to 27 erasures reaches 82 cycles when a receive-side
  erasure write meets its loading, and with two engines when two verdicts
  or two loads meet.
* The buffer of 24 records over 36 half slots is not shown to cover every
  legal traffic (section Buffer slots and the backlog limit). Shedding at
  the limit and the pass of an undecided codeword with two decided
  followers of its port while the buffer has room for at most one new
  codeword leave decided codewords that wait only for the stream, up to two
  decided followers behind each undecided codeword and the rebuild's
  backlog without a common bound. The overload of one-block bursts on every
  port is derived to hold at most 17 slots at a codeword start. With records
  and half slots (seed 1, read by a probe outside the repository)
  ``follow_slots`` and ``follow_corrected`` kept room for at least three new
  codewords, ``backlog`` and ``mixed_overload`` two and ``grants`` one, and
  none lost a codeword. ``follow_slots`` and ``follow_corrected`` send no
  codeword past the engine, and ``backlog`` sends 262 of 2,216 past it by
  the limit and shedding.
* That no first block at its deadline waits for a buffer macro is not
  proved. A probe saw no first block wait for a full queue in eight runs,
  and the back end's unit testbench now checks it in every cycle.
* The back end's unit testbench fails one check with one engine: its phase
  with held last blocks reads 82 cycles on seed 4 (seeds 1 to 3 and 5 to 8
  read 81; RTL of d1b3a45, Verilator build of ``tb/unit/backend/run.sh``
  at commit bd2cabe). The codeword is port 2's, errored, with 26 erasures
  and 27 blocks. Its erasure-list load
  was stalled a cycle by a receive-side erasure write of the port's next
  codeword, which is the erasure store case above, but the one engine was
  busy until that same cycle with another codeword's 33-cycle solver turn.
  The engine start therefore came at the same cycle with or without the
  stall. The codeword did wait for an engine, yet the start register counts
  only cycles spent ready, so the wait that overlaps the load is missed and
  the codeword stays in the latency figure (register 0x011 also reads 82).
  This is a fault of the figure's rule, not of the output order. A copy of
  the dispatch that lets receive writes queue behind a direct load's reads
  passed seeds 1 to 8 at 81, because the codeword then counts as a late
  start, but it was not taken into the design.
* The unit testbench's receive model writes a port's erasure words six input
  words apart, while the receive side's aligner writes one every eight
  hints (read in the RTL, not simulated), so the collision above may be
  closer than the slice can make it.
* With two engines (``DECODE_ENGINES`` = 2, which the design accepts but
  does not build) the same phase reads 92 to 100 cycles on seeds 1 to 3,
  against the 82 cycles, and three more where two loads meet, that the
  section Latency gives for two engines. This has not been traced.

Revision B
----------

Revision B is revision A with the two slice ECOs, made on the frozen routed
slice. What they change at the ports and registers is given in Gavial-FEC
interface, section Revision B. The staging and the top are not changed, and
the four slices stay copies of one layout.

ECO (a), late codewords
~~~~~~~~~~~~~~~~~~~~~~~

In the output stage the header select becomes

::

    mac_header <= (group_uncorrectable || group_late) ? 2'b00 : ...

``group_late`` is already registered beside ``group_uncorrectable`` in the
regroup stage, and feeds ``evt_late``, so the change is one gate. In run 12's
slice the uncorrectable flag reaches the header select through six buffers
and inverters, and the last net of that chain also feeds the event
registers. The NOR2 of ``mac_header[0]`` reads that net directly, and the
AND2 of ``mac_header[1]`` reads it through an inverter of its own. A spare
OR2 of the header select cluster takes the flag from that net and the late
flag from the inverter ahead of ``evt_late``, and the NOR2 and the inverter
read the OR2 instead. No event and no counter changes.

The script finds the readers by tracing each header gate's inputs back
through inverters that lead nowhere else. It then takes an OR2 of both flags
or a NAND2 of both inverted flags, whichever has its inputs nearer the header
flops, so it does not depend on how synthesis and repair have buffered the
flags.

ECO (b), ignoring hints
~~~~~~~~~~~~~~~~~~~~~~~

We use bit 0 of the spare settings word rather than a new register. The
ring node already holds, reads and writes that word and sends it in the held
settings word, so the ring side does not change and no new crossing scheme
is needed. Only the core side's capture flop of that bit is missing, since
synthesis removed the unread part of the capture register. In the RTL the
slice hands the back end

::

    wire set_hints_used = set_use_hints && !set_ignore_hints;

in place of ``set_use_hints``, with ``set_ignore_hints`` taken from bit 0 of
the captured spare word (bit 13 of the settings word). Dispatch, where every
hint reaches the solver, is not edited. In the routed slice the change takes
four spares:

* a scan flop as ``captured[13]``, clocked from the leaf of ``captured[45]``,
  another captured setting, and stitched into its scan chain right behind
  it. The flop takes the register's name, so that equivalence checking
  pairs it with the RTL's register
* an AOI22 as the capture enable's multiplexer, fed from the flop's and the
  ring register's inverted outputs and the existing enable and hold nets
* an AND2 with the inverted core reset for the flop's synchronous reset to 0
* an AND2 of ``use_hints`` and the flop's inverted output, which the
  dispatch logic then reads in place of ``use_hints``

In run 12 the capture logic of the settings uses the core reset active high,
so no net of it carries the inverted reset. The script takes the inverted
copy that lies on the reset's way from the ``core_reset_n`` register to the
refresh flop, the one nearest the spares.

``use_hints`` leaves its capture flop through one inverter. That inverter
feeds three dispatch gates, the capture logic of ``captured[0]``, an
inverter that carries the scan link to ``captured[11]``, and an inverter
that feeds four dispatch gates of the other polarity. The capture logic and
the scan link stay where they are. The three gates and the second inverter
read the AND2 instead, so one spare serves both polarities. A first version
gave the four gates a NAND2 of their own, which the script found 40 um from
the AND2 in the other cluster. The flop then drove both gates, and the path
from it to the erasure store's enable missed setup by 65.0 ps.

The new flop samples the ring register only after the settings toggle has
passed its synchronizer, exactly as the other captured bits do. Review
finding R7 is therefore met with no synchronizer and no flop outside the
scan chains.

Input margin
~~~~~~~~~~~~

Revision A closed its weakest link input, ``stg_rd_open_time[16]`` of the
link of that time, with +0.27 ps of setup slack in its own sign-off (run
12). The first sign-off run of revision B read -0.03 ps on the same path,
though neither ECO touches it. Its budget counts from the
``clk_core`` register whose clock arrival lies nearest the mean, and on
revision B that register arrives 0.2 ps later. The receive side's clock also
arrives 0.1 ps earlier, its root net's load having changed by 0.06 fF.

The path was the port buffer and three hold buffers (BUFx4, RVT), about 40
ps each at the slow corner, and it had 18.7 ps of hold slack at the fast
corner in the flow. So the last step of ECO (b) takes the link input
(``stg_rd_*``) with the least setup slack at the slow corner in the layout
at hand, and where the flow reads it under 10 ps, swaps the hold buffers
behind its port buffer, one at a time from the port, to the LVT cell of the
same size until the flow reads 10 ps of setup. A swap that would leave less
than the routed hold margin (10 ps) at the fast corner is undone. The
flavours differ only in the implant layer, so the cell keeps its place, pins
and wires, and nothing is routed again. The flow reads about 2 ps more on
the link inputs' paths than the sign-off does, so the 10 ps target leaves
about 8 ps in the sign-off.

Limits and flow
~~~~~~~~~~~~~~~

At most 1% of the routed slice's cells may be added or moved, both ECOs
together. Run 12's slice has 156,702 cells besides its macros, taps and
fillers, so the limit is 1,567. Spares count as reconnected, not as added,
when they are used in place. Every new flop must be clocked from a leaf net
of the existing tree and sit in an existing scan chain between two flops that
were neighbours before.

Each ECO starts from the finished slice of the revision before it (ECO (b)
from ECO (a)), keeps every existing cell where it is, reconnects spares,
legalizes only new or changed cells, and routes again only the nets whose
pins changed. The clock tree is not built again. The input margin step
follows ECO (b)'s routing. The result is extracted and written as database,
DEF, netlist and GDS. Each ECO's netlist is proved
equal to its patched RTL, (a) against RTL A + a and (b) against RTL A + a +
b.

Results on run 12's slice
~~~~~~~~~~~~~~~~~~~~~~~~~

Both ECOs were run on run 12's closed slice (``ECO_START`` set to that
build), ECO (b) on top of ECO (a). The figures below are those of run 12's
slice, revision B of 162a6f7. Slack is the flow's own report after extraction, at the slow corner for
setup and the fast one for hold. Run 12 read +1.4 ps and +11.0 ps there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO (a)
     - ECO (a) and (b)
   * - spares used
     - 1 (OR2)
     - 5 (the OR2, a scan flop, an AOI22 and two AND2s)
   * - cells added, moved, removed
     - 0, 0, 0
     - 0, 0, 0 (limit 1,567)
   * - cells reconnected in place
     - 3
     - 12
   * - cells swapped in place
     - 0
     - 1 (``hold28296``, BUFx4 RVT to LVT)
   * - new flops
     - 0
     - 1, on ``clknet_leaf_11_clk_core``, chain 10 after ``captured[45]``
       (1,556 flops)
   * - router markers, wiring faults
     - 0, 0
     - 0, 0
   * - setup, hold slack
     - +1.4 ps, +11.0 ps
     - +1.4 ps, +11.0 ps
   * - ``stg_rd_open_time[16]`` setup, hold slack
     -
     - +12.3 ps, +16.1 ps (+1.7 ps, +18.7 ps before the swap)
   * - scan shift of the netlist, 16 chains
     - pass
     - pass
   * - equivalence with the patched RTL
     - proved against RTL A + a
     - proved against RTL A + a + b
   * - sign-off checks design, frozen, equiv, slack, electrical
     -
     - pass (SIGNOFF PARTIAL, the other checks not run)
   * - sign-off slack, setup and hold
     -
     - +0.3 ps (``stg_rd_data[33]`` input), +10.2 ps
   * - sign-off slack of ``stg_rd_open_time[16]``
     -
     - +10.5 ps setup (slow), +15.5 ps hold (fast)

Two controls show that the checks see the changes. The scan shift of ECO
(b)'s netlist with ECO (a)'s chain list fails 129 of 256 bits of chain 10.
Run 12's unchanged netlist is not proved equal to RTL A + a: the equivalence
check names ``evt_late`` among the points that differ and stops
inconclusive after 14 minutes, where the ECO netlists are proved in about
one.

Before the input margin step the sign-off's slack check failed by 0.03 ps
on ``stg_rd_open_time[16]`` (revision B of 18835e7). With the one swapped
hold buffer the path reads +10.5 ps. The sign-off's worst setup slack is now
+0.3 ps, on the ``stg_rd_data[33]`` input. Several other link inputs
(``stg_rd_time[3]``, ``stg_rd_open_time[26]``, ``[31]`` and ``[23]``) read
under +1 ps as well. The flow reads 88 input ports under 12 ps of setup
slack, so these have no margin of their own yet.

The directed tests ran with ``make eco-bench`` on the patches of 2b5b047
(simulator, seed 1).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - RTL
     - ``late_codewords``
     - ``ignore_hints``
     - the sixteen bench runs
   * - A
     - fail, 956 blocks with data headers
     - fail, 1,080 blocks and 4 counters
     -
   * - A + a
     - pass
     - fail, as on A
     - 16 pass
   * - A + a + b
     - pass
     - pass
     - 16 pass

Revision B's whole sign-off (run 14) uses configurations of its own for
the slice and for the top around it, whose benches add the two directed
tests from the bench tree of ``make eco-bench``. The slice reads SIGNOFF
PASS (29 checks, +0.3 ps setup, +10.2 ps hold, mutants 26 of 30 by the
design's own runs). The top reads SIGNOFF OPEN with the same figures as
revision A's top, on the two items with ``tool:`` rows alone. Flat timing of
the chip with the revision B slice reads +7.8 ps setup and +10.0 ps hold in
both modes, the idle ratio 2.00% at the slow corner (run 16), and the scan shift passes every chain
through the top's pins with the new flop in chain 10 of each slice.
