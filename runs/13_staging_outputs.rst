Run 13: the staging's outputs, the top's sign-off and better mutant tests
========================================================================

Run 12 took the changed RTL of d1b3a45 through layout at every level and
through both partitions' sign-off. This run starts the top's whole sign-off
on those layouts, mends what it found at its cause, rebuilds the staging and
the top, and runs every level's whole sign-off again with the bench of run
13. The slice's layout is run 12's, byte for byte (its finished DEF, GDS and
database have the same checksums).

The top's first run on run 12
-----------------------------

The top's whole run on run 12's layouts (sign-off 1.6d, eight jobs) was
stopped after its first half, since it had found three faults:

* ``electrical`` failed on 24 pins at every corner and mode::

    fail slew/func/SS: 24 pins over; worst wire11971/A 0.692 ns (at most 0.32),
         u_staging/ring_out_data[17] 0.692 ns (at most 0.32)

  The staging's timing view gave ``ring_out_data[17]`` a rise transition of
  536 ps at its lightest load. In the staging the pin at the west edge
  (x = 0.04 um) was driven by a repair buffer at x = 334.7 um, with nothing
  between. The staging's SDC set no slew limit on its outputs, so neither
  repair nor the staging's own sign-off judged the port net, while the view
  gives each output the cells' 320 ps limit, which the top judges.
* ``ir`` could not run: ``power.sources: ['M7', 778.768, 70.0] lies on no
  wire of VDD``. ``signoff/gavial_fec.sources.toml`` still held the feed
  points of run 10's outline. ``make power-sources`` had not been run again
  after the top grew.
* ``drc`` stopped on a full disk (errno 28) while it wrote its windows. Old
  build folders were removed.

``placement`` stopped on its legality item as in runs 09 and 10 (row 1,427
of 1,298), and ``make placement-top`` passed on run 12's top: 2,775,588
instances, none unplaced, ``check_placement`` clean, 13.34 um from a tap at
worst.

Changes
-------

* Staging constraints (3515db4): ``set_max_transition 320 [all_outputs]``
  in both modes, so that repair buffers each port net. The staging's views
  now give at most 77 ps at the lightest load of any output.
* Staging outline (4de09e0): with the limit, routing added 25% to the scan
  netlist's area instead of 31%, and the first rebuild read a routed
  utilization of 51.6%, under the window of 52 to 54.5%::

    FAIL  eco utilization 0.516 lies within 0.02 under and 0.005 over the target 0.54

  The growth allowance went from 0.30 to 0.26. The core lost three rows
  (35.37 um high) inside the same 38.88 um die, whose south margin is now
  1.35 um, and the routed utilization is 53.3%.
* Power sources regenerated from the rebuilt top (e820ffa).
* Bench (the merges of 0fa4e34 and 23a93f7): grant edge rounds and reopens
  inside a tail in ``grants``, settings held through a ring reset in
  ``resets``, and the latency figure held to 81 cycles in ``sustained``.
  The verification plan's Mutant survivors section lists what each catches.
  The interface now says when the core takes up the defaults after a ring
  reset (9b1cae3), which the ``resets`` check relies on.

Layout
------

Router figures after the ECO stage and finish, no marker at any level:

=========== ========= ========= ============== =========== =========== =====
Level       Setup     Hold      Cells (routed) Utilization Die (um2)   SLVT
            (ps)      (ps)
=========== ========= ========= ============== =========== =========== =====
fec_slice   +1.4      +11.0     161,448        56.2%       46,945      12.3%
fec_staging +9.9      +14.8     78,379         53.3%       30,502      6.3%
gavial_fec  +19.4     +10.0     30,597         (top band)  311,809     0.7%
=========== ========= ========= ============== =========== =========== =====

The slice is run 12's. At the top the ECO stage took out 5,382 hold buffers
and put 2,270 back. ``scripts/check_floorplan`` passes on the staging's ECO
DEF (93 checks).

Project checks
--------------

================================== ==============================================
Check                              Result (run 13 layouts)
================================== ==============================================
``make flat-timing``               func SS +7.8 ps, FF hold +10.0 ps; shift SS
                                   +4,410.5 ps, FF +10.0 ps; crossings between
                                   levels +83.4 ps setup, +48.3 ps hold
