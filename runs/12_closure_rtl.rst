Run 12: layout and sign-off of the changed RTL
==============================================

Run 11 took the link change alone through layout. Since then the back end,
the engine's correction lists and the staging's intake changed as well, and
the outlines follow the specification's new die-area ceilings. This run takes
the merged RTL of commit d1b3a45 through synthesis, the whole layout flow of
all three levels, the project's own checks and the partitions' whole sign-off
runs.

Changes since run 11
--------------------

Each change names the failing run or report that called for it. The
specification's status section has the same list.

* Back end (38ac2f5, specified in 3752d2e to a6c63b5): first blocks within their deadline ahead of
  late ones, then the started codeword with the fewest blocks left, three-word
  write queues at the buffer macros, and over the backlog limit the
  longest-waiting codeword skips. The limit resets to 4 with one engine. The
  listed miss ``opening_alike`` and the new run ``backlog`` called for it.
* Output stage (62d897a, 43b76ae): its order and hold-back state are
  registered a cycle ahead. The first layout of the new back end missed setup
  by 87 ps from the buffer's macro select to ``slot_head``, through 34 logic
  levels. At placement the output stage then read +36 ps.
* Codeword buffer of 18 slots of 28 words (8dfa0af, 7624078). Merged with the
  new link, ``sustained`` seeds 1 and 2 sent a codeword past the engine below
  the limit, since the faster slot stream lets a slice catch up sooner and 16
  slots ran out (8 receiving, 2 in the engine, 3 waiting, 1 streaming, 1
  held for its tail). No dispatch rule passed both ``sustained`` and
  ``backlog`` with 16 slots. The two macros' 512 words hold 18 codewords of
  28 words.
* Correction lists taken in any free order (ca6f3e7). ``sustained`` seed 1
  read 83 cycles. A probe found the solution of codeword 6 on slice 2, port 6,
  waiting five cycles for the list next in turn while two others were free.
* Staging intake (c98d73f): every PHY pin meets only a register's data pin.
  The load enable from valid and grant had left the PHY paths 13 ps inside
  their setup budget in the staging's run 09 sign-off, and the top's hold
  repair no room (+1.8 ps at ``phy_valid[29]`` in run 10).
* Outlines (5434658, dcc5197, 54c5e67): the staging's core grows a row at a
  time inside a die held on the 2.16 um grid, and neither partition's die may
  exceed its ceiling.

Testbench
---------

Four-state simulator, RTL of d1b3a45:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Result
   * - ``make bench`` (16 runs)
     - all pass, the four runs added beyond the twelve among them
       (``short_grants``, ``in_step_gap``, ``opening_alike``, ``backlog``)
   * - ``sustained``, seeds 1 to 5
     - pass; ``latency_cycles`` 79, 80, 80, 79, 91; slot gap 1; line rate
       100%
   * - ``backlog``, seeds 1 to 3
     - pass, no codeword lost
   * - ``latency_order``
     - fails (listed miss), 33 mismatches: clean codewords behind an
       errored one of their port
   * - ``make xprop``, RTL and final netlists
     - pass, 1,792 checks each
   * - unit testbenches of the engine and the top
     - pass (425 checks; ``tb_top``)

Seed 5's 91 cycles is a clean codeword of five blocks behind an errored full
codeword of its own port, the case that the specification leaves open.

Layout
------

Router figures after the ECO stage and finish, no marker at any level:

=========== ========= ========= ======== ============== =========== =========== =====
Level       Setup     Hold      Cells at Cells (routed) Utilization Die (um2)   SLVT
            (ps)      (ps)      synthesis                                        
=========== ========= ========= ======== ============== =========== =========== =====
fec_slice   +1.4      +11.0     140,640  161,448        56.2%       46,945      12.3%
fec_staging +12.3     +19.8     48,883   79,624         52.2%       30,502      6.0%
gavial_fec  +10.2     +12.9     6,457    30,960         (top band)  311,809     1.0%
=========== ========= ========= ======== ============== =========== =========== =====

