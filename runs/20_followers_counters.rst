Run 20: decided followers, pending counts and the slot table's reopens
=====================================================================

Three faults under legal input were reported against the RTL of c68518f.
Two are mended, each with a directed run that fails before the mend and
passes after it, and every level went through layout again. The third is
not mended in the layout, because the mend that covers every grant pattern
does not fit the staging's outline.

============================= ==================== ================== ==================
Fault                         Directed run         Before (c68518f)   After
============================= ==================== ================== ==================
codewords lost for want of a  ``follow_slots``     72 and 28 lost     pass, 0 lost
buffer slot below the backlog                      (seed 1)           (seeds 1 to 8)
limit
counter events dropped at     ``counter_rate``     45 of 128          pass (seeds 1
full queues                                        counters low       to 3)
words dropped when a grant    ``reopen_twice``     1,874 mismatches   listed miss
reopens in its tail twice                          (seed 1)
============================= ==================== ================== ==================

Decided followers (f7afd62, merged in 53b80f2). Below the backlog limit an
undecided codeword (waiting, next in line or in the engine) is now sent ahead
with error headers, as shedding does, once three decided codewords of its
port that started after it hold slots, or two while at most three of the 18
slots are free. The counts are registered, so a pass starts from flops.
``follow_slots`` loses none of its codewords, but sends 559 of its 1,280
errored codewords past the engine in its first pattern (one in five errored)
and 417 of about 1,068 in its second, while the engine is loaded to 87% and
73%. The specification bounds each holder of slots on its own, and the sum
does not cover every traffic: decided codewords that wait only for the
stream have no bound.

Pending counts (1458177). The top's four event queues of eight, served by one
read-modify-write every second cycle, dropped events when every port ended
one-block codewords. Every counter now has a pending count in flops (7 bits,
12 for symbols) that takes an event in the cycle after it arrives, and a sweep
folds the counts into the SRAM, one counter every second cycle. A count
gathers at most 269 cycles of events, 68 of one port, against 127. The top
grows from 6,457 to 10,390 cells at synthesis.

Slot table. A slot records one close and one open, so a second grant change
seals it, and a seal while the port's other slot waits leaves the port's next
words nowhere to go. Covering every grant pattern takes two flags for each of
the 64 positions of each port, 4,096 in all. That mend passes ``reopen_twice``
on seeds 1 to 3 and the whole bench. Its leanest form, which places each new
grant's first word by time and drops the link's open fields, costs 16,475
um2 of staging cells at synthesis against 14,018. Density is the placer's,
of the area that the SRAMs leave free:

============================= =========== =============== ==========
Staging                       c68518f     first mend      lean mend
============================= =========== =============== ==========
cells at synthesis            52,856      86,250          73,768
cell area at synthesis, um2   14,018      18,181          16,475
density at placement          57.4%       74.2%           67.6%
worst setup at placement      +15.3 ps    -44.0 ps        +8.6 ps
============================= =========== =============== ==========

A trial layout of the earlier lean copy (16,917 um2) reached 69.4% at global
route (utilization, 53.0% without the mend) with 24% of the die over its
routing capacity (137% at the worst gcell)
and -174.6 ps of setup slack, on a port's queue count into its group's root
clock gate. The final lean patch, laid out in the same way from a clean
build, reached -127.6 ps (TNS -6.0 ns) at global route at 66.4%
utilization, on a group's overflow flag into the same clock gate's enable,
after -34.2 ps at the clock tree. The staging's die goal is 31,500 um2 and the top is at its own
ceiling, so the outline cannot grow, and the mend stays out of the layout as
``doc/slot_flags.patch`` (it applies to effd159). ``reopen_twice`` is a listed
miss. Revision B's ECO (b) script names the link pin ``stg_rd_open_time[16]``,
which that patch removes.

``make bench`` passes its 37 runs on the merged RTL (seed 1), with
``follow_slots`` and ``counter_rate``, and ``other_port_hold`` below. The
listed misses are ``latency_order`` (33 mismatches, unchanged) and
``reopen_twice``. ``grants`` on bench seed 6 fails with 99 mismatches on this
RTL and on 53b80f2: its error profile lets six of eight ports in step carry
errors, and three codewords go past the engines by the backlog rule, which
the run does not allow (verification plan, Not covered).

Layout
------

ECO (b) found no inverter between the hint flag's capture flop and dispatch
in the new slice, whose QN reaches the dispatch through buffers alone. The
script now puts a spare inverter beside the flop for the active-high copy
(3294d55).

Flow figures (setup at SS, hold at FF, ps):

