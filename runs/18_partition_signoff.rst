Run 18: the top's mutant bar and the partitions' sign-off
========================================================

This run takes run 17's layouts as they are (RTL of 23b1669, flow of
064c630) and changes the testbench alone. No layout was made again.

The top's mutant check
----------------------

CI's top-level step (``make bench-gavial_fec``, bench of 451e2f0) failed its
mutant check. It caught 26 of 30 mutants over all modules, at the bar, and
13 of 20 in control logic, one under the bar of 14:

.. code-block:: text

   note: control: 65.0% by the design's own bench alone, which is what binds at a release
   note: survivor 106 (control): rtl/staging/fec_staging_port.v:289: '~fill_closed & table_free & two_grants[fill]' inverted, ...
   note: survivor 107 (control): rtl/staging/fec_staging_port.v:219: 'tail_stop & (queued == 2'd1)' stuck at 0 in 'head_tail_last | head_entry_end | (tail_stop & (queued == 2'd1))', ...

The draw moved with the staging's rewritten slot table and the output's
links. Survivor 107 drops a tail end that comes in the cycle in which the
port's only queued word is written to its bank. The port's slot then holds
its last word until the next grant, and the open codeword runs on into that
grant. ``tail_cycle_299`` puts the last tail word exactly at cycle 299, where
the word itself ends the tail, so it never met this case.

The new directed run ``timeout_write`` places the tail's last word 1 to 4
cycles before cycle 299, one gap in each of four rounds, on two ports of
every slice (256af05). The sign-off takes at most twelve runs, so five more
sign-off runs now carry the six directed runs that were only in
``make bench``, and ``extremes`` carries ``timeout_write``. ``cut_stamp``
counted its grant's words from the start of the simulation and failed when
carried by ``ring_counters`` (port 27 closed its grant with no word), and now
counts from its own start.

The check was tried on a Verilator build of the sign-off's own mutated top
(the bench of 256af05 against the mutated design of a ``--only mutants``
run), on the exact mutants:

=============== ============================================== ===============
Mutant          Runs tried                                     Result
=============== ============================================== ===============
none            the twelve sign-off runs, and the eleven again all pass
                with random initial values
107             ``timeout_write``, ``extremes``                fail (port 18)
1, 91, 97, 104, the twelve sign-off runs                       all pass
105, 106, 109
=============== ============================================== ===============

So the top's own runs catch 26 of 30 and 14 of 20 by this count, each at its
bar. Survivor 106 only makes a port seal its slot after one word while the
other slot is free, which the slice takes by design. It is listed in the
verification plan, section Mutant survivors, as a weakness that the pins do
not show.

The whole check then ran with this bench (``make bench-gavial_fec
CHECK_THREADS=10``, 2,013 s), after the partitions' runs:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 661 s
   PASS  coverage     3 of 3 items passed, 750 s
   FAIL  mutants      1 of 2 items passed, 1613 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: yosys exited with -9: ...
           note: control: 70.0% by the design's own bench alone, which is what binds at a release

Control logic now meets its bar. Over all modules survivor 0 (a lane compare
of slice 1's correction mask stuck at 0) passes every run, and the proof
that could set it aside was killed when the machine's memory ran out (48.3
GB in use at 11:58). CI's earlier log shows only its last fifteen lines, so
whether it counted mutant 0 the same way is not known. The step is listed in
``signoff/pending`` as ``bench-gavial_fec`` until a run reaches survivor 0.

``make bench`` passes all 27 runs on ad56e3c (seed 1, four-state simulator):
the sixteen earlier runs and the eleven directed runs.

Sign-off of the partitions
--------------------------

One sign-off run fits the machine's memory at a time. The slice's run alone
reached 43.2 GB in use of 47 GB, and a staging run started beside it had to
be stopped after three minutes. The runs were made one after the other with
``--record``, which renews the partition's rows of ``runs/signoff.csv``.

``make signoff-run-fec_slice SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
(bench of 256af05, 5,898 s):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1555 s
   PASS  coverage     3 of 3 items passed, 1969 s
   PASS  slack        36 of 36 items passed, 3214 s
   PASS  drc          3 of 3 items passed, 3450 s
   PASS  mutants      2 of 2 items passed, 3874 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 4377 s
   PASS  routing      6 of 6 items passed, 5880 s
   SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ===================== =====================
Figure                           Release 1.0 (run 15)  Run 18
================================ ===================== =====================
Setup slack, SS                  +0.3 ps               +6.3 ps
Hold slack                       +10.3 ps              +9.2 ps
Cells at synthesis               140,640               149,351
Cell area placed                 23,318 um2            24,796 um2
Timed endpoints                  95,336                103,832
Power                            38.2 mW               39.4 mW
Lines / branches covered         \-                    99.8% / 99.7%
Mutants, all / control           26 of 30 / 16 of 20   26 of 30 / 16 of 20
================================ ===================== =====================

The slice's survivors are 4, 19, 28 and 29, and 92, 101, 103 and 105 in
control logic. With the twelve plain runs it caught 24 of 30 (run 17).

``make signoff-run-fec_staging SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
(bench of 256af05, 4,720 s) fails its mutant check alone:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 536 s
   PASS  bench        16 of 16 items passed, 1653 s
   PASS  coverage     3 of 3 items passed, 1739 s
   PASS  drc          3 of 3 items passed, 2132 s
   FAIL  mutants      1 of 2 items passed, 2780 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF FAIL fec_staging (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ===================== =====================
Figure                           Release 1.0 (run 15)  Run 18
================================ ===================== =====================
Setup slack, SS                  +1.6 ps               +2.6 ps
Hold slack                       +6.3 ps               +13.7 ps
Cells at synthesis               48,883                52,053
Cell area placed                 11,533 um2            11,874 um2
Timed endpoints                  69,632                70,020
Power                            68.1 mW               67.9 mW
Lines / branches covered         \-                    97.9% / 97.9%
Mutants, all / control           at the bars           23 of 30 / 16 of 20
================================ ===================== =====================

The draw over all modules moved into the rewritten slot table and write
queue. Its survivors are 2, 7, 10, 14, 18, 24 and 26, each read in the RTL in
the verification plan, section Mutant survivors. Two of them (14 and 18)
lose or misplace a tail end with no word of its own while words wait for
their bank, and need a run that makes that case on their port. The
staging's figures in ``runs/signoff.csv`` are this run's.

Not run
-------

* The top's and revision B's whole sign-off runs on run 17's layouts. The
  top's run takes over two hours alone and needs its partitions' runs first.
* CI as a whole. Its top-level mutant step was judged by the probe above,
  not by a whole run of the check.
* The port register skew and the slice's utilization stay as run 17 left
  them.
