Run 19: tail ends, the per-port start order and load shedding
=============================================================

Three faults under legal input were mended, each with a directed run that
fails before its mend and passes after it, and every level went through
layout again.

============================= ==================================== ============== ========
Fault                         Directed run                         Before         After
============================= ==================================== ============== ========
a slot that takes a second    ``reopen_late_tail``                 16 (a5b516c)   pass
grant reads its first grant's
words as tail words
a record waits for the        ``start_order_hold``                 125 (a5b516c)  pass
rebuilds of other ports
codewords lost for want of a  ``short_overload``,                  2,800 and      pass
buffer slot                   ``mixed_overload``                   5,054
                                                                   (23b1669)
============================= ==================================== ============== ========

Tail ends (c9b75a5). A slot that does not start in a tail and takes a new
grant's first word while the port's other slot waits for the stream used to
record a later tail end with no word of its own by moving its close index to
its word count. The slice then read the slot as one that starts in a tail,
so the codeword that ended in the first grant's words was counted late. A new
grant's first word at a nonzero open index always follows a tail's end, so
the slice now ends a tail at the word before every nonzero open index, and
the link's tail-end bit marks only an end at the slot's last word. The
staging keeps such a slot's indices and sets a ``late_end`` flag. No port
of the link changes.

Start order (d34063e). The output held a record unlinked while any codeword
that started before it had ended unrecorded, and while any other record was
unlinked. The port of each slot now comes with its allocation, and a record
waits only for earlier codewords of its own port. Unlinked records of a port
are relinked in start order. ``start_order_hold``'s latest follower is one
cycle inside the follow bound.

Load shedding (c35aa2a, e04b9ef, 1dc23b8). An errored codeword that finds
the waiting count at the backlog limit (with a limit of 2 or more) starts
shedding. Every errored codeword that ends then skips, the queue is dropped
from its head, and the output sends ahead every undecided codeword with a
later one of its port behind it, until no codeword waits and every recorded
codeword has its verdict. The free-slot condition acts as before, since
``grants`` meets it with one codeword waiting and must skip none.

``make bench`` runs 33 runs, all of which pass on d81d50b (seed 1,
four-state simulator). The staging's new runs ``silent_end`` and
``queued_end`` (tails that end with no word of their own, and such ends while
the last word waits for its bank) and ``start_order_hold`` follow ``idle``'s
stimulus, and ``reopen_late_tail`` follows ``grants``'s, since the sign-off
takes at most twelve runs. ``latency_order`` stays the one listed miss (33
mismatches, unchanged). Revision B's bench (``make eco-bench``) passes
``late_codewords``, ``ignore_hints`` and ``reopen_late_tail``.

Layout
------

Three changes to the flow came out of the first layouts of this RTL:

* The staging's reset and time bus inputs get 380 ps outside the staging
  instead of a link port's 490 ps (e2a1138). Both come from single
  registers of the top over top wiring only, and the chip of run 17 read at
  most 278 ps to those pins. The first staging layout missed setup by 7.1 ps
  at ``time_now`` after the eco stage, whose clock lies 44 ps early against
  the mean at SS and whose input carries seven hold buffers.
* The DC clock gates are not used (08c3da6). Repair had sized the staging's
  root gates to ICGx8DC, whose enable setup is about 20 ps longer than that
  of ICGx5. Group 0's root gate enable, which comes from the group's far
  ports across half the strip, read -1.4 ps in the sign-off's slack check
  while the flow read +20.4 ps.
* The top's hold margin after routing is 15 ps (8b44fea).
  Flat timing read the MAC output ports' hold at -0.7 ps (``mac_data[244]``,
  fast corner), 11 ps below the top's own flow.

ECO (b) found no inverted core reset on the way to the settings' refresh
flop, which the mended slice drives from its registered reset's QN through
two buffers. The script now takes a spare inverter of the ring segment
where that happens (b165dcb).

Flow figures (setup at SS, hold at FF, ps):

============== ============= ============= ============= ============= =============== ===========
Level          place         cts           groute        route         eco, finish     Utilization
============== ============= ============= ============= ============= =============== ===========
``fec_slice``  +19.4 / -8.2  +3.1 / +10.0  -0.1 / +5.5   +8.1 / +9.5   +8.1 / +9.5     60.1%
``fec_staging`` +15.3 / +4.3 +13.5 / +15.0 -35.0 / +4.7  +12.9 / +20.0 +12.9 / +20.0   54.1%
``gavial_fec`` +46.8 / +23.0 +34.5 / +10.1 +38.7 / +10.8 +36.1 / +15.6 +39.6 / +15.5
============== ============= ============= ============= ============= =============== ===========

Cells at synthesis: slice 151,189 (149,351 in run 17), staging 52,984
(52,053). The slice's eco stage had nothing to do, and the staging's neither.
Every level routes with 0 router markers and 0 wiring faults. Rebuilt
through make with the slice's new floorplan, the staging's finished DEF is
byte for byte the same. Revision B's slice reads +8.1 ps setup and +9.5 ps
hold after both ECOs.

Own checks
----------