============== ============= ============= ============= ============= =============== ===========
Level          place         cts           groute        route         eco, finish     Utilization
============== ============= ============= ============= ============= =============== ===========
``fec_slice``  +18.3 / -9.4  +1.3 / +10.0  +0.9 / +6.2   +3.3 / +10.5  +3.3 / +10.5    60.4%
``gavial_fec`` +23.4 / +25.2 +35.4 / +10.3 +29.5 / +9.7  +29.5 / +28.1 +28.8 / +28.0
============== ============= ============= ============= ============= =============== ===========

Cells at synthesis: slice 152,513 (151,189 in run 19), top 10,390 (6,457).
The staging's RTL did not change, and its layout is run 19's: rebuilt
through make with the slice's new floorplan, its floorplan is the same and
no later stage ran again. Every level routes with 0 router markers and 0
wiring faults. Revision B's slice reads +3.3 ps setup and +10.2 ps hold after
both ECOs.

Own checks
----------

============================= ===============================================
Check                         Result
============================= ===============================================
``make equiv-slice-eco_a``,   equivalent (against their patched RTL)
``-eco_b``
``make eco-cells-eco_b``      1 of 1,689 added (the renamed spare flop),
                              none moved; the new flop on a clock leaf and
                              in chain 10
``make eco-bench``            ``late_codewords`` and ``ignore_hints`` pass
``make scan-slice-eco_b``     16 chains, 4,096 bits
``make flat-timing``          func SS +6.2 ps, FF hold +11.4 ps; shift
                              +4,416.2 ps and +11.4 ps
``make clock-report``         passes: the chip's ``clk_core`` port registers
                              lie within 20.8 ps of its mean of 519.6 ps at
                              SS (window 30 ps), 26.2 ps at FF
``make vt-share``             SLVT 11.5% / 6.8% / 1.1%
``make scan-chip``            80 chains, 20,480 bits, 1,717 flops in the
                              longest
============================= ===============================================

The top's tool rows were tried again on run 19's layouts with sign-off 1.6d:
the drop check reads 7.05% VDD and 8.89% VSS at the staging's centre node,
and the legality check stops at row 1,409 of 1,298.

Sign-off
--------

The top's bench, coverage and mutant checks (``make bench-gavial_fec``, four
jobs, tree of 65eb342) pass: 17 of 17 runs, lines 99.4% and branches 99.2%,
and 26 of 30 mutants over all modules and 16 of 20 in control logic. The
survivors are 0, 7, 15 and 28, and 97, 103, 105 and 106 in control logic.
The check's own proof that a survivor changes no output stopped when yosys
ran out of memory.

The slice's checks up to its mutants (tree of 65eb342) read +2.9 ps setup and
+6.9 ps hold in the slack check and 25 of 30 mutants, with the survivors of
run 19 (1, 4, 19, 28 and 29). Survivor 1 changes only the same-port bit of
slots 9 and 11, which is read from a row that is never written.
``other_port_hold`` (65db099, abda8d2), a sign-off bench run of every level,
places the codewords so that the mutant fails with that bit at 1 and at 0.

``make signoff-run-fec_slice SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on the
RTL and bench of f52f856 (5,400 s) passes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2202 s
   PASS  slack        36 of 36 items passed, 3181 s
   PASS  mutants      2 of 2 items passed, 4416 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  routing      6 of 6 items passed, 5396 s
   SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ============== ==============
Figure                           Slice, run 19  Slice, run 20
================================ ============== ==============
Setup slack, SS                  +7.2 ps        +2.9 ps
Hold slack                       +8.0 ps        +6.9 ps
Cells at synthesis (sign-off)    151,189        152,513
Power                            39.3 mW        39.3 mW
Static drop                      0.37%          0.37%
Lines / branches covered         99.8% / 99.7%  99.8% / 99.7%
Mutants, all / control           25 / 16        26 / 16
================================ ============== ==============

The mutants are caught with ``other_port_hold`` among the runs beyond the
twelve. The twelve runs alone catch 25, which the release bar would judge.
The survivors are 4, 19, 28 and 29, and 92, 103, 105 and 107 in control
logic.

The staging's RTL and layout are run 19's, whose sign-off passed with the
bench of d137f73. It was not run again with this bench. The tops of both
revisions and revision B's slice have no sign-off run on these layouts, and
``make ir-top``, which reads the top's sign-off power, was not run.

Not run or not checked
----------------------

* The whole sign-off of ``gavial_fec``, ``fec_slice-eco`` and
  ``gavial_fec-eco``, and ``make ir-top``.
* The staging's sign-off with this bench.
* The per-word slot flags beyond a trial layout: no sign-off, no mutant
  check, and revision B's ECO (b) script does not yet fit their link.
