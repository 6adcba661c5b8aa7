Gavial-FEC interface
====================

Gavial-FEC decodes the upstream FEC of 32 10G-EPON ports (IEEE 802.3 Clause 76,
10GBASE-PR). The PHY adapters deliver each port's received bits as 64-bit words
on the core clock. We find each burst's delimiter, lock to its 66-bit blocks,
correct every RS(255,223) codeword for errors and erasures, and send the
corrected blocks to the MAC on four streams with an MPCP time stamp per burst.

The design has three levels. The top ``gavial_fec`` contains the staging
partition ``u_staging`` (``fec_staging``), four slice partitions ``u_slice0``
to ``u_slice3`` (``fec_slice``), the MPCP time counter, the error counters, the
register ring's top node and the four MAC stream stages. Slice ``s`` serves
ports ``8s`` to ``8s+7`` (local ports 0 to 7) and drives MAC stream ``s``.

Sizes, budgets and the layout are derived in Gavial-FEC specification.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Clock
     - Frequency
     - Levels
     - Used for
   * - ``clk_core``
     - 1.35 GHz
     - all
     - PHY input, datapath, MAC streams, events, error counters
   * - ``clk_ring``
     - 100 MHz
     - all
     - register ring and the settings it holds
   * - ``clk_ref``
     - 156.25 MHz
     - top
     - MPCP time counter and time reference input

The three clocks are asynchronous to each other. Every signal that passes from
one to another goes through a two-flop synchronizer, either as a single level
or as the toggle that qualifies a held word.

There are two modes. In ``func`` the clocks run at the frequencies above and
``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 and every clock runs at
100 MHz, and the scan chains are shifted from ``scan_in`` to ``scan_out``.
The functional ports are not used in ``shift``.


Data format
-----------

Word and block order
~~~~~~~~~~~~~~~~~~~~

Bit 0 of a port's ``phy_data`` word is the first bit received, and word ``n``
follows word ``n-1`` of the same port. A 66-bit block is written ``b[0..65]``
in time order. Bits ``b[0]`` and ``b[1]`` are the sync header and
``b[2..65]`` the payload. A data block has the header ``b0,b1 = 0,1`` and a
control block ``1,0``. A block is not aligned to words, and the aligner finds
its offset from the burst delimiter.

Codeword
~~~~~~~~

A codeword on the line is 27 data blocks followed by four parity blocks, 31
blocks or 2,046 bits. In this document "data block" means one of the 27
non-parity blocks of a codeword, whatever its header.

* Each data block is transcoded to 65 bits ``t[0..64]`` with ``t[0] = b[1]``
  and ``t[1..64] = b[2..65]``. The header bit ``b[0]`` is dropped.
* The payload stream ``P[0..1783]`` is the 27 transcoded blocks (1,755 bits)
  followed by 29 zero bits. Data symbol ``k`` (0 to 222) is ``P[8k..8k+7]``
  with ``P[8k]`` as its least significant bit.
* Parity block ``q`` (0 to 3) has the header 00 for ``q`` = 0 and 3 and 11 for
  ``q`` = 1 and 2. Its payload holds parity symbols ``8q`` to ``8q+7``. Symbol
  ``j`` of the block lies in ``b[2+8j..9+8j]``, least significant bit first.
  Parity symbol ``j`` (0 to 31) of the codeword is codeword symbol
  ``223+j``.

The code is RS(255,223) over GF(2^8) with the field polynomial
``x^8+x^4+x^3+x^2+1`` (0x11D) and ``alpha = 0x02``. Symbol ``k = 0`` is first
in time and is the coefficient of ``x^254``. The generator is the product of
``(x - alpha^i)`` for ``i = 0..31``, and the syndromes are
``S_i = r(alpha^i)`` for ``i = 0..31``. An error at transmission index ``k``
has the locator ``alpha^(254-k)``.

A burst's last codeword may be shortened to ``k`` data blocks
(``1 <= k < 27``) followed by the four parity blocks. The parity is computed
as for a full codeword whose missing data blocks are zero, so the data symbols
keep their positions and the zeros take the positions just before the parity.
The receiver learns that a codeword was shortened only from the end-of-burst
delimiter after its fourth parity block.

Payload words and correction masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside a slice a codeword is held as 28 payload words. Word ``j`` (0 to 27)
holds ``P[64j..64j+63]`` with ``P[64j]`` in bit 0, and word 27 holds
``P[1728..1783]`` in bits 0 to 55. A correction mask word ``j`` covers data
symbols ``8j`` to ``8j+7``, symbol ``s`` of the word in bits ``8s+7:8s``.

Delimiters
~~~~~~~~~~

Both delimiters are 66-bit patterns with the control header
(``b0,b1 = 1,0``), and payload bit ``i`` is ``b[2+i]``.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Delimiter
     - Payload
     - Accepted when
   * - burst delimiter (``FEC_BURST_DELIMITER``)
     - ``64'h6BF8_D812_D858_E4AB``
     - the port searches, at any of the 64 bit offsets, with a Hamming
       distance over 66 bits at most the burst threshold (default 6)
   * - end-of-burst delimiter (``FEC_END_DELIMITER``)
     - ``64'h4BE6_4B7E_9C52_2D06``
     - the port is locked, at the locked offset, in a block that may follow
       a codeword's fourth parity block, with a distance at most the end
       threshold (default 3)

While a port searches, the correlators look at a 129-bit window (two words and
the first bit of the next), so that a delimiter starting at bit 63 of a word
is found. A found burst delimiter fixes the block offset. From then on blocks
are cut at that offset until the burst ends.

The end-of-burst delimiter is looked for only at the block positions where a
codeword, full or shortened, may have just ended. For a codeword that started
at block position 0 these are positions 5 to 31, the block after the fourth
parity block of a shortened codeword with one to 26 data blocks or of a full
one. Payload that matches the delimiter anywhere else is data.

