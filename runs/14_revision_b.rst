Run 14: the top signed off after its partitions, and revision B's sign-off
=========================================================================

This run changes no layout. It takes run 13's layouts (the slice of run 12,
the staging and the top of run 13, all on the RTL of d1b3a45) through the
top's whole sign-off after both partitions' whole runs on the same build,
and takes revision B (both ECOs on that slice) through its whole sign-off at
the slice and at the top. Every run below was made in one work tree whose
build holds run 13's layouts and the ECOs of run 12's record, with sign-off
1.6d and eight jobs, one sign-off run at a time.

Revision A: the top after its partitions
----------------------------------------

The top's whole run of run 13 failed ``levels`` because it ran before the
partitions' runs. Run again with both partitions' PASS reports in the same
``build/signoff`` (commit 50a9a0b, the bench of run 13)::

  PASS  levels       2 of 2 items passed
  PASS  mutants      2 of 2 items passed          27 of 30, 16 of 20
  PASS  slack        42 of 42 items passed        setup +24.7 ps, hold +9.4 ps
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  placement    3 of 4 items passed          legal: no verdict (tool:)
  OPEN  ir           0 of 2 items passed          6.76% VDD, 8.72% VSS (tool:)
  SIGNOFF OPEN gavial_fec (not signed off): 27 passed; open: placement, ir

The partitions now draw their own runs' current (226.6 mW in all, against
5.6 mW in run 13's first top run, which had none). With it the drop check
reads 6.76% on VDD and 8.72% on VSS, both at the one node where it puts the
staging's whole current (394.4, 24.9 um). That is the fault that its
``tool:`` row describes. ``make ir-top`` on the same layouts and power,
which spreads each partition's current along its pins, reads:

=============================== ========= =========
Where                           VDD       VSS
=============================== ========= =========
PHY band under the staging      0.061%    0.418%
Rest of the top's grid          1.021%    1.129%
  (at the SRAM's supply cuts)
Partitions' pins, worst         0.280%    0.474%
                                (staging) (staging)
=============================== ========= =========

The legality item stopped as before, now at row 1,442 of 1,298, and ``make
placement-top`` on the same top found 2,776,218 instances placed and legal,
13.61 um from a tap at worst (run 13). Both rows in ``signoff/pending`` now
carry these figures. Coverage at the top is 99.66% of lines and 99.50% of
branches, and the three levels hold 616,210 cells.

Revision B
----------

Revision B is run 12's slice after ECO (a) and ECO (b) (run 12's record and
the plan's section Revision B). Its views were written from its finished
database in a session a corner (``make handoff`` builds them), and the top
was streamed out again around its GDS. Its sign-off uses two configurations
of its own, ``signoff/fec_slice-eco.toml`` and ``signoff/gavial_fec-eco.toml``,
which add the ECOs' directed runs ``late_codewords`` and ``ignore_hints``
to the sign-off's bench, and the bench of 6cb2403 (``miscorrect`` with the
overload, verification plan, Mutant survivors).

``fec_slice-eco`` (``make signoff-slice-eco``, start database run 12's
finished slice)::

  PASS  frozen       8 of 8 items passed     ports, pins, pin order, outline
                                             unchanged; 14 listed cells
  PASS  equiv        6 of 6 items passed     23,520 registers, 170 outputs
  PASS  slack        36 of 36 items passed   setup +0.3 ps (stg_rd_data[33]),
                                             hold +10.2 ps
  PASS  mutants      2 of 2 items passed     26 of 30, 16 of 20
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed     0.37% VDD, 0.35% VSS
  SIGNOFF PASS fec_slice-eco: 29 passed

The draw on RTL B left the four survivors of revision A's slice in run 13
(4, 19, 28 and 29, each with its outcome in the verification plan). Mutant
0, which only the extra run ``backlog`` caught there, now falls to
``miscorrect`` with the overload, so the design's own twelve runs catch 26
of 30 (86.7%), which is what binds at a release. Coverage reads 99.53% of lines and 99.29% of branches,
the ECOs' directed runs included (both pass there on RTL B). Power is
38.2 mW, as in revision A.

``gavial_fec-eco`` (``make signoff-top-eco``)::

  PASS  levels       2 of 2 items passed     fec_slice-eco and fec_staging PASS
  PASS  mutants      2 of 2 items passed     27 of 30, 16 of 20
  PASS  slack        42 of 42 items passed   setup +24.7 ps, hold +9.4 ps
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  placement    3 of 4 items passed     legal: no verdict (tool:)
  OPEN  ir           0 of 2 items passed     6.76% VDD, 8.72% VSS (tool:)
  SIGNOFF OPEN gavial_fec-eco (not signed off): 27 passed; open: placement, ir

Every figure equals revision A's top: the slice's views differ only in the
last digits, and the power is 226.6 mW. The drop and legality items fail as
at revision A's top, on the same layout, and are open under rows of their
own. The mutant draw on RTL B at the top is revision A's draw. Its
survivors are 0, 13 and 28, and control 99, 100, 102 and 108 (verification
plan, Mutant survivors), and the design's own runs alone catch 27 of 30 and
16 of 20. Control 104, which only ``backlog`` caught at revision A's top in
run 13, now also falls to ``miscorrect``. Coverage reads 99.66% of lines and
99.50% of branches.

Own checks of revision B, on the final netlists with extracted parasitics
(the slice's extracted again from its ECO'd database):

================================== ==============================================
Check                              Revision B (revision A of run 13)
================================== ==============================================
``make flat-timing``               func SS +7.8 ps (+7.8), FF hold +10.0 ps
``CHECK_REVISION=B``               (+10.0); shift +4,410.5 / +10.0 ps; crossings
                                   +83.3 / +48.3 ps (+83.4 / +48.3)
``make idle-ratio``                1.10% (1.10%): idle 18.21 mW, sustained
                                   1,392.20 mW
``make scan-chip``                 80 chains through the top's pins, 20,480
                                   bits, revision B's chain lists with the
                                   ECO's flop in chain 10 of each slice
``make ir-top``                    the same as revision A: 1.021% VDD and
                                   1.129% VSS at the SRAM's cuts, 0.061% and
                                   0.418% in the PHY band, at most 0.474% at
                                   the partitions' pins (226.6 mW)
================================== ==============================================

Hand-off views
--------------

``make handoff`` built all views of revision A (three levels) and revision B
(slice and top) from these layouts: 55 files, 476 MB (0.80 GB was first
given here, the size of the layouts' working folder beside them). Each delivered SDC
read back alone with the working SDC's slacks, for both modes at every
level of both revisions.

Open
----

* The two ``tool:`` rows of the top (drop and legality), for both
  revisions.
* The clean ``make signoff`` run from an empty build, which the release
  needs. It runs every level of both revisions to GDS and five whole
  sign-off runs one at a time.
