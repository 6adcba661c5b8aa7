Run 15: make signoff from a clean checkout
=========================================

The release needs one ``make signoff`` run from a clean checkout. This run
started from a fresh clone of fa545c0 with an empty build folder, with
``SIGNOFF_JOBS=8`` and ``SIGNOFF_FLAGS=--record`` and nothing else on the
machine, sign-off 1.6d. The target builds every level of both revisions to
GDS, then runs each sign-off configuration whole, one at a time, then the
own checks of both revisions. The first working session ended during the
fourth step, so the run was stopped there and started again with the same
command in the same build. It went on at that step, because each finished
step had left its result in ``build/signoff_steps``. Nothing was rebuilt on
the second start. The first part took about 3 h 35 min (synthesis, layout,
ECOs and the first three sign-off runs), the second 2 h 51 min (revision B's
two sign-off runs and every own check).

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
``signoff-slice-eco``        SIGNOFF PASS 29 checks; frozen 0 changes outside the
                                          listed cells; equiv 23,520 registers;
                                          +0.3/+10.2 ps; mutants 26 of 30 and 16
                                          of 20 by its own runs; drop 0.37%;
                                          coverage 99.53% and 99.29%
``signoff-top-eco``          SIGNOFF OPEN 27 checks pass, levels included; open:
                                          placement and ir (``tool:`` rows, the
                                          same figures as revision A's top);
                                          +24.7/+9.4 ps; 226.6 mW; mutants 27 of
                                          30 and 16 of 20; coverage 99.66% and
                                          99.50%
============================ ============ ======================================

Both ``tool:`` rows were tried again at both tops and failed as the rows
say. The legality item stops with
``vector::_M_range_check: __n (which is 1442) >= this->size() (which is
1298)``, and the drop item reads 6.7554% VDD and 8.7171% VSS at
``u_staging`` (394.416, 24.927 um).

Own checks
----------

The own checks ran on the final netlists with extracted parasitics of the
same build, revision A's first and then revision B's (``CHECK_REVISION=B``):

=============================== =========================================== ===================================
Check                           Revision A                                  Revision B
=============================== =========================================== ===================================
``make flat-timing``            func SS +7.8 ps, FF hold +10.0 ps; shift    the same; crossings +83.3 / +48.3 ps
                                +4,410.5 / +10.0 ps; crossings +83.4 /
                                +48.3 ps
``make clock-report``           chip port registers within 20.9 ps (SS),    not a revision B step
                                17.6 ps (TT) and 20.1 ps (FF) of the mean
``make idle-ratio``             1.10% (idle 18.20 mW, sustained 1,392.20    1.10% (18.21 mW, 1,392.20 mW)
                                mW)
``make scan-chip``              80 chains, 20,480 bits                      80 chains, 20,480 bits
``make placement-top``          2,776,218 instances, none unplaced,         not a revision B step (same top
                                check_placement clean, 13.608 um from a     layout)
                                tap at worst
``make ir-top``                 1.021% VDD and 1.129% VSS at the SRAM's     the same
                                cuts; PHY band 0.061% and 0.418%;
                                partitions' pins at most 0.474%
``make vt-share``               SLVT 12.3% / 6.3% / 0.7%                    not a revision B step
``make eco-cells-eco_b``                                                    0 of 1,567 added or moved; one new
                                                                            flop on ``clknet_leaf_11_clk_core``,
                                                                            chain 10
``make equiv-slice-eco_a``,                                                 both equivalent to their patched RTL
``-eco_b``
``make scan-slice-eco_b``                                                   16 chains, 4,096 bits
``make eco-bench``                                                          ``late_codewords`` and
                                                                            ``ignore_hints`` pass
=============================== =========================================== ===================================

The target ended with ``every sign-off run and own check passed or is
listed``. The figures that ``--record`` wrote to ``runs/signoff.csv`` equal
the committed ones, so that file is unchanged.

Every figure above equals the recorded one of runs 13 and 14 on the same
layouts, which is what an unchanged checkout must give.

Hand-off views
--------------

``make handoff`` ran afterwards in the same build (7 min 33 s). It wrote the
55 views of both revisions (476 MB), and every delivered SDC read back alone
with the working SDC's slacks. The checksum lists of both revisions equal
those of run 14, so every view is byte for byte the same.

Open
----

* The two ``tool:`` rows of both tops, with their stand-ins passing.
* The function items of the specification's section Status of the figures.
