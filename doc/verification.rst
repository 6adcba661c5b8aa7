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
  decoder (Berlekamp-Massey started from the erasure locator, Chien search
  over all 255 positions, Forney). It is correctable when
  ``2*errors + erasures <= 32`` and the root count equals the locator degree.
  Beyond that the model corrects or rejects exactly as this rule says, so a
  miscorrected codeword is expected with good headers and wrong data.
* The model gives the expected MAC blocks of each port (header, payload,
  ``mac_sop``, ``mac_eop``, the MPCP counter's value when the burst
  delimiter's word was at ``phy_data``) and the four counters of each port.
  "Symbols corrected" counts symbols whose value changed, so an erased symbol
  that was right adds nothing. A codeword whose syndromes are all zero is
  marked as bypassing the engines.

The model's own check, ``gavial_fec_model_check``, decodes every mix of
errors and erasures within the capability (``rho`` from 0 to 27, full and
shortened codewords, hints on and off), 600 codewords beyond it, and 80
deliberate miscorrections, and sends bursts through the generator and the
receiver with the delimiter at every bit offset, every shortened length, and
damaged or missing end delimiters. It runs on its own::

    verilator --binary --timing tb/gavial_fec_model_pkg.sv tb/gavial_fec_model_check.sv --top-module gavial_fec_model_check

and prints ``MODEL CHECK PASS``. It passes in Verilator and in the four-state
simulator with the same counts (1,632 checks, 72 miscorrections).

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
within one quantum of either. Stamps are not judged for 250 ns after a load
(a slot stamped before it may hold the delimiter), nor between
``rst_ref_n`` and the next load.

One engine takes an errored codeword every 33 cycles, and once six codewords
wait, the backlog limit sends a new one past the engine with error headers.
Which codewords that hits depends on timing that the model does not follow, so
every run keeps the engines below it. The mixed profile makes exactly 7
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
     - R5, R9, S2
   * - ``shortened_eob``
     - Every shortened length 1 to 26, codeword ends on four and on eight
       ports of one slice in the same cycle, a codeword that ends with its
       slot so that the end delimiter lies in the next one, short slots on
       pairs of ports, and back-to-back one-codeword bursts, all with the
       sparse profile.
     - R2, R5, S2, S3
   * - ``extremes``
     - ``2e + rho = 32`` for ``rho`` from 0 to 26, 31 and 33 at ``rho = 27``,
       33 at ``rho`` 1, 3 and 25, adjacent bad headers, parity blocks with
       headers 01 and 10, then ``use_hints`` at 0 on every slice (a ring
       write), each on half the ports of a slice at a time, and the backlog
       limit at 0 on slice 1.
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
       (the second is cut).
     - R5, R6, S5
   * - ``ring_counters``
     - The register map and its reset values, unowned addresses, the spare
       word, the MPCP time register, counters read while events arrive back
       to back on one port and on all four slices at once, clears by a write
       to either half, a disabled port, and the overflow flags set by
       overdriving slice 3's ports and cleared by a write of ones.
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
       its last word at ``phy_data`` to its first block at ``mac_*``. It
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
* the slices' ``evt_valid`` and ``stg_req_valid`` and the staging's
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

With the RTL and testbench of commit eadf240 every run passes in the
four-state simulator. The bench's traffic is the same in every simulator, and
Verilator gives the same results on the RTL of 3c4cf26.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Run
     - Result
     - Seconds
     - Figures
   * - ``sustained``
     - pass
     - 8
     - 1,114 codewords, stamps within -1 to 1 quanta of the counter,
       latency 97 to 633 cycles (506 without an engine)
   * - ``idle``
     - pass
     - 2
     -
   * - ``delimiters``
     - pass
     - 4
     -
   * - ``shortened_eob``
     - pass
     - 4
     -
   * - ``extremes``
     - pass
     - 6
     -
   * - ``miscorrect``
     - pass
     - 4
     -
   * - ``grants``
     - pass
     - 7
     -
   * - ``ring_counters``
     - pass
     - 4
     -
   * - ``mpcp``
     - pass
     - 3
     -
   * - ``resets``
     - pass
     - 9
     -
   * - ``reset_crossing``
     - pass
     - 9
     -
   * - ``random_start``
     - pass
     - 7
     -
   * - ``xprop`` (RTL)
     - pass
     - 1.9
     - 632 blocks and 24 events per stream, 1,792 checks
   * - ``xprop`` (placed netlists)
     - pass
     - 9.5
     - the same traffic and checks
   * - ``scan-fec_slice``
     - pass
     - 2.2
     - 16 chains, up to 1,285 flops
   * - ``scan-fec_staging``
     - pass
     - 1.6
     - 12 chains, up to 1,413 flops
   * - ``scan-gavial_fec``
     - pass
     - 1.2
     - 4 chains, up to 808 flops (6.3 s and 80 chains with the partitions)

The sustained run printed ``latency_cycles 80``, ``slot_gap_cycles 6`` and
``line_rate_pct 100``. The slot gap is over the specification's 1, which the
bench reports but does not fail on. ``sustained`` and ``grants`` also pass
with seeds 2 to 5 on the RTL of 3c4cf26. The netlist runs used netlists
written from the placed databases of the same day, whose RTL was older. The
sign-off command's own bench check was not run.

Every check was seen to fail on a bad input:

* The bench fails on a copy of the RTL whose output stage keeps the burst
  stamp on every block of a burst (24,307 stamp mismatches in ``sustained``).
  Against a behavioural stand-in built from the model with one bit of
  ``mac_header`` inverted, ``delimiters`` failed with 5,419 block mismatches.
* ``xprop`` fails on a copy of the slice scheduler without the reset of its
  ``free_in`` count (6,677 unknown values, ``stg_req_valid`` first at core
  cycle 339), and on a copy of the slice output without the reset of its free
  slot mask, where no unknown value reaches a pin but no block leaves.
* ``scan-fec_staging`` fails on a netlist whose 700th flop of chain 3 has its
  scan input tied to 0 (127 of 256 bits wrong at ``scan_out[3]``).

Not covered
-----------

* The backlog limit above 0. Which codewords pass the engines by then depends
  on timing that the interface does not fix, so only limit 0 is checked, and
  the runs keep the engines below the limit.
* ``rst_ref_n`` between a slot's first word and its read. Stamps are not
  judged until the next load has settled.
* Counters past 32 bits. The bench checks the snapshot half only at small
  values.
* A ring clear of a counter while events arrive. The interface allows either
  order, and the bench clears only quiet counters.
* Whether the error counters keep their values across ``rst_core_n`` alone.
  Gavial-FEC interface says both that they keep them and that the top clears
  them after every core reset, so the bench reads them again after such a
  reset and checks only what comes after.
* A grant that reopens inside a tail. The model ends the burst at the first
  word of the new grant, and the runs avoid the case.

Mutant survivors
----------------

The sign-off mutant check on the top (RTL frozen at a2428ee, bench of
c18750f) caught 22 of 30 mutants (73.3%, bar 85%) and 10 of 20 in control
logic (50%, bar 70%). Two later bench changes catch survivor 93 (a frame with
``ack`` already set is passed unchanged) and survivor 22 (an event read
before the other counters); the check was not run again after them.

* Survivors that can change no output, by reasoning on the netlist and not
  by proof: 0 and 97 (correction list slots 30 and 31, which a codeword that
  corrects at most 29 data symbols never reaches), 28 (one inverted address
  bit at a single-port SRAM, which reads and writes alike) and 98 (the engine
  number of a slot with one engine per slice).
* Survivors that the interface gives no figure to catch: 25 (settings taken
  every cycle instead of on each toggle, two cycles early), 13 (an engine
  turn of 34 cycles where 36 are allowed) and 27 (one bit of the latency
  register that reads 0 in the run).
* Survivors without a test yet: 16 (a slot ready at 28 words), 14 (one bit
  of the delimiter count at offset 0), 104 (symbols of buffer slot 14, which
  the runs never fill), 100 and 107 (a late flag and a reopened grant on one
  port), 99 and 102 (output order between ports, which the bench does not
  check), 101 and 108 (a fourth correction list held, the save buffer full).