``make clock-report``              chip port registers within 20.9 ps (SS), 17.6
                                   ps (TT) and 20.1 ps (FF) of the chip's mean in
                                   both modes; largest clock pin slew 39.5 ps at
                                   TT
``make idle-ratio``                1.10% (idle 18.20 mW, sustained 1,392.20 mW)
``make placement-top``             2,776,218 instances, none unplaced, legal,
                                   13.61 um from a tap at worst
``make scan-fec_staging``          12 chains, 3,072 bits
``make scan-gavial_fec``           80 chains through the top's pins with the
                                   partitions' netlists, 20,480 bits
================================== ==============================================

Sign-off
--------

Whole runs with ``--record`` (figures in ``runs/signoff.csv``). The top's
second run was on the rebuilt layouts with eight jobs, the partitions' with
four. Lines from the reports::

  fec_staging: PASS  slack        36 of 36 items passed
               PASS  mutants      2 of 2 items passed
               PASS  coverage     3 of 3 items passed   (100.0% lines and branches)
  SIGNOFF PASS fec_staging: 28 passed

  fec_slice:   PASS  mutants      2 of 2 items passed
  SIGNOFF PASS fec_slice: 28 passed

  gavial_fec:  PASS  electrical   13 of 13 items passed
               PASS  drc          3 of 3 items passed
               PASS  ir           2 of 2 items passed
               FAIL  levels       0 of 2 items passed
                    fail fec_slice: no run of its own has judged this GDS
  SIGNOFF FAIL gavial_fec (not signed off): 26 passed; failed: levels;
               open: mutants, placement

=========== ========== ========= ======== ============ ==========
Level       Setup (ps) Hold (ps) Power    Mutants      Coverage
                                          (all, ctrl)  (lines,
                                                       branches)
=========== ========== ========= ======== ============ ==========
fec_slice   +0.3       +10.3     38.2 mW  26/30, 16/20 99.5%,
                                                       99.3%
fec_staging +1.6       +6.3      68.1 mW  28/30, 19/20 100%, 100%
gavial_fec  +24.7      +9.4      (below)  (below)      99.2%,
                                                       99.0%
=========== ========== ========= ======== ============ ==========

* The staging's first run on these layouts (the same figures) failed
  ``mutants`` only because the row for its run 12 miss was still in
  ``signoff/pending``: the check fails a listed row under which nothing
  fails. The row was removed and the second run reads SIGNOFF PASS.
* The slice's first run met the bar (26 of 30, the new ``resets`` check
  catching mutant 20) and failed the same way, since its row was removed only
  while it ran. A second run was stopped at its start, when it and the top's
  mutant run together took the machine's memory and 22 GB of swap. The third,
  alone with eight jobs, reads::

    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS fec_slice: 28 passed

  Its 26th catch over all modules comes from the extra bench (``backlog``
  catches mutant 0), so the design's own bench alone reads 25 of 30, which is
  what binds at a release.
* The top's ``levels`` check needs each partition's own whole run on the same
  GDS to read PASS in the same build, and the top ran before them. For the
  same reason the partitions drew no current in its power and drop checks
  (5.6 mW, drop 0.78% at the counters' SRAM), so the drop figure does not
  count and the ``tool:`` row for the drop stays. Its ``mutants`` ran with
  the bench of run 12 (25 of 30, 14 of 20) under the rows of that time. Its
  placement legality stopped as before (``tool:`` row) while its tap item
  passed (12.42 um).

The top's mutant check alone (``--only mutants``, six jobs) with the bench
of run 13 then passed::

  PASS  mutants      2 of 2 items passed, 1254 s
        all: 90 % (at least 85), 27 of 30 caught
        control: 80 % (at least 70), 16 of 20 caught

Its survivors are 0, 13 and 28, and in control 99, 100, 102 and 108, each
with its argument in the verification plan.

Not run
-------

* The top's whole run after both partitions' runs, which ``levels`` needs.
* ``make ir-top`` on run 13's top: it takes each partition's current from
  the top's power report, which had none in this run.
* Revision B's whole sign-off, and the top with revision B's slice.
