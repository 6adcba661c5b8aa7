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
grant is open or its tail is running. The tail lasts 33 words, or 300 cycles
when fewer words come. Each captured word goes straight from the pins into
one of three queue entries of its port, each under its own clock gate, and
from there into the port's current slot. Outside grant and tail no entry is
clocked.

Slot banks
~~~~~~~~~~

Each slice owns a group of four 128x64 banks for its eight ports, two slots
of 32 words per port. Word ``w`` of a slot is written to bank ``w mod 4`` at
address ``{port[2:0], slot, w[4:2]}`` through an 8-to-4 write crossbar per
group. The staging keeps for each slot its word count, the index where the
grant closed, the index and MPCP time where a new grant's words begin, and the
MPCP time of its first word. A slot records one close and one open. A
second one of either seals it and starts the other slot. A slot is ready when
it is full, sealed or its port's tail has ended, and a ready slot that is not
full keeps taking words until its request is accepted. At a bank a read always
wins, and a write waits in its port's queue. Each bank serves the ports that
target it in round-robin order.

Scheduler
~~~~~~~~~

The slice picks the next port with a ready slot in round-robin order. It
issues the request early enough that the next slot's first word follows the
current slot's last word after exactly one idle cycle (the swap). It sends
the request when the stream has seven cycles left, the staging's six plus
one. The port state (lock and block pointer, burst state with codeword
position, buffer slot, pending erasure positions and burst stamp, gearbox
residue, and the last two words for the correlators) lives in eight-entry
register arrays. The partial syndromes of a port (32 bytes) live in the
64x256, which is read for the next port during the current slot and written
back when the port leaves the accumulator. When the next slot belongs to the
same port, the state and syndromes stay in the working registers and the
SRAM is not touched.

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

The buffer has 16 slots of 32 words in the two 256x64, interleaved by word
(word ``j`` of slot ``n`` in macro ``j mod 2`` at address ``{n, j[4:1]}``). The
write stream and the read stream then each find a free macro every cycle
after at most one cycle in the write queue. A slot is taken at a codeword's
first data block and freed when its last block has left.

Dispatch and engines
~~~~~~~~~~~~~~~~~~~~

A codeword whose syndromes are all zero bypasses the engines. Any other goes
through a start register to a ready engine, the one with fewer codewords in
flight (a list still held by the output counts), with its syndromes and
the erasure words read from the 128x64 (one word per eight erasures). An
errored codeword that finds the start register taken waits in a queue of
buffer slots, and its syndromes are saved in the upper half of the 128x64
meanwhile (word ``{slot, 1, n}`` beside erasure word ``{slot, 0, n}``). The
receive side's erasure writes always go first at that SRAM. An engine is a
reformulated inversionless Berlekamp-Massey solver (32 iterations, one per
cycle, the erasure locator folded in first) followed by a Chien search and
Forney evaluator that take eight positions a cycle in transmission order.
With erasures the errata locator reaches degree 32, so the solver has 65
processing elements (a degree-32 locator and a degree-31 evaluator) and the
search is sized alike. The two stages are pipelined, so an engine takes an
errored codeword every 33 cycles, the solver's turn, because a waiting
codeword is loaded in its predecessor's hand-off cycle. Error values go to
one of four correction lists per engine, because the verdict is known only
after all 255 positions and the output may still hold three earlier lists.

Errored codewords wait for an engine in arrival order. When the number
waiting, the start register included, has reached the backlog limit, a new
errored codeword skips the engines, leaves with error headers and is counted
as uncorrectable.

Correction and output
~~~~~~~~~~~~~~~~~~~~~

A codeword is ready once its verdict is known, or at once when it bypassed
the engines. The output stage reads the buffer one word ahead, XORs in the
correction mask, regroups 65-bit blocks, restores the sync headers, selects
error headers for an uncorrectable codeword and drops the parity. Order is
kept within a port only. A newly ready codeword's first block goes ahead of
everything else, and after that the oldest started codeword keeps the stream
until it has finished. Each codeword's last data block is held back until the
66 bits after the codeword have been seen or the tail has ended, so that it
can carry the burst's end. The masks of a held-back last block are copied
into a store of one entry per port when its codeword's first block leaves,
so the engine's correction list is freed at once and never waits for the
codeword's end. Each engine has four correction lists, of which the output
may hold three.

The first block of a burst carries the burst stamp, computed from the slot's
first-word time and the delimiter's word position. Each codeword's late flag
travels with it to the header select, which is where the first ECO will act.

Top
~~~

