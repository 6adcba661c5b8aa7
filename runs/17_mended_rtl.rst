Run 17: the mended RTL through layout and sign-off
==================================================

Release 1.0 lost or garbled bursts under legal input at tail ends, slot
boundaries, shortened codewords, overload and ring reset. The RTL was mended
in both partitions, the testbench gained a directed run for each fault, and
every level went through layout again with the flow of this run. Each
directed run failed on the RTL of 7151a30 and passes on the mended RTL
(23b1669), seed 1, in the four-state simulator (``make bench``):

=================== ================================================ ============ =========
Run                 Fault                                            7151a30      23b1669
=================== ================================================ ============ =========
``tail_delimiter``  search joins a tail's last word to the next      4,897 fails  pass
                    grant's first word
``one_word_slot``   boundary window taken from the one-word slot's   80           pass
                    port
``cut_stamp``       a burst cut in its lock word takes a stale stamp 32           pass
``tail_cycle_299``  a word in cycle 299 keeps the tail open          250          pass
``timeout_end``     a tail that ends by time with no word of its     389          pass
                    own is lost
``cut_order``       a cut codeword overtakes the shortened one ahead 798          pass
``rebuild_load``    clean shortened codewords closed as cut          580          pass
``grant_reopen``    a grant reopened inside its tail                 151          pass
``ring_mask_reset`` stale port enable mask after a ring reset        48           pass
``ring_flags_reset`` overflow flags left set after a ring reset      8            pass
``short_overload``  codewords lost for want of a buffer slot         2,800        2,800
=================== ================================================ ============ =========

The sixteen earlier runs pass, and ``latency_order`` fails as before (33).
``short_overload`` stays a listed miss with 2,800 mismatches, as on 7151a30.
Two rules were tried for it and taken out again:

* With fewer than two slots free, the dispatch skipped every new errored
  codeword and dropped one waiting codeword a cycle, and the output made
  every undecided codeword with a later one of its port ready at once with
  error headers (166f531). ``short_overload`` fell to 215 mismatches, but
  with the staging's new slot release ``grants`` skipped a codeword that it
  must correct (port 30, 30 mismatches).
* The dispatch's part alone (cd5b78d) gave 1,615 mismatches and passed
  ``grants`` in the four-state simulator, but in the sign-off's two-state
  run ``grants`` skipped port 23's codeword 113 at cycle 98,234. The
  dispatch is release 1.0's again (23b1669), and the sign-off bench of the
  slice then passed (``make bench-fec_slice``: 16 of 16 items, coverage
  99.6% of branches by the design's own runs).

The slice's first sign-off run of the mended RTL caught 24 of its 30
mutants against a bar of 26. Two survivors sat in the mended logic: a data
bit of the rebuild queue's third place stuck at 1, and the boundary window's
following port inverted. Both pass the twelve sign-off runs and fail
``rebuild_load`` (56 mismatches) and ``one_word_slot`` (37) on copies of the
RTL. The sign-off takes at most twelve runs (``design`` failed with 22), so
three sign-off runs now carry directed runs on after their own stimulus:
``delimiters`` with ``one_word_slot``, ``shortened_eob`` with
``rebuild_load`` and ``resets`` with the two ring-reset runs. The first two
then counted bursts and codewords from the start of the simulation, and now
count from their own start. All five pass in the four-state simulator.

Layout
------

The mended netlists are larger:

============== ================= ================= ====================
Level          Cells, 7151a30    Cells, 23b1669    Area with scan flops
============== ================= ================= ====================
``fec_slice``  140,640           149,351           23,063 um2 (21,731)
``fec_staging`` 48,883           52,053            9,631 um2
``gavial_fec`` 6,457             6,457
============== ================= ================= ====================

The slice's outline follows its netlist, so the first layout of the mended
RTL came out 191.4 um wide, and the staging and the top, four pitches wide,
grew with it until the top would have passed its ceiling of 312,000 um2. The
slice's die is now held at 185.76 um wide (d8e7f6b), the width of release
1.0, and its ceiling of 47,100 um2 then holds it at 252.72 um high, so the
outline of every level is the release's. The slice's routed utilization is
59.7% against 56% (0.5 over to 2 under), listed in ``signoff/pending`` as the
row ``check-fec_slice``.

The staging's route stage left a loop on ``scan_en_0_630`` (M2, 734.913,
6.327 um), and the finish stage, which now stops on wiring faults, refused
the database. The ECO stage now routes again every net that the wiring check
lists (19df36b). At the staging that took two nets. At the top the list
holds the nets that the stage's own edits have just cut (3,026 nets, with
7,570 hold buffers taken out), which it routes again in any case, since the
top's routed database has no fault. Every level's finish stage counts 0
wiring faults.

