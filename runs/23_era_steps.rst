Run 23: stamps across several time loads in a slot's life
==========================================================

The staging of run 22 kept one era bit, toggled by every MPCP time load, and
the time of one era back. A slot kept its first word's era and one position
of a later era. After two loads the era bit had toggled back, so a slot
captured two eras back was rebuilt from the present era's time, and a slot
whose words spanned two loads had room for one rebase only. The directed
run ``load_pairs`` sets ``tref_load`` in four pairs, the second load 60 to
242 core cycles after the first, on the traffic of ``load_in_slot``:

==================== ======================= =======================
``load_pairs``       7e39f49 (RTL of 29bd8ce) ed34e34
==================== ======================= =======================
seed 1               423 wrong stamps        0
seed 2               395                     0
seed 3               372                     0
seeds 4 and 5        not run                 0
==================== ======================= =======================

On seed 1, port 30's delimiter word was at the pins 243 cycles before the
first load took effect and left stamped 80383d51, in the second load's time,
where the counter had read 00010051.

RTL
---

Staging (61dba93, ed34e34):

* A load starts the next of four eras. The group keeps the time of the three
  eras before the present one, each counted on from its last value, so the
  eras' times run on together.
* Every word keeps its two-bit capture era through the port's queue. A slot
  keeps its first word's time with the era of that time, the word's age in
  its own era, whether its era follows the port's word before it, and the
  positions of the next two era steps. The stream reads the steps from a
  copy in the port taken with the slot, since a slot can be refilled while
  it is streamed.
* Every link word carries on ``stg_rd_time`` the first-word time in the era
  of the word two positions back, where a delimiter found at that word
  started, and ``stg_rd_rebase`` marks every era step. The slice is
  unchanged: it keeps the first word's base until two words after the
  slot's first ``stg_rd_rebase`` and then takes each word's base.

The first version kept a step flag at each of the 64 positions of a port
(87,166 cells at synthesis). Its detailed route stopped with 49 markers. Two
recorded steps a slot take 3,636 cells of the 82,321 against 8,481 for the
flags, and four eras with the per-word base 1,681 more than run 22's 77,004.

The slot's bounds are stated in the interface (section Time reference): up
to three loads from the port's word before the slot to its last read, two
of them while it fills, and one between two consecutive words of a port.

Layout of the staging
---------------------

At 82,321 cells the staging places at 72.9% utilization. Global route asks
for up to 133% of the tracks near (80.9, 31.9) um, at the west pin edge of
group 0's second bank, and reads -27.9 ps (TNS -131.8 ps) at group 1's link
outputs, as run 22 did before its ECO stage. The first detailed-route call
stopped at 49 markers there (corner spacing, cut spacing and end-of-line
keep-outs on M2 to M6)::

  [WARNING DRT-9910] 49 violations are left after 9 rounds; this call does not close the route.

Two tries changed nothing or made it worse, and were dropped:

======================================= ===================================
Try                                     Result
======================================= ===================================
placement that swells crowded cells     the same placement and 49 markers
side halo of 2.16 um at the banks       30% of the die over, 133% at
                                        (503.9, 23.9) um, -43.0 ps at
                                        global route
second detailed-route call              0 markers
======================================= ===================================

The staging now calls the router a second time while markers are left.

Clock balance at the top
------------------------

In run 22 the chip's port registers of ``clk_core`` lay up to 31.5 ps from
the chip's mean at SS, since the top balanced them to its own registers'
mean, which lies below the chip's mean that the partitions' registers set.
The partitions' views now give each clock's register count beside its mean
latency, and the top balances its port registers to the chip's mean, each
partition's registers counted at their clock pin's arrival plus that
latency. The first top layout of this run read the MAC output ports' hold
at -3.4 ps in flat timing (``mac_data[184]``, TNS -50.0 ps at FF): the
flat mean at FF lies 17 ps after the top's own registers' mean (325.0
against 308.1 ps), against 12 ps when the margin was set. The top's routed
hold margin is now 35 ps instead of 27.

Results
-------

================= ============== ============== ============ ============
Level             setup (flow)   hold (flow)    utilization  cells (syn)
================= ============== ============== ============ ============
fec_slice         +1.8 ps        +12.3 ps       65.7%        165,792
fec_staging       +12.3 ps       +8.7 ps        73.7%        82,321
gavial_fec        +35.5 ps       +34.4 ps                    10,462
fec_slice, rev B  +1.8 ps        +12.3 ps       65.7%
================= ============== ============== ============ ============

The slice's RTL and flow inputs are run 22's, and its layout came out with
run 22's figures. Every level routes with 0 router markers. Both
partitions' utilizations are over their bounds (``check-fec_slice`` and
``check-fec_staging`` in ``signoff/pending``).

====================================== =====================================
Check                                  Result
====================================== =====================================
``make flat-timing``                   +6.6 ps setup (inside a slice),
                                       +5.1 ps hold, func and shift modes
``make clock-report``                  chip port registers within 21.8,
                                       22.5 and 26.4 ps of the chip's mean
                                       at SS, TT and FF (window 30 ps)
``make vt-share``                      SLVT 10.5%, 9.7% and 0.6%
``make placement-top``                 2,750,049 instances placed, legal,
                                       13.07 um from a tap at worst
``make scan-chip``                     80 chains, 2,004 flops in the
                                       longest, 20,480 bits shifted
``make idle-ratio``                    2.31% at SS (28.49 mW against
                                       1,178.60 mW)
``make eco-cells-eco_b``               0 of 1,850 cells added or moved
``make equiv-slice-eco_a``, ``-eco_b`` EQUIVALENT
``make eco-bench ECO_TEST=all``        47 runs pass on revision B's RTL;
                                       revision A fails ``late_codewords``
                                       (956) and ``ignore_hints`` (1,084)
====================================== =====================================

Sign-off
--------

The slice's whole run (``make signoff-run-fec_slice SIGNOFF_FLAGS=--record``,
four jobs, 2 h 58 min) passes every check but ``mutants``::

  FAIL  mutants      1 of 2 items passed, 10659 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL fec_slice (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are +2.7 ps setup, +9.6 ps hold and 40.5 mW
(``runs/signoff.csv``). The six survivors of the draw over all logic lie in
the output's same-port matrix, the buffer's queue head, the status unit's
gap register, a hold input of the receive side's slot time, the settings'
toggle synchronizer and the back end's clock-gate enable. The staging's run
on the same layouts was stopped at the session's end, 2 h 22 min in, with
lock, size, placement, structure, design, equiv, crossings, lvs, grid, rtl,
electrical, parasitics, slack, corners, macros, power, ir and bench passed
(the bench's 16 items in Verilator, ``load_pairs`` among them). Coverage,
gatesim, drc, the SDC checks, routing and mutants did not run.
The tops and revision B's slice were not run.