The MPCP time counter runs on ``clk_ref``. A held copy crosses to
``clk_core`` by a toggle-qualified capture, with no acknowledge because the
copy changes at most once every 6.4 ns and is taken within three core cycles,
and goes to the staging. The error counters (32 ports, four 64-bit counters
each, exactly the 128 words of the 128x64) are updated read-modify-write from
one event queue per slice. The counter unit runs one operation every second
cycle through a six-stage pipeline (issue, read, landing, low half add, high
half carry, write-back). The two operations ahead of one in the add stage are
not yet written, so their results reach it through two bypass registers.
The register ring enters and leaves at the top and passes the top node, the
staging and slices 0 to 3. Four MAC stage registers, each behind its own
root gate, take each slice's stream to the north pins.

An event queue holds eight events. A slice ends at most eight codewords in a
rotation, and eight events from every slice, at most three counter
operations each, are served in 192 cycles, well inside the next rotation.


Throughput
----------

A port delivers 10.3125 Gb/s, one 64-bit word every 8.38 core cycles or 32
words in 268 cycles. A slice serves eight slots of 32 words with one swap
cycle each, 264 cycles. The margin is four cycles a rotation (1.5%), so no
cycle beyond the swap may be lost between slots and the slot read latency
must be hidden by the early request. The slice keeps up to two requests
ahead, so short slots at a burst's end are hidden as well, unless two slots
in a row take fewer than seven cycles. A slot whose credit reaches the slice
in the last six cycles of the slot before it cannot be hidden at all: from
the credit to its first word takes eight cycles. Such gaps count in the slot
gap figure (slice register 0x010), whose goal is one cycle, so the figure
reads up to six cycles whenever a slice catches up with its ports.

A codeword is 2,046 bits, so a slice receives eight codewords in 268 cycles
and needs eight engine turns of 33 cycles (264 cycles) when all of them carry
errors. The requirement assumed 36 cycles a turn, and the margin below is
larger with the solver's actual turn.

.. list-table::
   :header-rows: 1
   :widths: 42 20 18 20

   * - Share of codewords with errors
     - Example
     - One engine
     - Two engines
   * - 18%
     - bit error rate 1e-4
     - 19%
     - 9%
   * - 87%
     - bit error rate 1e-3
     - 88%
     - 44%
   * - 98.5%
     -
     - 100%
     - 50%
   * - 100%
     - overload
     - 101.5%
     - 51%

One engine holds line rate while up to 98.5% of codewords carry errors. Above
that the waiting count grows by about 0.12 codewords a rotation
(``(272 - 268) / 34``), reaches the default backlog limit of 6 after about 50
rotations, and from then on about 1.5% of the codewords skip the engine and
leave uncorrectable. With the 36-cycle turn of the requirement the same
overload gives 0.56 codewords a rotation and fills the buffer after about
nine rotations, which is the case the backlog limit was added for. Two
engines never build a lasting backlog.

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
     - 32 events, at most three read-modify-writes each
     - 192 of 268
     - 72%

A bank is read at most every fourth cycle, because the slot stream rotates
over the four banks. Writes therefore get at least three cycles in four.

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

A codeword holds a buffer slot from its first data block to its last block
out. In a sustained overload with one engine the slots are taken by:

* eight codewords being received, one per port
* one in the solver and one in the Chien search (two lists per engine)
* one streaming out
* the waiting codewords, up to the backlog limit, the start register
  included

That is ``11 + limit``, so 16 slots hold a backlog of at most five. Without
the limit the slots are full after about 40 rotations of overload, and the
slice could no longer take a new codeword. With two engines the fixed part
is 13, but two engines never build a lasting backlog, so the reset value of
6 is safe there. With one engine the limit must be set to 5 or less.

A codeword held back for its last block keeps its slot until the port's next
slot arrives. Its port's next codeword is not yet allocated then, so this
does not add to the count.

Slot release
~~~~~~~~~~~~

The slice comes back to a port within one rotation of 264 cycles, while the
port's other slot needs 268 cycles to fill. A slot that is being streamed may
already be refilled, one word behind the read, so a slot is in effect free as
soon as the read has passed each of its words. That leaves the four cycles of
the rotation margin plus the queue's three words. A grant that closes and
reopens quickly cannot take both slots, because the short ready slot keeps
taking the new grant's words.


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
     - 33
     - 72
   * - result register (``result_valid``)
     - 1
     - 73
   * - result taken, codeword ready
     - 1
     - 74
   * - arbitration and buffer read of words 0 and 1
     - 1
     - 75
   * - correction, regroup and header select of the first block
     - 1
     - 76
   * - output register
     - 1
     - 77