With the dispatch of release 1.0 the slice's route stage ended at -0.7 ps
setup. The failing paths run from the aligner's ``block`` registers through
the transcoder's adders to its ``feed_values`` registers, about 675 ps of
logic on SLVT cells alone, with the capture clock 40 ps earlier than the
launch clock. A threshold-voltage swap had no slower cell left to change,
and repair's rounds for any gain changed nothing. The ECO stage now gives
such a register a buffer ahead of its clock pin where its own paths keep
the setup margin beyond the buffer and the paths into it keep the routed hold
margin (``delay_late_captures``, 30df4a3). Twenty ``feed_values`` registers
got one (their own paths had 100 to 345 ps of setup and their inputs 71 to
109 ps of hold), and the slice ended at +5.0 ps setup and +11.8 ps hold.

Flow figures (setup at SS, hold at FF, ps):

============== ============= ============= ============= ============= =============== ===========
Level          place         cts           groute        route         eco, finish     Utilization
============== ============= ============= ============= ============= =============== ===========
``fec_slice``  +14.5 / -8.5  -2.3 / +10.0  -23.6 / +9.9  -0.7 / +11.5  +5.0 / +11.8    59.7%
``fec_staging`` -37.6 / +4.4 +7.6 / +14.8  -4.3 / +4.4   +8.7 / +11.3  +14.3 / +15.8   53.3%
``gavial_fec`` +50.9 / +41.5 +33.6 / +10.0 +36.1 / +10.8 +41.0 / +10.2 +40.6 / +10.1
============== ============= ============= ============= ============= =============== ===========

Release 1.0's flow read +1.4 / +11.0 ps at the slice, +9.9 / +14.8 ps at the
staging and +19.4 / +10.0 ps at the top. Every level routes with 0 router
markers, and ``make check-LEVEL`` passes at the staging and the top, and at
the slice on all but the utilization. ``make equiv-LEVEL`` proved the
staging's and the top's ECO-stage netlists against the mended RTL, and the
slice's of cd5b78d; the slice's final netlist is proved in its sign-off run.

Revision B
----------

The two ECO scripts ran on the new slice (``make slice-eco_b``). ECO (b)'s
new flop went onto chain 10, and its input-margin step found
``stg_rd_open_time[16]`` at +15.9 ps setup and +13.2 ps hold in the flow and
swapped no cell. The new flag itself missed: the spare flop and the spare
AND that gates it, both RVT, drove fifteen loads of the dispatch's read
logic, and the slice ended at -11.1 ps (``u_settings.captured[13]`` to
``u_backend.u_dispatch.read_word[0]``). The script now gives the flop and
its gates SLVT in place where the flag misses the setup margin (064c630), which took the flag to +80.1 ps and the slice
to +5.0 ps setup and +11.8 ps hold.

* ``make equiv-slice-eco_a`` and ``-eco_b``: both equivalent to their
  patched RTL.
* ``make eco-cells-eco_b``: 1 of 1,671 added or moved (the spare flop,
  which the check counts as added since it changed its name and flavour), 1
  resized in place, 21 reconnected; the new flop on a clock leaf and a chain.

Own checks
----------

On the final netlists of run 17 with extracted parasitics (revision A):

========================= ==================================================
Check                     Result
========================= ==================================================
``make flat-timing``      func SS +5.3 ps, FF hold +8.3 ps; shift +4,409.3
                          ps and +8.3 ps
``make clock-report``     fails: ``clk_core`` port registers up to 34.4 ps
                          from the chip's mean of 557.3 ps at SS (window
                          30 ps), at the staging's intake registers
``make idle-ratio``       2.19% at the slow corner (idle 22.29 mW,
                          sustained 1,019.52 mW of standard cells)
``make scan-chip``        80 chains, 20,480 bits, 1,698 flops in the
                          longest
``make placement-top``    2,769,936 instances, none unplaced,
                          check_placement clean, 13.07 um from a tap at
                          worst
``make vt-share``         SLVT 12.3% / 7.2% / 0.6%
========================= ==================================================

The clock report's miss comes from the top's ECO stage, which balances each
partition's clock pin against the top's own registers. It found the staging
29.0 ps late and slice 3 37.6 ps early, took out the one delay buffer ahead
of the staging and added three ahead of slice 3. The staging had no second
buffer to take out, and its intake registers stay late against the chip's
mean, which the four slices set.

Sign-off
--------

``make signoff-run-fec_slice SIGNOFF_JOBS=6`` on these layouts passed 21
checks before the end of the working session stopped it at 5,465 s: lock,
size, design, structure, crossings, equiv, grid, lvs, bench (16 of 16), placement,
coverage, rtl, electrical, parasitics, slack (36 of 36), corners, power,
gatesim, macros, ir and drc. The mutants and timing checks had not ended,
so the run gave no verdict. An earlier whole run on the same slice with the
twelve runs alone failed only its mutants (24 of 30, see above) among the
checks that had ended.

A staging run and the top's bench check started beside it were stopped by a
guard when the machine's free memory fell under 2.5 and 4 GB. The staging's,
the tops' and revision B's whole runs were not made.

Open
----

* The sign-off runs above.
* The port register skew and the slice's utilization.
* ``short_overload``: the buffer slots under overload.
