Runs
====

Each row is one run of the flow or the testbench that decided something. WNS
and TNS are setup at SS, with estimated parasitics after placement and
extracted ones after routing. Hold is at FF. Overflow is the global route's
and DRC the router's markers. A dash means the figure is not measured at
that stage. Cell counts after routing leave out fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (cells, utilization)
   * - 01
     - fec_slice
     - synthesis
     - -302 (estimate)
     - 
     - -
     - -
     - -
     - 159,348 cells (two engines)
   * - 02
     - fec_slice
     - placement
     - +16.4
     - 0
     - -
     - -
     - -
     - 176,395 cells, 52.8%
   * - 02
     - fec_staging
     - placement
     - -227.8
     - -174,538
     - -
     - -
     - -
     - 50,663 cells, 46.0%
   * - 02
     - gavial_fec
     - placement
     - -243.0
     - -12,898
     - -
     - -
     - -
     - 26,104 cells
   * - 03
     - fec_staging
     - placement
     - -106.7
     - -932
     - -
     - -
     - -
     - 51,705 cells, 51.5%
   * - 03
     - gavial_fec
     - placement
     - -142.5
     - -2,563
     - -
     - -
     - -
     - 26,071 cells
   * - 04
     - gavial_fec
     - testbench, 12 runs
     - 
     - 
     - 
     - 
     - 
     - 2 of 12 runs pass
   * - 05
     - gavial_fec
     - testbench, 12 runs
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass at eadf240

   * - 06 A
     - fec_slice
     - finish, GDS
     - +6.3
     - 0
     - +8.3
     - 0
     - 0
     - 133,562 cells, 54.4%
   * - 06 A
     - fec_staging
     - finish, GDS
     - +0.3
     - 0
     - +7.2
     - 0
     - 0
     - 65,841 cells, 58.9%
   * - 06 A
     - gavial_fec
     - finish, GDS
     - +28.9
     - 0
     - +11.9
     - 0
     - 0
     - 28,446 cells
   * - 06 B
     - fec_slice
     - whole sign-off
     - -4.5 (sign-off)
     - -32
     - +10.0 (sign-off)
     - 0
     - 0 (DRC passes)
     - 135,967 cells, 54.7%
   * - 06 C
     - fec_slice
     - finish, GDS
     - +8.4
     - 0
     - +9.3
     - 0
     - 0
     - 148,416 cells, 53.9%
   * - 06 C
     - fec_staging
     - finish, GDS
     - -5.4
     - -5.4
     - +5.1
     - 0
     - 0
     - 68,594 cells, 55.8%
   * - 06 C
     - gavial_fec
     - finish, GDS
     - +14.8
     - 0
     - +9.9
     - 0
     - 0
     - 29,872 cells

   * - 07
     - fec_slice
     - finish, GDS, whole sign-off
     - +1.0
     - 0
     - +4.9
     - 0
     - 0
     - 156,108 cells, 54.7%
   * - 07
     - fec_staging
     - finish, GDS, whole sign-off
     - -5.4 (sign-off)
     - -5.4
     - -4.2 at SS (sign-off)
     - 0
     - 0
     - 71,225 cells, 53.1%
   * - 07
     - gavial_fec
     - finish, GDS, whole sign-off
     - +5.8
     - 0
     - -0.3
     - 0
     - 0
     - 31,720 cells, die 783.6 x 393.1 um
   * - 08
     - fec_slice
     - finish, GDS, whole sign-off
     - +1.3
     - 0
     - +9.8
     - 0
     - 0
     - 156,014 cells, 54.7%
   * - 08
     - fec_staging
     - finish, GDS, whole sign-off
     - +6.4
     - 0
     - +8.6
     - 0
     - 0
     - 78,096 cells, 55.5%
   * - 08
     - gavial_fec
     - finish, GDS, whole sign-off
     - -2.1
     - -2.1
     - -0.1
     - 0
     - 0
     - 35,806 cells, die 783.6 x 393.1 um
   * - 08
     - chip, flat
     - finish
     - -12.6
     - -173.8
     - +7.2
     - -
     - -
     - 5 partitions and the top
   * - 09
     - fec_slice
     - finish, GDS (layout of run 08)
     - +1.3
     - 0
     - +9.8
     - 0
     - 0
     - 156,014 cells, 54.7%
   * - 09
     - fec_staging
     - ECO, finish, GDS, whole sign-off
     - +11.7
     - 0
     - +13.3
     - 0
     - 0
     - 79,824 cells, 56.1%
   * - 09
     - gavial_fec
     - ECO, finish, GDS, whole sign-off
     - +7.0
     - 0
     - +3.9
     - 0
     - 0
     - 32,555 cells, die 783.6 x 393.1 um
   * - 09
     - chip, flat
     - finish
     - +1.3
     - 0
     - +11.0
     - -
     - -
     - 5 partitions and the top
   * - 10
     - gavial_fec
     - whole sign-off of run 09's layout, SIGNOFF OPEN
     - +5.4
     - 0
     - +1.8
     - 0
     - 0
     - 32,555 cells, die 783.6 x 393.1 um
   * - 11
     - fec_slice
     - ECO stage (link change, no sign-off)
     - +2.0
     - 0
     - +11.6
     - 0
     - 0
     - 155,558 cells, 54.6%
   * - 11
     - fec_staging
     - ECO stage (link change, no sign-off)
     - +5.4
     - 0
     - +15.6
     - 0
     - 0
     - 79,196 cells, 51.7%

