Run 15: make signoff from a clean checkout (first part)
======================================================

The release needs one ``make signoff`` run from a clean checkout. This run
started from a fresh clone of fa545c0 with an empty build folder, with
``SIGNOFF_JOBS=8`` and ``SIGNOFF_FLAGS=--record`` and nothing else on the
machine. The target builds every level of both revisions to GDS, then runs
each sign-off configuration whole, one at a time, then the own checks of
both revisions. It was stopped during its fourth sign-off step, since the
working session ended. A later ``make signoff`` in the same build goes on at
that step, because each finished step left its result in
``build/signoff_steps``.

Layout
------

Synthesis and layout of all three levels, with no stage left from before,
gave the same files as runs 12 and 13 byte for byte:

================ ================================================= ==========
Level            Files compared                                    Result
================ ================================================= ==========
``fec_slice``    ``finish.def``, ``finish.v``, ``finish.gds``      same as run 12
``fec_staging``  ``finish.def``, ``finish.v``, ``finish.gds``      same as run 13
``gavial_fec``   ``finish.def``, ``finish.v``, ``finish.gds``      same as run 13
revision B slice ``finish.def``, ``finish.v``, ``finish.gds``      same as run 14
================ ================================================= ==========

The two ECOs thus repeat exactly from the clean slice as well.

Sign-off steps
--------------

============================ ============ ======================================
Step                         Result       Figures
============================ ============ ======================================
``signoff-run-fec_slice``    SIGNOFF PASS 28 checks; +0.3/+10.3 ps; mutants 26 of
                                          30 and 16 of 20, both by the design's
                                          own runs alone; coverage 99.53% and
                                          99.29%
``signoff-run-fec_staging``  SIGNOFF PASS 28 checks; +1.6/+6.3 ps; mutants 28 of
                                          30 and 19 of 20; coverage 100% and 100%
``signoff-run-gavial_fec``   SIGNOFF OPEN 27 checks pass, levels included; open:
                                          placement and ir (``tool:`` rows, drop
                                          6.76% VDD and 8.72% VSS at one node);
                                          +24.7/+9.4 ps; mutants 27 of 30 and 16
                                          of 20 by its own runs; coverage 99.66%
                                          and 99.50%
``signoff-slice-eco``        stopped      the ECO steps finished; the sign-off
                                          passed crossings, design, placement
                                          and frozen before the stop
``signoff-top-eco`` and the  not run
own checks
============================ ============ ======================================

With the bench of 6cb2403 the slice's own twelve runs meet the mutant bar
that binds at a release (26 of 30), which they missed in run 13 (25).

Still to run: the rest of the steps, then the release.