The margin is four cycles, less any wait in arbitration. The back end's
unit testbench measures 5 to 8 cycles from the verdict to the output
register, so arbitration can take three of the four. A codeword that
bypasses the engines is ready in cycle 6 and leaves in cycle 9 at the
earliest.

Loading the erasure list delays the engine's start by one cycle per word of
eight positions that must be read back from the 128x64. The reads start in
the cycle the codeword end register is decided, and the last word, written
at the codeword's end, is still in the erasure write register then and is
taken from there. Codewords with up to 8 erasures therefore keep 77 cycles,
and 9 to 16, 17 to 24 and 25 to 27 erasures reach 78, 79 and 80.

The arbitration rule is what keeps the chain intact. When every ready
codeword interleaved, two codewords of one port that end 32 cycles apart made
the second wait behind the first one's blocks, which alternated with another
port's, until 94 cycles. With the oldest codeword keeping the stream, the
first one's 27 blocks leave in 27 cycles plus one for each first block that
cuts in, and the second codeword's first block follows at ``72 + p`` cycles
after its own last word, where ``p`` is the number of first blocks that cut
in. That stays within 81 for up to nine of them.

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
because the parity blocks went in as data. Three rebuild jobs can wait, and
a shortened codeword whose delimiter finds them all waiting is closed as cut.
Before the rebuild's last change the receive side's unit testbench saw the
codeword end up to 21 or 22 cycles after the last parity word,
against 4 for a full codeword. A shortened codeword that needs an engine
therefore reaches about 93 cycles and misses the limit until the rebuild
overlaps the parity blocks. A cut codeword is closed
when its tail ends and leaves without decoding.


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
30 ps (5% of the period) at every corner. The staging's queue entries, which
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
     - 229 ps inside each partition, 261 ps for the top's wire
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
adds register-level gates below them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Root-gated units
     - Enabled while
   * - staging
     - each group of eight ports
     - a port of the group has its grant open or a word queued, or a request
       or slot stream is under way
   * - slice
     - receive side
     - slot-ready pulses or credits are held, a request or slot stream is
       under way, and for 63 cycles after
   * - slice
     - back end (buffer, dispatch, output, events)
     - a codeword is in the slice, and for 7 cycles after
   * - slice
     - each engine
     - it holds a codeword, and for 15 cycles after
   * - top
     - each MAC stage
     - its stream is valid
   * - top
     - counter unit
     - an event, a ring access or the clear after reset is under way

The ring and MPCP domains run all the time and are small.


Power
-----

With no grant open the standard-cell power must stay at or below 15% of its
value at full load. Both figures come from testbench activity, the idle run
and the sustained run. Idle clock trees alone would break the ratio, which is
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
a register near the synchronizer and one near each partition's pin, and the
slice registers it once more (its receive side twice), so the slices are
released two cycles after the top's own logic and their receive side three. No ASAP7 scan flop has an asynchronous reset, so only
the synchronizers use one. Synchronizer flops stay out of the scan chains.
The minimum lengths, what a reset of one domain
alone does and how the ports behave during reset are given in Gavial-FEC
interface, section Resets.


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
     - about 1,500 core flops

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

The RTL is frozen at commit a2428ee. Later commits change no RTL file, and
every later RTL change needs a reason from a report, a review or a failing
test. The outlines below come from the final pass of run 07 (commit c18750f,
which holds that RTL), at full size with scan, clock trees and routing. Run 08
and run 09 kept those outlines and that RTL, and changed only the flow (the
partitions' timing views, the top's clock balance, an ECO stage on the routed
databases and the band of rows under the staging, which moves the slices up
inside the same die). The routed utilization of run 09 is 54.7% (slice) and
56.1% (staging).

The outlines follow from the cell areas of that pass: the slice's core holds
its scan netlist's cells grown by 10% at 56% utilization plus its four SRAMs,
the staging's grown by 20% at 54% over four slice pitches, and the die is
twice as wide as high with 10.368 um channels between the partitions.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Die (um)
     - die_area_um2
     - Utilization (routed)
   * - ``fec_slice``
     - 184.464 x 252.720
     - 46,618
     - 54.7%
   * - ``fec_staging``
     - 779.328 x 38.880
     - 30,300
     - 53.1%
   * - ``gavial_fec``
     - 783.648 x 393.120
     - 308,068
     - (partitions and top band)