Run records: ``01_first_synthesis.rst``, ``02_first_placement.rst``,
``03_registered_inputs.rst``, ``04_first_bench.rst``, ``05_bench_review.rst``, ``06_first_routing.rst``, ``07_final_pass.rst``,
``08_partition_views.rst``, ``09_eco_stage.rst``, ``10_top_signoff.rst``,
``11_link_stream.rst``.
   * - 12
     - fec_slice
     - ECO stage and finish, changed RTL (d1b3a45)
     - +1.4
     - 0
     - +11.0
     - 0
     - 0
     - 161,448 cells, 56.2%, die 185.8 x 252.7 um
   * - 12
     - fec_staging
     - ECO stage and finish, changed RTL (d1b3a45)
     - +12.3
     - 0
     - +19.8
     - 0
     - 0
     - 79,624 cells, 52.2%, die 784.5 x 38.9 um
   * - 12
     - gavial_fec
     - ECO stage and finish, changed RTL (d1b3a45); flat timing +7.8 ps
       setup, +11.3 ps hold
     - +10.2
     - 0
     - +12.9
     - 0
     - 0
     - 30,960 cells, die 788.8 x 395.3 um
   * - 12
     - fec_slice
     - whole sign-off of the changed RTL, SIGNOFF FAIL (mutants 25 of 30)
     - +0.3
     - 0
     - +10.3
     - 0
     - 0
     - die 46,945 um2
   * - 12
     - fec_staging
     - whole sign-off of the changed RTL, SIGNOFF FAIL (mutants 25 of 30)
     - +5.5
     - 0
     - +13.4
     - 0
     - 0
     - die 30,502 um2
   * - 13
     - gavial_fec
     - whole sign-off on run 12's layouts, stopped: electrical (24 staging
       outputs up to 692 ps), stale drop feed points, DRC on a full disk
     - -
     - -
     - -
     - -
     - -
     - -
   * - 13
     - fec_staging
     - ECO stage and finish with an output slew limit; first with growth
       0.30 (51.6%, under the window), then 0.26
     - +9.9
     - 0
     - +14.8
     - 0
     - 0
     - 78,379 cells, 53.3%, die 784.5 x 38.9 um
   * - 13
     - gavial_fec
     - ECO stage and finish; flat timing +7.8 ps setup, +10.0 ps hold
     - +19.4
     - 0
     - +10.0
     - 0
     - 0
     - 30,597 cells, die 788.8 x 395.3 um
   * - 13
     - gavial_fec
     - whole sign-off, SIGNOFF FAIL (levels: partitions not yet run on its
       build); mutants alone with the new bench 27 of 30, 16 of 20
     - +24.7
     - 0
     - +9.4
     - 0
     - 0
     - die 311,809 um2
   * - 13
     - fec_staging
     - whole sign-off, SIGNOFF PASS (mutants 28 of 30, 19 of 20); a first
       run failed on its stale pending row
     - +1.6
     - 0
     - +6.3
     - 0
     - 0
     - die 30,502 um2
   * - 13
     - fec_slice
     - whole sign-off of run 12's layout with the new bench, SIGNOFF PASS
       (mutants 26 of 30, 16 of 20); a first run failed on its stale
       pending row
     - +0.3
     - 0
     - +10.3
     - 0
     - 0
     - die 46,945 um2
   * - 14
     - gavial_fec
     - whole sign-off after both partitions' runs, SIGNOFF OPEN on the two
       ``tool:`` rows alone (drop 6.76%/8.72% at one node, ``make ir-top``
       1.02%/1.13%; legality no verdict); levels pass
     - +24.7
     - 0
     - +9.4
     - 0
     - 0
     - die 311,809 um2
   * - 14
     - fec_slice-eco
     - revision B's slice, whole sign-off, SIGNOFF PASS (frozen, equiv,
       mutants 26 of 30 by its own runs)
     - +0.3
     - 0
     - +10.2
     - 0
     - 0
     - die 46,945 um2
   * - 14
     - gavial_fec-eco
     - revision B's top, whole sign-off, SIGNOFF OPEN on the same two
       ``tool:`` rows; flat timing +7.8/+10.0 ps, idle 1.10%, scan 80 chains
     - +24.7
     - 0
     - +9.4
     - 0
     - 0
     - die 311,809 um2
   * - 15
     - all
     - ``make signoff`` from a clean checkout of fa545c0 (the release run, in
       two parts): layouts and ECOs byte-identical to runs 12 to 14; slice,
       staging and revision B's slice SIGNOFF PASS, both tops SIGNOFF OPEN on
       their two ``tool:`` rows; every own check of both revisions passes
     - +24.7
     - 0
     - +9.4
     - 0
     - 0
     - 
   * - 16
     - all
     - release layouts rebuilt (599 s): idle ratio at the slow corner 2.00%
       for both revisions; slack check fails on a report with negative hold;
       finish stops on a database with an open
     - +19.4
     - 0
     - +10.0
     - 0
     - 0
     - 
   * - 17
     - fec_slice
     - mended RTL of 23b1669, layout to GDS with release 1.0's outline;
       ECO stage delays twenty late capture clocks; revision B's ECOs on it
     - +5.0
     - 0
     - +11.8
     - 0
     - 0
     - 149,351 cells at synthesis, 59.7%
   * - 17
     - fec_staging
     - mended RTL, layout to GDS; ECO stage routes again the nets of the
       wiring check's faults
     - +14.3
     - 0
     - +15.8
     - 0
     - 0
     - 52,053 cells at synthesis, 53.3%
   * - 17
     - gavial_fec
     - layout to GDS around the mended partitions; flat timing +5.3 / +8.3
       ps; clock report over its window (34.4 ps); idle 2.19% at SS
     - +40.6
     - 0
     - +10.1
     - 0
     - 0
     - die 311,809 um2
   * - 18
     - fec_slice
     - sign-off of run 17's layout with the bench of 256af05: SIGNOFF PASS,
       28 checks; mutants 26 of 30 and 16 of 20
     - +6.3
     - 0
     - +9.2
     - \-
     - 0
     - 149,351 cells at synthesis
   * - 18
     - fec_staging
     - sign-off of run 17's layout with the bench of 256af05: SIGNOFF FAIL
       on mutants alone (23 of 30 against 26), 27 checks pass
     - +2.6
     - 0
     - +13.7
     - \-
     - 0
     - 52,053 cells at synthesis
   * - 19
     - fec_staging
     - RTL of d81d50b (tail ends of slots with two grants); reset and time
       bus budget 380 ps; no DC clock gates; layout to GDS
     - +12.9
     - 0
     - +20.0
     - 0
     - 0
     - 52,984 cells at synthesis, 54.1%
   * - 19
     - fec_slice
     - RTL of d81d50b (per-port start order, load shedding); layout to GDS;
       sign-off: SIGNOFF FAIL on mutants alone (25 of 30 against 26), 27
       checks pass
     - +8.1
     - 0
     - +9.5
     - 0
     - 0
     - 151,189 cells at synthesis, 60.1%
   * - 19
     - gavial_fec
     - layout to GDS around run 19's partitions, hold margin 27 ps after
       routing; flat timing +12.9 / +6.8 ps; clock report 21.5 ps of 30
     - +38.7
     - 0
     - +27.0
     - 0
     - 0
     - die 311,809 um2
   * - 20
     - fec_slice
     - layout to GDS of the pass for decided followers; sign-off PASS
       (+2.9 / +6.9 ps, mutants 26 of 30)
     - +3.3
     - 0
     - +10.5
     - 0
     - 0
     - 152,513 cells at synthesis, 60.4%
   * - 20
     - fec_staging
     - trial layouts of the per-word slot flags, stopped at placement and
       at detailed routing; not kept
     - -174.6 (global route)
     - -4,989.9
     - -1.3
     - 24% of the die over capacity
     - -
     - 77,753 cells at synthesis, 69.4% at global route
   * - 20
     - gavial_fec
     - layout to GDS with the pending counts; flat timing +6.2 / +11.4 ps;
       clock report 20.8 ps of 30
     - +28.8
     - 0
     - +28.0
     - 0
     - 0
     - 10,390 cells at synthesis
   * - 21
     - fec_staging
     - the per-position slot flags at global route, root gates held at the
       clock pin
     - -127.6
     - -5,995.7
     - +2.8
     - -
     - -
     - 73,768 cells at synthesis, 66.4% at global route
   * - 21
     - fec_staging
     - layout to GDS with the group gates beside their groups; sign-off
       FAIL (mutants 25 of 30, constraint audit past its hour)
     - +12.3
     - 0
     - +19.5
     - 0
     - 0
     - 73,768 cells at synthesis, 66.7%
   * - 21
     - fec_slice
     - layout to GDS with the link's per-word tail flag; revision B +3.6 /
       +11.4 ps after both ECOs
     - +2.0
     - 0
     - +11.4
     - 0
     - 0
     - 152,324 cells at synthesis, 60.3%
   * - 21
     - gavial_fec
     - layout to GDS; flat timing +6.0 / +11.3 ps; clock report 26.7 ps of
       30; bench, coverage and mutants 26 of 30
     - +22.8
     - 0
     - +27.2
     - 0
     - 0
     - 10,519 cells at synthesis
   * - 22
     - fec_staging
     - the slot rebase with a nine-bit select per port; detailed route
       stops with 493 markers (hot spots under each group's middle banks)
     - -60.5
     - -2,401.5
     - -1.8
     - -
     - 493
     - 77,255 cells at synthesis, 68.7% at global route
   * - 22
     - fec_staging
     - layout to GDS with the rebase flag and two low bits of the earlier
       era per port
     - +14.7
     - 0
     - +18.2
     - 0
     - 0
     - 77,004 cells at synthesis, 68.8%
   * - 22
     - fec_slice
     - layout to GDS with 24 records over 36 half slots and the shortened
       Chien search; revision B +1.8 / +12.3 ps after both ECOs
     - +1.8
     - 0
     - +12.3
     - 0
     - 0
     - 165,792 cells at synthesis, 65.7%
   * - 22
     - gavial_fec
     - layout to GDS with the link's rebase bit
     - +38.4
     - 0
     - +27.5
     - 0
     - 0
     - 10,462 cells at synthesis
   * - 23
     - fec_staging
     - a step flag at every slot position; detailed route stops with 49
       markers at group 0's second bank
     - -45.8
     - -2,977.8
     - -11.7
     - 0
     - 49
     - 87,166 cells at synthesis, 75.2% at placement
   * - 23
     - fec_staging
     - layout to GDS with four eras and two era steps a slot, the router
       called twice
     - +12.3
     - 0
     - +8.7
     - 0
     - 0
     - 82,321 cells at synthesis, 73.7%
   * - 23
     - fec_slice
     - layout to GDS from run 22's RTL and flow inputs, with the same
       figures; revision B +1.8 / +12.3 ps after both ECOs
     - +1.8
     - 0
     - +12.3
     - 0
     - 0
     - 165,792 cells at synthesis, 65.7%
   * - 23
     - gavial_fec
     - layout to GDS with the port registers balanced to the chip's mean and
       a routed hold margin of 35 ps
     - +35.5
     - 0
     - +34.4
     - 0
     - 0
     - 10,462 cells at synthesis