============================= ===============================================
Check                         Result
============================= ===============================================
``make equiv-fec_staging``,   equivalent (ECO-stage netlists against the RTL)
``equiv-gavial_fec``
``make equiv-slice-eco_a``,   equivalent (against their patched RTL)
``-eco_b``
``make eco-cells-eco_b``      0 of 1,678 added or moved; the new flop on a
                              clock leaf and in chain 10
``make check-fec_staging``    93 checks pass
``make check-fec_slice``      fails on the utilization alone (60.1%)
``make flat-timing``          func SS +12.9 ps, FF hold +6.8 ps; shift
                              +4,412.7 ps and +6.8 ps
``make clock-report``         passes: the chip's ``clk_core`` port registers
                              lie within 21.5 ps of its mean of 518.5 ps at
                              SS (window 30 ps)
``make vt-share``             SLVT 13.8% / 6.8% / 0.7%
``make idle-ratio``           2.28% at the slow corner (standard cells: idle
                              23.18 mW, sustained 1,018.27 mW)
``make scan-chip``            80 chains, 20,480 bits, 1,714 flops in the
                              longest
``make placement-top``        2,770,089 instances, none unplaced,
                              check_placement clean, 13.23 um from a tap at
                              worst
============================= ===============================================

With the top's first layout of this run (hold margin 10 ps, then 15 ps after
routing), flat timing read -0.7 ps hold at ``mac_data[244]`` in both modes
at the fast corner, where the top's own flow read the port above 15 ps. The
chip's mean arrival, over every register of the chip, lies 12 ps later at
the fast corner than the top's registers' mean, and the MAC registers of
slice 3's stream are early. The top's hold margin after routing is now 27 ps
(a42630a), which took 6,174 hold buffers at the route stage.

Run 17's clock report failed at 34.4 ps, at the staging's intake registers.
The top's ECO stage now found the staging 31.5 ps late against the top's
registers and took out its one delay buffer, as before, and the new
staging's intake registers lie within the window.

Sign-off
--------

The partitions' runs were made one after the other, each with ``--record``,
which renews its rows of ``runs/signoff.csv``. The testbench was committed
anew while each run went on, and each report lists the one that it read:
d81d50b's for the slice (the runs of ``idle`` with ``silent_end`` and
``queued_end``) and d137f73's for the staging (``cut_order_wide`` after
``miscorrect`` as well).

``make signoff-run-fec_slice SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
(4,101 s) fails its mutant check alone:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2000 s
   PASS  bench        16 of 16 items passed, 2460 s
   FAIL  mutants      1 of 2 items passed, 3694 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  routing      6 of 6 items passed, 4101 s
   SIGNOFF FAIL fec_slice (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff-run-fec_staging SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
(about 2,880 s):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1506 s
   PASS  mutants      2 of 2 items passed, 2019 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS fec_staging: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ============== ============== ============== ==============
Figure                           Slice, run 18  Slice, run 19  Staging, 18    Staging, 19
================================ ============== ============== ============== ==============
Setup slack, SS                  +6.3 ps        +7.2 ps        +2.6 ps        +22.0 ps
Hold slack                       +9.2 ps        +8.0 ps        +13.7 ps       +15.7 ps
Cells at synthesis (sign-off)    149,351        151,189        52,053         52,856
Power                            39.4 mW        39.3 mW        67.9 mW        68.3 mW
Lines / branches covered         99.8% / 99.7%  99.8% / 99.7%  97.9% / 97.9%  97.0% / 97.1%
Mutants, all / control           26 / 16       25 / 16        23 / 16        28 / 18
================================ ============== ============== ============== ==============

The slice's survivors are 1, 4, 19, 28 and 29, and 92, 103, 105 and 107 in
control logic. Survivor 1 lies in the new per-port hold and reads slot 11's
same-port bits for slot 9. ``cut_order_wide`` (d137f73) reaches it on its
own run in the four-state simulator and with one of two random two-state
starts, but not when carried by ``miscorrect``, so the slice's mutant bar is
not shown on the bench that the run gives now (verification plan, Mutant
survivors). The staging's survivors are 2 and 10, and 99 and 103 in control
logic, each argued in the verification plan.

The top's bench, coverage and mutant checks ran in a local run of CI on
71852e6 (``make bench-gavial_fec``, four jobs beside the other CI steps): the
bench passes 17 of 17, lines 99.4% and branches 99.3%, and the mutant check
passes with 26 of 30 over all modules and 16 of 20 in control logic. Its
survivors are 0, 7, 15 and 28, and 102, 104, 105 and 109 in control logic;
the equivalence proof for them stopped when yosys ran out of memory. The row
``bench-gavial_fec`` of ``signoff/pending``, which run 18 needed, is taken
out. That CI run read 38 steps passed, 0 failed and one listed miss
(``check-fec_slice``, the slice's utilization).

Not run
-------

* The tops' and revision B's slice's whole sign-off runs. The top's takes
  over two hours alone and its levels check needs both partitions to pass.
  The top's two ``tool:`` rows were not tried again with it.
* ``make ir-top`` on these layouts, which reads the top's sign-off power.
* A second whole run of the slice with ``cut_order_wide``.