Erasure hints
~~~~~~~~~~~~~

A data block whose header is invalid (00 or 11) marks exactly one erasure,
the symbol that holds its transcoded header bit ``t[0]``. For data block
``b`` (0 to 26) this is data symbol ``floor(65b/8)``. Parity blocks give no
hints. A codeword therefore has at most 27 erasures, all at distinct
positions. The slice setting ``use_hints`` (default 1) gates every hint on its
way to the solver, and with it at 0 the decoder corrects errors only.

A codeword is corrected when ``2*errors + erasures <= 32`` and the number of
roots found by the Chien search equals the degree of the errata locator.
Otherwise it is uncorrectable. For a shortened codeword of ``k`` data blocks
the search covers only its data symbols 0 to ``ceil(65k/8) - 1`` and its
parity symbols 223 to 254, so a root at one of its zero positions is never
found and leaves the codeword uncorrectable. A full codeword is searched at
all 255 positions.


Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 100 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``clk_ref``
     - in
     - 1
     -
     - MPCP reference clock, 156.25 MHz
   * - ``rst_ref_n``
     - in
     - 1
     - async
     - reference reset, active low
   * - ``phy_valid``
     - in
     - 32
     - ``clk_core``
     - bit ``p``: a word of port ``p`` is on ``phy_data``
   * - ``phy_grant``
     - in
     - 32
     - ``clk_core``
     - bit ``p``: the scheduler's grant window of port ``p`` is open, a
       level sampled in every cycle
   * - ``phy_data``
     - in
     - 2048
     - ``clk_core``
     - port ``p`` in bits ``64p+63:64p``
   * - ``mac_valid``
     - out
     - 4
     - ``clk_core``
     - bit ``s``: a block on stream ``s``
   * - ``mac_port``
     - out
     - 20
     - ``clk_core``
     - bits ``5s+4:5s``: the block's port, ``{slice, local port}``
   * - ``mac_sop``
     - out
     - 4
     - ``clk_core``
     - bit ``s``: first block of a burst
   * - ``mac_eop``
     - out
     - 4
     - ``clk_core``
     - bit ``s``: last block of a burst
   * - ``mac_header``
     - out
     - 8
     - ``clk_core``
     - bits ``2s+1:2s``: sync header, bit 0 is ``b0`` and bit 1 is ``b1``
   * - ``mac_data``
     - out
     - 256
     - ``clk_core``
     - bits ``64s+63:64s``: block payload, bit ``i`` is ``b[2+i]``
   * - ``mac_time``
     - out
     - 128
     - ``clk_core``
     - bits ``32s+31:32s``: burst stamp in 16 ns quanta, valid with
       ``mac_sop``
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``
     - in
     - 1 each
     - ``clk_ring``
     - ring frame from the host
   * - ``ring_in_addr``
     - in
     - 16
     - ``clk_ring``
     - frame address
   * - ``ring_in_data``
     - in
     - 32
     - ``clk_ring``
     - frame data
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``
     - out
     - 1 each
     - ``clk_ring``
     - ring frame back to the host
   * - ``ring_out_addr``
     - out
     - 16
     - ``clk_ring``
     - frame address
   * - ``ring_out_data``
     - out
     - 32
     - ``clk_ring``
     - frame data
   * - ``tref_load``
     - in
     - 1
     - ``clk_ref``
     - load the MPCP time counter
   * - ``tref_time``
     - in
     - 32
     - ``clk_ref``
     - value to load, in 16 ns quanta
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80 each
     - chain's own
     - scan chains, see `Scan`_

The functional inputs are timed against the mean clock arrival at the
registers of the top (300 ps input delay on ``phy_*``, 330 ps output delay on
``mac_*``, 5 ns on ``ring_*`` both ways, 2.9 ns on ``tref_*``).


PHY input
---------

The staging captures a port's word when ``phy_valid`` is set and either the
grant window is open or the port is within its tail. The grant closes in the
first cycle with ``phy_grant`` at 0 after a cycle with it at 1, and the tail
starts there. The tail ends with its 33rd word or with cycle 299 after the
close (the close cycle counting as 0), whichever comes first, and a word
taken in cycle 299 is the tail's last. It lets a codeword that starts in the
last in-grant bit (2,045 more bits) and the end-of-burst delimiter behind it
(66 bits) arrive after the grant closed. A cycle with ``phy_grant`` at 1
during a tail opens a new grant and ends the tail. Words outside a grant and
its tail are ignored, and so are all words of a port whose bit in the
staging's port enable mask is 0. Only captured words count toward the tail's
33, so the words of a disabled port do not.

A port's words arrive at line rate (10.3125 Gb/s, 32 words in 268 core
cycles), so ``phy_valid`` of one port is set at most once in any eight
consecutive cycles. At that rate no word is lost, whatever the pattern of
grants, closes and reopens (see Staging-slice link). A port can hold three
words on their way to its slot. A word that arrives when all three are taken
is dropped, and the port's overflow flag is set.

The decoder needs no gap between the bursts of one port. Words between bursts
are ignored while the port searches for the next burst delimiter.


Burst processing
----------------

Each port is in one of two states, search or locked. It starts in search after
reset.

* In search, the slice looks for the burst delimiter at every bit offset.
  When it is found the port locks at that offset, the lowest one when several
  match. The next block is the first data block of the burst's first
  codeword, unless it is the end-of-burst delimiter, which ends an empty
  burst from which nothing leaves. After a tail's end the search starts
  afresh with the port's next captured word, so no delimiter is found across
  a tail's end. A burst delimiter that ends in a tail's last word is not
  found either, unless it ends in that word's first bit.
* Locked, the slice cuts 66-bit blocks at the locked offset. Every 31 blocks
  form a codeword. After each codeword's fourth parity block, and after
  every block that could be the fourth parity block of a shortened codeword,
  the slice checks for the end-of-burst delimiter.
