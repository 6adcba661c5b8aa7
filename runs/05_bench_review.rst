Run 05: testbench review against the interface
==============================================

Ten of the twelve runs of ``gavial_fec_tb`` failed on the RTL of b45f6fa, many
with stamp errors that no design could cause, such as::

    MISMATCH cycle 5023: port 16: mac_time 0, delimiter at 65736.22
    MISMATCH cycle 4945: port 12: mac_time 0, delimiter at 305419923.12

We checked the bench and the model against Gavial-FEC interface before
reading any more design faults out of the runs. These were the bench's own:

* A stamp was compared on the model's first block of a burst even when the
  design sent that block without ``mac_sop`` and so with ``mac_time`` 0. The
  errors near -65,900 and -305,419,923 quanta were all of this kind.
* The time truth took a loaded value one ``clk_ref`` cycle early and was a
  real number, while the interface asks for the counter's value, which holds
  the loaded value from the second edge after the load cycle and steps twice
  every five cycles. Stamps looked 0.4 to 1.2 quanta later than they were.
* The mixed load of ``sustained`` (97% errored, a third of the bursts ending
  shortened) and the runs that end codewords on many ports at once gave one
  engine more errored codewords than it takes. The backlog limit then sent
  codewords past the engine, which the model does not follow. A probe of the
  slices' dispatch showed 6 waiting at every such codeword.
* A burst that ended inside a word left its last bits in the line while the
  driver sent idle words, so after a core reset no restarted burst found its
  end delimiter, and every port cut codewords of idle data.
* A drain that timed out kept the blocks it reported, and later phases were
  compared against them.
* The latency bound took codewords that waited for an engine, which the
  slice's register leaves out.

The stamp is now judged against the counter, only where both sides set
``mac_sop``, and ``mac_time`` must be 0 elsewhere. The mixed load is exactly
93% errored, crowded runs give errors to every third codeword of a port, the
driver finishes a partial word before the line runs dry, and the latency bound
takes only codewords that bypass the engines.

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Run
     - Bench before, RTL b45f6fa
     - Bench after, RTL b45f6fa
     - Bench after, RTL 2ff4bf4
   * - ``sustained``
     - 70,576 (114 stamps)
     - 66,514 (6 stamps)
     - pass
   * - ``idle``
     - pass
     - pass
     - pass
   * - ``delimiters``
     - 1,334 (94 stamps)
     - 775 (1 stamp)
     - pass
   * - ``shortened_eob``
     - 71,181 (99 stamps)
     - 91 (13 stamps)
     - pass
   * - ``extremes``
     - 329 (53 stamps)
     - pass
     - pass
   * - ``miscorrect``
     - 32 (32 stamps)
     - pass
     - pass
   * - ``grants``
     - 53,202 (62 stamps)
     - 54,590 (5 stamps)
     - pass
   * - ``ring_counters``
     - 160 (120 stamps)
     - 50 (10 stamps)
     - pass
   * - ``mpcp``
     - 362 (146 stamps)
     - 219 (3 stamps)
     - pass
   * - ``resets``
     - 4,818 (77 stamps)
     - 30 (30 stamps)
     - pass
   * - ``reset_crossing``
     - 40 (40 stamps)
     - 3 (3 stamps)
     - pass
   * - ``random_start``
     - 248
     - pass
     - pass

The figures are mismatches. What was left on b45f6fa was the design's: a
time copy of 0 for about 30 cycles after a core reset (stamps 72 quanta early
in ``resets``), a stamp taken from the port's previous slot when the
delimiter started in the last word of a slot that reopened a grant (88 quanta
early in ``mpcp``), a cut codeword that ran on into the next grant's words,
codewords sent past the engine while a save was running with fewer than six
waiting, and an engine that fell behind a 93% errored load (131 codewords
sent past it in ``sustained`` with 6 waiting). The RTL fixed all of them by 2ff4bf4, where ``sustained`` reads
``latency_cycles 115``, ``slot_gap_cycles 6`` and ``line_rate_pct 100``.

The plan's time load during traffic was missing from ``mpcp``, where both
loads came while the lines were idle. With the load moved into traffic
(717d289) the run fails on 2ff4bf4 with 28 stamps, because the staging keeps
only the low byte of a slot's time and takes the rest from the time at the
read::

    BENCH FAIL first mismatch at cycle 4437: port 19: mac_time 305419832, counter 56 to 57 at the delimiter

The staging has kept an era bit with every slot time since c48b515, and
``mpcp`` passes again.

Two more faults of the bench showed later. The delimiters and mpcp runs also
sent errored codewords on every port at once (largest waiting counts 5, 5, 4
and 6 on 3c4cf26, with one codeword sent past the engine), and now use the
sparse profile. And calls that drew several random numbers in their
arguments gave Verilator, which evaluates them from right to left, other
traffic than the four-state simulator (1,110 codewords in ``sustained``
against 1,114). With that traffic ``sustained`` failed on 2ff4bf4 in both
simulators alike (706 mismatches from port 8 at cycle 4150), a design fault
that 9a2d3f3 had fixed. Every draw is now its own statement, and both
simulators give the same traffic and results.

At eadf240 all twelve runs pass, and ``sustained`` reads ``latency_cycles
80``, ``slot_gap_cycles 6`` and ``line_rate_pct 100``. The slot gap is still
over its limit of 1.

Not checked: the sign-off command's own bench check, and the save-buffer skip in ``fec_dispatch`` (codewords that find two
saves running still skip the engines below the limit) is no longer reached by
any run.