The dies are 185.760 x 252.720 um (slice), 784.512 x 38.880 um (staging,
south margin 0.54 um) and 788.832 x 395.280 um (top). At the top the ECO
stage took out 5,071 hold buffers and put 2,335 back (run 09: 8,812 and
4,412), since the PHY paths no longer meet logic in the staging.
``scripts/check_floorplan`` passes at every level on the finished DEF (48, 93
and 45 checks).

Project checks
--------------

``make flat-timing`` on the finished netlists with extracted parasitics:

============== ========= ============================================================
Mode, corner   WNS (ps)  Worst endpoint
============== ========= ============================================================
func, slow     +7.8      inside slice 2, the delimiter's ``found_offset``
func, fast     +11.3     ``g_mac[2]`` to ``mac_time[90]``
shift, slow    +4,457.1  inside the top
shift, fast    +11.3     as func
============== ========= ============================================================

The worst PHY input reads +42.8 ps of setup (run 09: +1.8 ps), the worst
crossing between levels +46.3 ps of setup and +39.0 ps of hold.

* ``make idle-ratio``: 1.10% (limit 15%; idle 18.15 mW, sustained
  1,391.80 mW).
* Scan shift on the final netlists: the slice's 16 chains, the staging's 12,
  and all 80 through the top's pins with the partitions' netlists, 20,480
  bits, chains of up to 1,556 flops.

Sign-off
--------

Whole runs of both partitions with ``--record`` and four jobs, one after the
other (two side by side had stopped the machine's memory at 41 of 47 GB, so
the first start of both was stopped and the slice's run made again alone).
Lines from the reports::

  fec_slice:   PASS  slack        36 of 36 items passed
  fec_slice:   PASS  drc          3 of 3 items passed
  fec_slice:   PASS  bench        16 of 16 items passed
  fec_slice:   FAIL  mutants      1 of 2 items passed
               fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF FAIL fec_slice (not signed off): 27 passed; failed: mutants

  fec_staging: PASS  slack        36 of 36 items passed
  fec_staging: PASS  drc          3 of 3 items passed
  fec_staging: FAIL  mutants      1 of 2 items passed
               fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF FAIL fec_staging (not signed off): 27 passed; failed: mutants

=========== ========== ========= ======== ======== ============ ==========
Level       Setup (ps) Hold (ps) Power    IR drop  Mutants      Coverage
                                                   (all, ctrl)  (lines,
                                                                branches)
=========== ========== ========= ======== ======== ============ ==========
fec_slice   +0.3       +10.3     38.2 mW  0.37%    25/30, 16/20 99.5%,
                                                                99.3%
fec_staging +5.5       +13.4     67.9 mW  0.38%    25/30, 16/20 97.2%,
                                                                97.0%
=========== ========== ========= ======== ======== ============ ==========

Every other check passes at both levels, equivalence, LVS, clocks,
electrical, gate simulation and the die-area goal among them. The slice's
worst setup path runs from the input pin ``stg_rd_open_time[16]`` to its
register, which is inside its budget by 0.3 ps; the router read +1.4 ps. The
staging's worst is a port's queue count into a group's root clock gate.

The mutant draws are new, since the RTL changed, and both partitions miss
the bar by one mutant. The survivors are listed in ``signoff/pending`` and in
the verification plan's Not covered. At the slice, checks that read the
settings crossing and the root clock gates inside each slice catch survivors
20 and 29 in copies of the RTL, but such checks have not yet been shown to
run on the netlists that the sign-off also simulates, so they are not in the
bench.

At the top, CI's bench step (the sign-off command's lock, design, bench,
coverage and mutant checks of ``gavial_fec``) on the same RTL passes bench
(17 of 17) and coverage (99.2% lines, 99.0% branches), and its mutant check
catches 25 of 30 against 26 and 13 of 20 in control against 14. Its
survivors are listed in ``signoff/pending``, and with that row the step
reads OPEN and passes in CI.

Not run
-------

* The top's whole sign-off run on these layouts. It takes about four hours,
  and the partitions' runs must come first. The top's ``ir`` and
  ``placement`` rows still stand from run 10, and its stand-ins were not run
  again on run 12's top.
* The mutant checks again with better tests, and the control survivors.