* The burst ends at an accepted end-of-burst delimiter, or when the port's
  tail ends, whichever comes first. The port then returns to search.

A codeword that is still open when the tail ends is cut. It leaves with error
headers and is counted as uncorrectable. The burst's last block, whether it
belongs to a cut codeword or to the last complete one, carries ``mac_eop``.

A codeword is late when the word that holds the last bit of its last block is
a tail word. It is counted in the late counter and otherwise decoded as usual.
A cut codeword always counts as late.


MAC streams
-----------

Stream ``s`` carries the blocks of slice ``s``. There is no back-pressure, and
the MAC must take a block in every cycle that ``mac_valid`` is set.

* Only data blocks leave. Parity blocks and delimiters are dropped.
* A corrected codeword's blocks carry the corrected payload. The header is
  restored from the corrected ``t[0]``, data (``mac_header = 2'b10``) when it is
  1 and control (``2'b01``) when it is 0.
* An uncorrectable codeword's blocks carry ``mac_header = 2'b00`` and the
  payload as received.
* ``mac_sop`` is set on the first block of a burst and ``mac_eop`` on its last.
  A burst of one block has both.
* ``mac_time`` carries the burst stamp with ``mac_sop`` and is 0 on every
  other block. The stamp is the MPCP time of the word holding the burst
  delimiter's first bit, within one quantum of the time counter's value when
  that word was at ``phy_data``.

Blocks of one port leave in the order received. Blocks of different ports
interleave with no order between them. Each cycle the stream sends, in this
order of priority:

1. the first block of a codeword that is ready (its verdict is known or it
   needs no decoding), provided no earlier codeword of its port still has
   blocks to send. Codewords recorded at most 71 cycles before (the record
   cycle counting as 0) go first, then the others, and within each group the
   one recorded first. The record comes six cycles after a full or cut
   codeword's last word at the ``stg_`` input register, and after the
   rebuild for a shortened codeword. A codeword recorded while a shortened
   codeword of its own port that started before it waits for its rebuild is
   held until that one has been recorded, and so is a codeword recorded
   while an earlier one of its port is held. Held codewords are released
   one a cycle in the order they started, and a codeword that is not held
   is released at its record and never waits for them. A port's codewords
   therefore leave in the order they started.
2. the next block of a started codeword, the one with the fewest blocks
   left, the lower record among equals (this order may lag one cycle
   behind the counts)

Only blocks that may leave take part. A block also waits while its word of
the codeword buffer is still being written, and the codeword chosen by rule 2
keeps the cycle even then. Each codeword's last data block is held back
until the 66 bits after the codeword have been seen or the tail has ended,
because only then is it known whether the block ends the burst. While held
back it does not keep the stream. A last block also waits until three
cycles have passed since the previous codeword's last block, so that events
stay four cycles apart.

From a codeword's last word at the slice's ``stg_`` input register to its
first block at the slice's ``mac_`` output register, at most 81 cycles pass
when an engine is free or the codeword needs no decoding, and no earlier
codeword of its port still has blocks to send when it is ready. The top's
MAC stage adds one cycle to the pins. For a shortened codeword the count
starts at the last word of the end-of-burst delimiter behind it, and for a
cut codeword at the last word of the slot that ended the tail. A shortened
codeword that needs decoding takes longer, because its record waits for the
rebuild of its syndromes, but its Chien search takes ``26 - k`` cycles less
than a full codeword's when it has ``k`` data blocks. It takes about
``58 + k`` cycles with no other rebuild job ahead of it, and up to about
``88 + k`` behind five, so a shortened codeword of 24 to 26 data blocks can
exceed 81 cycles by up to three. A codeword whose port still
has an earlier codeword to send leaves its first block at
most two cycles after that codeword's last block, plus one cycle for every
first block that cuts in and the wait of that last block for the event gap.
A one-block codeword's first block is also a last block, so it may wait two
more cycles for the event gap behind the block ahead, and three more for every
first block that cuts in and is itself a last block. A held codeword may
leave one cycle later for every codeword of another port that is released,
held or not, between the codeword ahead of it and itself.
Behind a full codeword ``P`` of its port that ended ``d`` cycles before it
(31 or more in one slot), the count is ``L_P + 28 + w - d``, where ``L_P``
is ``P``'s count and ``w`` the cycles in which ``P``'s blocks gave way to
first blocks or to started codewords with fewer blocks left, or waited for
the event gap. Behind an errored codeword that
ended less than 25 cycles before it, which only a shortened or cut codeword
can do, the count exceeds 81 and reaches ``108 + w`` for a cut codeword
right behind one with 25 to 27 erasures.

Each slice keeps its codewords in a buffer of 24 records and 36 half slots of
14 payload words. A codeword takes a record and two half slots at its first
data block, one for words 0 to 13 and one for words 14 to 27. A shortened
or cut codeword of at most 13 data blocks gives the second half slot back
when it is recorded, and every codeword frees the rest when its last block
has left. The buffer has room for a new codeword while a record and two half
slots are free.

Errored codewords wait for an engine in arrival order. The waiting count is
the number of errored codewords that have ended and not yet entered an engine.
An errored codeword that ends is over the backlog when the waiting count has
reached the slice's backlog limit, or when the slice's buffer has room for
fewer than two new codewords and at least one codeword waits. The codeword
that has waited longest, other than the one next in line for an engine and
those whose syndromes are still being saved, then skips the engines instead,
and the new one waits at the end of the line. When there is none, the new one
skips.

With a limit of 2 or more, an errored codeword that finds the waiting count
at the limit also makes the slice shed load. Shedding lasts until no codeword
waits and every recorded codeword has its verdict. While the slice sheds:

* every errored codeword that ends skips,
* the codewords waiting behind the start register skip, one a cycle in
  arrival order, and none enters it, so the start register's codeword is
  the last to enter an engine,
* a codeword without its verdict, in the start register or an engine, skips
  as soon as a later codeword of its port has been recorded, and released
  if it was held (rule 1 above). An engine's verdict for it is then
  ignored.

While the buffer has room for at most one new codeword, a codeword without
its verdict also skips when two decided codewords of its own port that
started after it hold records. A decided codeword is one whose verdict is known
or that needs no decoding. This holds for a waiting codeword, the start
register's and an engine's alike, once it has been released if it was held
(rule 1 above), and the skip takes effect two cycles after the condition
arises. With room for two or more no codeword skips for this reason. A
waiting codeword that skips this way leaves the line when it reaches its
head, and an engine's verdict for one that was already in an engine is
ignored.

A skipped codeword leaves with error headers and is counted as
uncorrectable. A port's codewords still leave in the order they started, and
a skip only brings forward the codewords behind it. No other errored
codeword skips the engines. A shortened codeword always finds
a place for its syndrome rebuild, so it is never closed as cut for want of
one. The limit in force is the value of slice register 0x003, but never more
than 4 with one decode engine (2 with two), which is also its reset value.
The decision is made from the waiting count before the changes of its own
cycle, the cycle after the codeword's end. With a limit of 0 every new
errored codeword skips and codewords already waiting stay, and with a limit
of 1 the new one skips. Neither starts shedding. A limit lowered to 2 or
more and to at most the waiting count starts it at the next errored
codeword's end, and the codewords waiting behind the start register then
skip.

A codeword that finds no room in the slice's buffer is not stored. None of
its blocks leave, no event is sent and no counter counts it, and if it was
its burst's last codeword the burst ends without ``mac_eop``. With shedding
the buffer is shown to hold back-to-back bursts of one shortened codeword of
one data block on every port. Below the limit it holds the same bursts with
one in five or six errored until every verdict, with no skip, which is
measured but not derived: in ``follow_slots`` and ``follow_corrected`` (seed
1) no codeword is lost or skips, and a slice holds at most 19 records and 29
half slots. The buffer is not shown to hold all traffic, because decided
codewords that wait only for the stream have no bound, and decided codewords
behind a codeword without its verdict are bounded only while the buffer is
nearly full
(Gavial-FEC specification, section Buffer slots and the backlog limit). A
testbench run treats a lost codeword as a failure.


Time reference
--------------

The MPCP time counter runs on ``clk_ref`` and counts 16 ns quanta, two steps
every five cycles. When ``tref_load`` is set in a cycle, the counter holds
``tref_time`` from the second edge after it and counts on from there. A held
copy of the counter crosses to ``clk_core`` for the staging, which takes the
time with every word it captures. The counter can be read on the ring at the
top's register 0x100.

The staging sees a load as a step of its time other than 0 or 1, which
starts the next of four eras. The load reaches the staging's intake about
12 ns after the counter holds ``tref_time`` (one ``clk_ref`` cycle for the
held copy, the synchronizer and four core registers), so words at
``phy_data`` in that time are stamped in the era before. Every word keeps
the era of its capture. A slot keeps the time of its first word in that
word's era, whether that word's era follows the port's word before it, and
the positions of its next two words whose era follows the word before them
(era steps). The times of the three eras before the present
one run on beside it, each counted on from its last value.

A delimiter is found two words after the word that holds its first bit, so
the staging sends with every word, on ``stg_rd_time``, the base time of the
word two positions back: the slot's first-word time in that word's era,
which is the first-word time plus the difference between the two eras'
times. For a slot's first two words the word two positions back lies in the
port's previous slot, and the base is in the era of the port's word before
the slot's first word. A word whose era follows the word before it is sent
with ``stg_rd_rebase``. The slice keeps the first word's base until two
words after the slot's first ``stg_rd_rebase``, and from there takes the
base sent with each word. Before that word every base of the slot is the
first word's.

The stamp of a burst is the base time sent with the word at which its
delimiter is found plus ``(offset * 25) >> 6`` quanta, where ``offset`` is
the delimiter word's position in the slot, which counts word times from the
first word (see Staging-slice link). When a delimiter starts in the last
two words of a slot and its window completes in the port's next slot, the
stamp uses that slot's base and the delimiter word's negative offset (-1 or
-2), which subtracts one quantum. A word lasts 6.206 ns or 0.388 quanta.
Every burst is thus stamped in the era in which its delimiter word was
captured, with two bounds:

* A slot's eras must lie within four: at most three loads from the capture
  of the port's word before the slot's first word to the read of the slot's
  last word, and at most two of them while the slot fills after its first
  word. At line rate that span is at most about 600 core cycles (about
  450 ns) and the fill 268. A further load gives the slot's stamps in the
  oldest era, or after the third step, a wrong time.
* Each era step between two consecutive words of a port counts as one. Two
  loads between them leave the later words one era short. Words of a grant
  at line rate are 8 to 9 core cycles apart, so both loads then fall in the
  first word's crossing, but a gap in a grant's words or the wait of a
  tail can hold two loads.


Register ring
-------------

Frames
~~~~~~

A frame is ``valid``, ``write``, ``ack``, ``addr[15:0]`` and ``data[31:0]``.
The host sends a frame with ``ack`` at 0 and waits for it to return at
``ring_out`` before it sends the next, so only one frame is on the ring. Each
node registers the frame on its way and may hold it for some cycles while it
serves a read. The frame passes the top's entry register, the top node, the
staging, slices 0 to 3 and the top's exit register, in that order.

``addr[15:12]`` selects the node (0 top, 1 staging, ``4+s`` slice ``s``) and
``addr[11:0]`` the register. The node that holds the register performs a
write, or replaces ``data`` with the value read, and sets ``ack`` to 1. A
write returns its data unchanged. A node acts only on a frame whose ``ack``
is still 0 and whose index is one of its registers. A frame that no node
holds, an unused index included, returns with ``ack`` at 0 and its data
unchanged. The entry register, the top node and the exit register add one
``clk_ring`` cycle each, and the staging and each slice two, so a frame that
no node holds returns after 13 cycles.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Index
     - Access
     - Meaning
   * - 0x000 to 0x0FF
     - read, write clears
     - error counters, index ``{port[4:0], counter[1:0], half}``
   * - 0x100
     - read
     - MPCP time, 16 ns quanta (a write is acknowledged and ignored)

There are four 64-bit counters for every port.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Counter
     - Name
     - Adds per codeword
   * - 0
     - corrected codewords
     - 1 when the codeword was corrected with at least one symbol changed
   * - 1
     - corrected symbols
     - the number of symbols changed (0 to 32)
   * - 2
     - uncorrectable codewords
     - 1 when uncorrectable, cut or sent past the engines by the backlog limit
   * - 3
     - late codewords
     - 1 when the codeword's last block arrived after the grant closed, and
       for every cut codeword

A read of half 0 returns bits 31:0 and copies bits 63:32 of the same value
into a snapshot register. A read of half 1 returns the snapshot, whatever the
counter index, so software reads half 0 and then half 1 of one counter. A
write to either half clears the whole counter. Counters wrap at 2^64.
Reads of half 0, counter writes and the time read are served by the core,
and the top node holds the frame until the answer has crossed back.

Staging registers (node 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Index
     - Access
     - Reset
     - Meaning
   * - 0x000
     - read, write
     - 0xFFFFFFFF
     - port enable mask, bit ``p`` for port ``p``
   * - 0x001
     - read, write 1 clears
     - 0
     - overflow flags, bit ``p`` set when a word of port ``p`` was dropped

Slice registers (node ``4+s``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits that a register does not name read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Index
     - Access
     - Reset
     - Meaning
   * - 0x000
     - read, write
     - 1
     - bit 0 ``use_hints``
   * - 0x001
     - read, write
     - 6
     - bits 3:0 burst delimiter threshold
   * - 0x002
     - read, write
     - 3
     - bits 3:0 end-of-burst delimiter threshold
   * - 0x003
     - read, write
     - 4
     - bits 3:0 backlog limit, reads back as written, in force up to 4
       (reset 2 and in force up to 2 in a build with two decode engines)
   * - 0x004
     - read, write
     - 0
     - spare settings word, bits 31:0
   * - 0x010
     - read, write clears
     - 0
     - bits 15:0 slot gap: the largest number of idle cycles between a
       slot's last word and the next slot's first word at the ``stg_`` input
       register, over the gaps in which the next slot was ready in its banks
       before the last word was read (saturates at 0xFFFF). A gap counts when
       a ``stg_slot_ready`` pulse of a slot whose first word had not yet
       come was at the input register at least four cycles before the last
       word. The link then leaves exactly one idle cycle, so the register
       reads 1 once such a gap has occurred
   * - 0x011
     - read, write clears
     - 0
     - bits 7:0 largest latency in cycles from a codeword's last word at the
       ``stg_`` input register to its first block at the ``mac_`` output
       register, over codewords that bypassed the engines or started in one
       without waiting. A shortened codeword is counted from six cycles
       before its record, which follows its rebuild, so its figure is lower
       than the count under MAC streams by the rebuild's extra cycles and
       its wait behind earlier rebuild jobs. The count is taken modulo 256.

Settings live in ``clk_ring`` registers and cross to ``clk_core`` as one held
word with a synchronized toggle. A written setting is in force in
``clk_core`` before its frame returns to the host. ``use_hints`` and the
backlog limit are sampled when a codeword is dispatched, and the thresholds at
every comparison, so a codeword in flight may see the old or the new value.
The status registers 0x010 and 0x011 are kept on ``clk_core`` and sent to the
ring node as one held word every 128 core cycles. A write to one of them
clears it at once and, through the settings word, in the core. A value sent
before the clear reached the core is not taken afterwards.


Partition ports
---------------

Every partition port is registered on its own side. An input is captured in a
register before any logic, and an output is driven straight from a register.
The staging's PHY inputs follow the same rule. The intake register takes
``phy_data`` and the time in every cycle with no enable, and ``phy_valid``
and ``phy_grant`` in registers of their own, so every PHY pin meets only a
register's data pin. Whether a word is used is decided a cycle later from
the registered valid and grant.

``fec_staging``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 14 36

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1 each
     -
     - core clock and its synchronized reset
   * - ``clk_ring``, ``rst_ring_n``
     - in
     - 1 each
     -
     - ring clock and its synchronized reset
   * - ``phy_valid``, ``phy_grant``
     - in
     - 32 each
     - ``clk_core``
     - as at the top
   * - ``phy_data``
     - in
     - 2048
     - ``clk_core``
     - as at the top
   * - ``mpcp_time``
     - in
     - 32
     - ``clk_core``
     - MPCP time from the top's crossing, four core cycles ahead of the
       top's core time and rounded to the nearest quantum, so that a word
       stamped at the intake carries the time at which it was at the PHY pins
   * - ``stg_*``
     - out
     - 4 x link
     - ``clk_core``
     - the staging-slice link, slice ``s`` in the ``s``-th field of each
       packed port
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 51 each
     - ``clk_ring``
     - ring frame
   * - ``scan_en``
     - in
     - 1
     -
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - chain's own
     - chains 0 to 10 ``clk_core``, chain 11 ``clk_ring``

``fec_slice``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1 each
     -
     - core clock and its synchronized reset
   * - ``clk_ring``, ``rst_ring_n``
     - in
     - 1 each
     -
     - ring clock and its synchronized reset
   * - ``slice_id``
     - in
     - 2
     -
     - tied to ``s`` at the top, selects ring node ``4+s`` and the port
       numbers on ``mac_port``
   * - ``stg_*``
     - in
     - link
     - ``clk_core``
     - the staging-slice link
   * - ``mac_valid``, ``mac_sop``, ``mac_eop``
     - out
     - 1 each
     - ``clk_core``
     - as one stream at the top
   * - ``mac_port``
     - out
     - 5
     - ``clk_core``
     - ``{slice_id, local port}``
   * - ``mac_header``
     - out
     - 2
     - ``clk_core``
     -
   * - ``mac_data``
     - out
     - 64
     - ``clk_core``
     -
   * - ``mac_time``
     - out
     - 32
     - ``clk_core``
     -
   * - ``evt_*``
     - out
     - 13
     - ``clk_core``
     - codeword events, see `Events`_
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 51 each
     - ``clk_ring``
     - ring frame
   * - ``scan_en``
     - in
     - 1
     -
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - chain's own
     - chains 0 to 14 ``clk_core``, chain 15 ``clk_ring``

The top's ``scan_in`` and ``scan_out`` hold slice ``s`` in bits
``16s+15:16s``, the staging in bits 75:64 and the top's own four chains in
bits 79:76 (76 and 77 ``clk_core``, 78 ``clk_ring``, 79 ``clk_ref``). In the
RTL a partition's ``scan_out`` is tied to 0, and the chains are stitched after
synthesis.


Staging-slice link
------------------

The link runs on ``clk_core``, is registered on both sides and runs from the
staging to the slice only. The staging packs the four links into its
``stg_`` ports, slice ``s`` in the ``s``-th field.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Width
     - Meaning
   * - ``stg_slot_ready``
     - 8
     - bit ``p``: one more slot of port ``p`` became ready (one-cycle pulse)
   * - ``stg_next_valid``
     - 1
     - the staging has taken a slot for the stream (one-cycle pulse)
   * - ``stg_next_port``
     - 3
     - local port of that slot, 0 to 7, with ``stg_next_valid``
   * - ``stg_rd_valid``
     - 1
     - a slot word
   * - ``stg_rd_first``, ``stg_rd_last``
     - 1 each
     - first and last word of the slot
   * - ``stg_rd_data``
     - 64
     - the word
   * - ``stg_rd_port``
     - 3
     - port of the slot
   * - ``stg_rd_tail``
     - 1
     - the word is a tail word
   * - ``stg_rd_time``
     - 32
     - MPCP time of word 0 in the era of the word two positions back, with
       every word (see Time reference)
   * - ``stg_rd_tail_end``
     - 1
     - a tail ends with this word
   * - ``stg_rd_rebase``
     - 1
     - the word was captured in the era after that of the port's word before
       it

Slots
~~~~~

A port has two slots of 32 positions. A slot becomes ready when it is
sealed, full or holds a tail end, and not before the tail end after its last
word is known. A port offers one slot at a time, the older first. A slot
that is not yet ready keeps taking the port's words, those of a new grant
included, so that a grant that closes and reopens quickly cannot use up both
slots. A ready slot takes no more words, and the port's next word seals it
and goes to the other slot. ``stg_slot_ready`` pulses once per slot, in the
first cycle in which the staging may take it.

Positions follow time. A slot's first word takes position 0, and the slot
keeps its MPCP time and its era steps (see Time reference). A new grant's first word takes the position of its word
time counted from the slot's first word, and every other word the position
after the word before it. Two consecutive captured words of a port ``d``
cycles apart are ``floor((134 + 32 d) / 268)`` word times apart, which is
exact for words on the line-rate pace, and these add up from the slot's
first word. A position that a new grant's first word skips holds no word of
the port. It is streamed like the others as a word that is not a tail word
and ends a tail, and its data has no meaning.

A slot that is not yet ready seals in two more cases, and the word that
seals it starts the other slot at position 0:

* A new grant's first word comes while the other slot is free (taken by the
  stream or empty), unless the slot starts in a tail and has taken no new
  grant yet.
* A new grant's first word would take position 32 or later. On the line-rate
  pace that word comes no earlier than the 33rd word of a grant that fills
  the slot.

A slot thus takes any number of closes and opens. Each word carries its own
flags, ``stg_rd_tail`` for a tail word and ``stg_rd_tail_end`` for a word
with which a tail ends. A tail ends with its last captured word (its 33rd
word or the word taken in cycle 299), or with the port's last word before
the end when the tail ends with no word of its own: a grant reopens before
the next word, a reopened grant closes again before its first word, or the
timeout runs out. The position before a new grant's first word therefore
always ends a tail. A slot that holds the port's last word is not ready
before the tail end after that word is known, so the end is sent with that
word in whichever slot holds it.

Stream
~~~~~~

* The staging picks the slots of a slice's ports in round-robin order. It
  picks a ready slot, that of the next port after the last one picked, in
  every cycle in which it issues the bank read of a slot's last word, and in
  every cycle in which it issues no read while no picked slot waits to
  start. A port has at most one ready slot.
* The staging takes (freezes) the picked slot in the next cycle. A frozen
  slot may be filled again while it streams, but a word is written only to a
  position that the stream has already read.
* ``stg_next_valid`` comes in the cycle after the take, and the slot's first
  word follows exactly four cycles after it, one word a cycle. At most two
  announced slots have not yet sent their first word.
* A slot follows the one before it after exactly one idle cycle when its
  ``stg_slot_ready`` pulse was on the link at least four cycles before the
  previous slot's last word, which is the case when it was ready in its banks
  before that last word was read. This holds for slots of any length.
* A slot that becomes ready later waits for the next cycle in which the
  staging may pick a slot. Its first word then follows at least two idle
  cycles after the previous slot's last word.

A port served in two consecutive slots needs no special care at the link.
Inside the slice the port's state and partial syndromes then stay in the
working registers.

Events
------

A slice reports every codeword that leaves it, one event per codeword, in the
cycle its last block is at ``mac_``. At most one event occurs in any four
cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Signal
     - Width
     - Meaning
   * - ``evt_valid``
     - 1
     - an event
   * - ``evt_port``
     - 3
     - local port
   * - ``evt_corrected``
     - 1
     - corrected with at least one symbol changed
   * - ``evt_symbols``
     - 6
     - symbols changed, 0 to 32
   * - ``evt_uncorrectable``
     - 1
     - uncorrectable, cut, or sent past the engines by the backlog limit
   * - ``evt_late``
     - 1
     - the codeword's last block arrived after the grant closed

The top adds every event to the counters of port ``{slice, evt_port}`` in
the cycle after it arrives, at any rate that the event gap allows.


Scan
----

In ``shift`` every chain runs from its ``scan_in`` bit to its ``scan_out``
bit on its own domain's clock at 100 MHz. A chain never crosses a domain. The
synchronizer flops (registers named ``sync_stage*``) are not scanned. Each
chain holds at most about 2,000 flops.


Resets
------

``rst_core_n``, ``rst_ring_n`` and ``rst_ref_n`` are active low and
asynchronous at the top's pins. Each one passes a synchronizer at the top
that asserts at once and releases on the second edge of its own clock. It is
then registered on its way, and reaches every register of its domain as a
synchronous reset. Only the synchronizers use an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Released after the pin rises, in own clock cycles
     - ``rst_core_n``
     - ``rst_ring_n``
     - ``rst_ref_n``
   * - top logic
     - 3
     - 3
     - 3
   * - staging
     - 6
     - 3
     -
   * - slices
     - 5 (receive side 6)
     - 4
     -

Assertion reaches the same registers one to four cycles after the pin
falls, in the same order.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low time
     - Why it is long enough
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles (47.4 ns)
     - The synchronizer and the distribution registers take six cycles, and
       one more edge clears every register. The rest covers the one core
       handshake that another domain waits for. A ring access waiting for the
       counters is answered at once while the core is in reset, and the
       answer crosses back through two ``clk_ring`` synchronizer stages
       (about 30 ns with the core side's own two stages), so the frame has
       left the top node before the core is released.
   * - ``rst_ring_n``
     - 8 ``clk_ring`` cycles (80 ns)
     - The synchronizer and distribution take four cycles, and one more edge
       clears every register. While reset, the top node's request toggle
       follows the core's reply through a two-stage synchronizer, so that no
       core operation is left one step apart, which needs two more cycles.
   * - ``rst_ref_n``
     - 8 ``clk_ref`` cycles (51.2 ns)
     - The synchronizer and the distribution register take three cycles, and
       one more edge clears the counter and its held copy. The rest is
       margin. The core needs no reset of its own for this domain.

The lengths hold with all three clocks running. A domain whose clock is
stopped is still reset at once by the asynchronous assertion at its
synchronizer, but its registers clear only when its clock runs.

While a domain is in reset none of its ports takes a transfer. The MAC
streams, events and ring output stay invalid, PHY words and ring frames are
dropped, and ``tref_load`` is ignored. Every port takes transfers from the
first cycle after the release has reached the logic behind it (the table
above), and ignores them before. The root clock gates are held open during a
reset, so that gated units are cleared too.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``rst_core_n`` clears every burst, slot, codeword and engine. The staging
  drops the words it holds, every port returns to search, the buffers are
  freed and the MAC streams go invalid within three cycles. A burst in
  progress ends without ``mac_eop``, and the MAC must discard it. The error
  counters keep their values and count every event sent before the slices
  entered reset. The ring settings and the port enable mask keep their values
  in the ring domain, and the core takes them up again right after the
  release. The core also takes the present MPCP time at once. Both
  status figures return to 0 with the next status word. A read that waits for
  the core during the reset returns with ``ack`` at 1 and data 0, and a write
  with ``ack`` at 1 and its data unchanged. A counter clear sent then is not
  performed.
* ``rst_ring_n`` drops any frame on the ring, so the host must send it again.
  Every setting and the port enable mask return to their defaults. The
  staging sends the mask to the core once after each release of the reset,
  so the core enables every port again within the crossing time. Traffic
  goes on with the default settings. The overflow flags and both status
  figures are cleared, and the flags read 0 after the reset until a word is
  dropped again. The error counters keep their values.
* When the core takes up the defaults after a ring reset depends on the
  settings toggle. The ring side announces its word once after each release
  of the ring reset and once for every write to the slice's registers
  (settings and the two status clears). Each announce inverts the toggle,
  and a ring reset returns it to 0. After an odd number of announces since
  the last release the toggle is at 1, and the core takes the defaults within
  the crossing time of the reset's assertion. After an even number the
  toggle is already at 0, so the core keeps the settings in force through the
  reset and takes the defaults with the first announce after the release.
* ``rst_ref_n`` sets the MPCP time counter to 0, and it counts on from there
  until the next ``tref_load``. The core sees the new time within three
  ``clk_ref`` cycles of the release. Stamps made in the meantime use that
  time. Traffic goes on.

Resets together
~~~~~~~~~~~~~~~

Any two or all three resets together act as each alone, and the order of
release is free. The error counters are the one exception. After a core
reset the top clears them only when ``rst_ring_n`` was asserted while the
core was in reset, or released less than three ``clk_ring`` cycles before the
core reset began, as at power-up. A ring reset and a core reset further apart
act as each alone and keep the counters. The clear writes all 128 words, one
every second cycle, and takes about 260 ``clk_core`` cycles after the release.
Events that arrive meanwhile are counted, and ring accesses to the counters
wait until it is done. No other SRAM content is read before it has been
written after a reset.


Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests that meet
     - Outcome
   * - Counter events of all four slices, at any rate
     - Every event is counted. It is added to its port's pending counts in
       the cycle after it arrives, and the SRAM takes a counter's pending
       count later in one update.
   * - Counter event and ring read of that counter
     - The read returns the value either before or after the event, never a
       mix. Half 0 and its snapshot come from one read, so the two halves
       always belong together.
   * - Counter event and ring write (clear) of that counter
     - The clear is ordered with the events. The counter ends at 0, or at the
       event's increment if the event comes after the clear. The old value
       never returns.
   * - Counter updates, ring accesses and the clear after reset
     - The clear after reset goes first, then a ring access, then the sweep
       that takes the pending counts into the SRAM, one counter every second
       cycle. Events are never held back.
   * - Slot write and slot read in one bank
     - The read goes first and the write waits in its port's write queue.
       Every word of a slot is in its bank before the stream reads it. A
       slot that streams is written again only at positions the stream has
       already read, and not at all while it waits to start.
   * - Writes of several ports to one bank
     - The bank serves them in round-robin order, one a cycle when no read is
       due.
   * - Codeword buffer write and read
     - The read goes first and the write waits in a queue of three words. A
       word is read only after it was written. A half slot is written for a
       new codeword only after it was freed, by the last read of the codeword
       before or, for a second half slot that codeword never reads, at its
       record.
   * - Erasure list write and an engine's read of it
     - The list is read only after its last word was written at the codeword's
       end, so the engine always sees the complete list.
   * - A port served in consecutive slots
     - The port's state and partial syndromes stay in the working registers.
       The syndrome SRAM is neither written nor read between the two slots.
   * - Two codewords ready in one cycle
     - The first block of the one that ended first goes first when both are
       in the same group of rule 1 under MAC streams, and the other follows
       in the next cycle.
   * - An errored codeword ends when the waiting count has reached the
       backlog limit, or with room for fewer than two new codewords in the
       buffer
     - The longest-waiting codeword other than the next in line and those
       still being saved skips the engines, and the new one waits. With
       none, the new one skips. At the limit, with a limit of 2 or more,
       the slice then sheds load as given under MAC streams.
   * - A waiting codeword skips for its decided followers and reaches the
       head of the line
     - It leaves the line instead of entering the start register. If it
       became the head in the cycle before, it may still enter the start
       register and an engine, whose verdict for it is then ignored.
   * - Backlog limit written while codewords wait
     - The new limit applies from the next backlog decision. Codewords
       already waiting stay in the line, even above a lowered limit.
   * - An errored codeword ends in the cycle an engine takes the start
       register's codeword
     - The waiting count still includes the codeword being taken.
   * - Two engines ready for the start register's codeword
     - The one with fewer codewords in flight takes it, the lower engine
       among equals.
   * - Ring write of a setting during traffic
     - A codeword in flight uses the old or the new value, sampled at the
       points given above. The order is otherwise free.


Revision B
----------

Revision B is the slice of revision A with two functional changes made on the
frozen layout. No port, pin or timing budget changes, and every register not
named here keeps its address, reset value and meaning. The top, the staging
and the ring frames are the same in both revisions.

Late codewords
~~~~~~~~~~~~~~

A codeword is late when its last block arrived after its port's grant closed
(in a tail word). A cut codeword is always late. In revision B every block of
a late codeword leaves with ``mac_header = 2'b00``, as an uncorrectable one
does. Everything else about the codeword stays as in revision A:

* It is decoded as usual. Its payload is the corrected payload when the
  engine corrected it, and the payload as received when it is uncorrectable.
* ``mac_sop``, ``mac_eop``, ``mac_time`` and the order of its blocks are
  unchanged.
* Its event is unchanged. ``evt_late`` is 1, and ``evt_corrected``,
  ``evt_symbols`` and ``evt_uncorrectable`` follow the decoder's verdict.

The counters therefore count a late codeword as before. Counter 3 (late
codewords) adds 1. Counters 0 and 1 add the corrected symbols when it was
corrected, and counter 2 adds 1 only when it was uncorrectable, cut or sent
past the engines. The error headers alone never count it as uncorrectable.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Codeword
     - ``mac_header``
     - Payload
     - Counters
   * - in time, corrected or clean
     - ``2'b10`` or ``2'b01``
     - corrected
     - 0 and 1 by its symbols
   * - in time, uncorrectable
     - ``2'b00``
     - as received
     - 2
   * - late, corrected or clean
     - ``2'b00``
     - corrected
     - 0 and 1 by its symbols, and 3
   * - late, uncorrectable, or cut
     - ``2'b00``
     - as received
     - 2 and 3

Ignoring erasure hints
~~~~~~~~~~~~~~~~~~~~~~

Bit 0 of the spare settings word (slice register 0x004) becomes
``ignore_hints``. While it is 1 the slice's decoder ignores every erasure hint
and corrects errors only, as with ``use_hints`` at 0. The host sets it when a
PHY adapter whose hints are not yet qualified is brought up on one of the
slice's ports, and clears it once that adapter's hints are qualified.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Index
     - Access
     - Reset
     - Meaning
   * - 0x004
     - read, write
     - 0
     - bit 0 ``ignore_hints``, bits 31:1 spare

The ring address is ``0x4004 + 0x1000 * s`` for slice ``s``. Hints reach the
solver only when ``use_hints`` is 1 and ``ignore_hints`` is 0. The bit crosses
to ``clk_core`` in the settings word, so a written value is in force before
its frame returns to the host. Like ``use_hints`` it is sampled when a
codeword is loaded into an engine, from the codeword end register or from the
wait queue, so a codeword that waits for an engine uses the value in force
when it leaves the queue. A codeword already in an engine keeps its erasures.
The hints are still written to the erasure list, and the bit changes nothing
at the receive side, the counters or the output.

A ring reset returns the bit to 0 with the other settings. A core reset
alone keeps it, and the core takes it up again right after the release.
Bits 31:1 of 0x004 read back what was written and have no effect.
