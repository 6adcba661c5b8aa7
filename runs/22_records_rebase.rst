Run 22: every correctable codeword corrected below the backlog limit, and stamps across time loads
==================================================================================================

Two faults under legal input remained in the RTL of run 21 (7bdc970). An
errored codeword with three decided codewords of its port close behind it
was sent past the engines with error headers, though the engines were idle
and the buffer nearly empty. In bursts of one-block codewords on every port
the 18 buffer slots ran out below the backlog limit, so the pass was needed
there and many correctable codewords left uncorrected. And a burst whose
delimiter came after an MPCP time load, in a slot whose first word came
before it, was stamped in the old time base. This run mends both and lays
out every level again, with revision B's ECOs on the new slice.

Directed runs written from the interface fail on ff03cf4 (bench seeds 1, 2
and 3):

==================== ===================================================
Run                  Failure on ff03cf4
==================== ===================================================
``errored_leader``   19, 21 and 19 codewords past the engine (65 to 67 errored)
``follow_corrected`` 952, 943 and 918 codewords past the engine
``load_in_slot``     181, 193 and 200 stamps in the old time
``load_in_tail``     206, 208 and 216 stamps in the old time
==================== ===================================================

RTL
---

Slice (cf3c351, ad6b4e5):

* The Chien search of a shortened codeword of ``k`` data blocks covers
  groups 0 to ``k`` and 27 to 31, from a copy of the polynomials stepped to
  group 27 at the load, and counts only lanes that hold data or parity. It
  takes ``k + 6`` cycles against 32. In ``follow_slots`` the time from a
  codeword's record to its verdict fell from 72 to 47 cycles on average.
* The pass for three decided followers at any free count is gone. The pass
  for two acts only while the buffer has room for at most one new codeword.
* The codeword buffer keeps 24 records over 36 half slots of 14 words. A
  codeword takes a record and two halves, and a shortened or cut codeword of
  at most 13 data blocks gives its upper half back at its record. At the
  peaks of ``follow_slots`` a probe outside the repository saw about nine
  slots held on the receive side (one per port for the codeword that its
  slot of 32 words ended in, waiting 231 cycles for the next), two by
  undecided codewords and seven by decided ones behind them, each a whole
  slot of 28 words. With records the same traffic peaks at 19 records and
  29 halves.

========================== ===================== ====================
``follow_slots``, seed 1   one in five errored   one in six errored
========================== ===================== ====================
ff03cf4                    559 past the engine   417
search and pass only       54                    21
with 24 records            0                     0
========================== ===================== ====================

No codeword is lost in any of the three. Without any pass the 18 slots lost
two codewords and skipped 57 by the free-slot condition of the limit.

Staging and slice (2975327, d1ad40d, 4e486ed): every word carries the era of
its capture through the port's queue, and each slot records the position of
its first word of a later era. The group sends that word with the new link
bit ``stg_rd_rebase`` and the slot's first-word time in the new era, and the
slice stamps delimiters from there on in the new base. A slot's first word
captured before a load and written after it keeps the later era's time with
a flag, and the group takes it back to the first word's era. A storm of 20
loads on full traffic, outside the repository, gave 870, 747 and 656 wrong
stamps on seeds 1, 2 and 5 before and none after, with 12 ns after each load
exempt.

Layout of the staging
---------------------

The first layout of the rebase took each port's first-word time from a
nine-bit select of the two eras' times (77,255 cells at synthesis). Global
route read -60.5 ps (TNS -2.4 ns) at the link outputs, 68.7% utilization,
and the detailed route stopped with 493 markers, 120 of them shorts on M6,
all at x = 277 and 505 um::

  Routing has little room in the area from (0.0, 0.0) to (277.6, 38.9) um:
  1076 nets must cross its edge, and at these settings the router counts
  1100 tracks across it.

Each group's two middle banks stand back to back, so the nets between its
two logic gaps pass under them in the 15 um band south of the banks, and
that cut was full. A second detailed-route call raised the markers from 484
to 861. A core up to the die's north edge and a placement density of 0.62
each failed global route on the same cuts. The ports now take two low bits
of the earlier era for the age and keep a flag, and the group corrects the
time once per slot (77,004 cells). The detailed route then closed with no
marker, and the ECO stage read +14.7 ps.

Results
-------

================= ============== ============== ============ ============
Level             setup (flow)   hold (flow)    utilization  cells (syn)
================= ============== ============== ============ ============
fec_slice         +1.8 ps        +12.3 ps       65.7%        165,792
fec_staging       +14.7 ps       +18.2 ps       68.8%        77,004
gavial_fec        +38.4 ps       +27.5 ps                    10,462
fec_slice, rev B  +1.8 ps        +12.3 ps       65.7%
================= ============== ============== ============ ============

Every level routes with 0 router markers. Both partitions' utilizations are
over their bounds (``check-fec_slice`` and ``check-fec_staging`` in
``signoff/pending``), since their dies are at their ceilings. ECO (b) found
its weakest link input at ``stg_rd_data[60]`` (+2.1 ps) and swapped its two
hold buffers to the faster flavour. Its route keeps a 5 um loop of wire on
the scan-enable net ``scan_en_0_1060``, which the router does not count as a
marker.

``make bench`` passes all 44 runs (seed 1), ``make eco-bench`` passes
``late_codewords`` and ``ignore_hints`` on revision B, and revision A fails
``late_codewords`` with 956 mismatches. ``make eco-cells-eco_b``: 0 of
1,850 cells added or moved, the new flop on ``clknet_leaf_5_clk_core`` and
in chain 2.