The cell counts at synthesis are 134,988 (slice), 49,478 (staging) and
6,470 (top's own logic). The latency, slot gap and line rate are measured by
the testbench through the slices' status registers, and the idle ratio from
its idle and sustained runs (``make idle-ratio``).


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
regroup stage, and feeds ``evt_late``, so the change is one gate. In the
routed slice both header flops read the inverted ``group_uncorrectable``
(the scan flops have only QN). A spare AND2 of the header select cluster
takes both inverted flags, and the two header gates read its output
instead. No event and no counter changes.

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

* a scan flop as ``captured[13]``, clocked from the leaf of the other
  captured settings and stitched into their scan chain behind
  ``captured[45]``. It takes the register's name, so that equivalence
  checking pairs it with the RTL's register
* an AOI22 as the capture enable's multiplexer, fed from the flop's and the
  ring register's inverted outputs and the existing enable and hold nets
* an AND2 with the core reset for the flop's synchronous reset to 0
* a NAND2 of ``use_hints`` and the flop's inverted output, which the
  dispatch gates that read the inverted ``use_hints`` then read

The two inverters that carry ``use_hints`` from its capture flop to dispatch
also carry the scan link from ``captured[0]`` to ``captured[12]``, so they
are left alone and their logic readers are moved behind the NAND2. The new
flop samples the ring register only after the settings toggle has passed its
synchronizer, exactly as the other captured bits do. Review finding R7 is
therefore met with no synchronizer and no flop outside the scan chains.

Limits and flow
~~~~~~~~~~~~~~~

At most 1% of the routed slice's cells may be added or moved, both ECOs
together. The run 09 slice has 151,268 cells besides its macros, taps and
fillers, so the limit is 1,512. Spares count as reconnected, not as added,
when they are used in place. Every new flop must be clocked from a leaf net
of the existing tree and sit in an existing scan chain between two flops that
were neighbours before.

Each ECO starts from the finished slice of the revision before it (ECO (b)
from ECO (a)), keeps every existing cell where it is, reconnects spares,
legalizes only new or changed cells, and routes again only the nets whose
pins changed. The clock tree is not built again. The result is extracted and
written as database, DEF, netlist and GDS. Each ECO's netlist is proved
equal to its patched RTL, (a) against RTL A + a and (b) against RTL A + a +
b.

Trial on run 09's slice
~~~~~~~~~~~~~~~~~~~~~~~

The closed slice does not exist yet, so we ran both ECOs on run 09's finished
slice (``ECO_START`` set to that build) with the scripts of commit f7eab3d,
ECO (b) on top of ECO (a). Slack is the flow's own report after extraction,
at the slow corner for setup and the fast one for hold. Run 09 read +1.3 ps
and +9.8 ps there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO (a)
     - ECO (a) and (b)
   * - spares used
     - 1 (AND2)
     - 5 (and a scan flop, an AOI22, an AND2 and a NAND2)
   * - cells added, moved, removed
     - 0, 0, 0
     - 0, 0, 0 (limit 1,512)
   * - cells reconnected in place
     - 3
     - 13
   * - new flops
     - 0
     - 1, on ``clknet_leaf_13_clk_core``, chain 11 after ``captured[45]``
       (1,504 flops)
   * - router markers, wiring faults
     - 0, 0
     - 0, 0
   * - setup, hold slack
     - +1.3 ps, +9.8 ps
     - +1.3 ps, +9.8 ps
   * - scan shift of the netlist, 16 chains
     - pass
     - pass
   * - equivalence with the patched RTL
     - proved against RTL A + a
     - proved against RTL A + a + b
   * - sign-off checks design, crossings, equiv, frozen
     -
     - pass (SIGNOFF PARTIAL, the other checks not run)
   * - sign-off checks slack, electrical
     -
     - pass, setup +3.5 ps and hold +10.1 ps as in run 09's sign-off

The scan shift of an earlier ECO (b) failed 80 of 256 bits of chain 11. It
had gated the inverter that carries ``use_hints`` to dispatch, and that
inverter also carries the scan link from ``captured[0]`` to ``captured[12]``.
The script now gates the logic readers behind the inverters instead. Under
the spare's own name the new flop left the equivalence search open after 13
minutes, and with the register's name it was proved in about one.

The bench's ``grants`` and ``extremes`` runs pass on RTL B with the patched
model. We have not run the whole sign-off of revision B (DRC, LVS, power,
routing and the rest), nor the directed tests of the two ECOs, which are
still to be written. The cells named in the sign-off configuration's
``[frozen]`` table are those of run 09, and the closed slice will give
others (the ECO scripts print the cells they change).
