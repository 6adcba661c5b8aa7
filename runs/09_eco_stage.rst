Run 09: ECO stage on the routed databases
=========================================

Run 08 left the staging with 8 inputs that met logic before any buffer, the
top with -7.5 ps of setup and -1.5 ps of hold on PHY inputs, 876 ps of slew on
the staging's ``scan_en`` pin, and a chip whose staging registers came up to
79.6 ps after the chip's mean arrival. We traced the last three to two
causes.

* The global routes' estimate put the top's long clock wires 60 to 100 ps
  later than extraction did, so the partitions balanced on it came apart
  after routing. The staging, fed through delay buffers that change little
  with wire, ended late, and the top's hold repair padded every input into
  it. The top held 7,122 hold buffers in run 08.
* The ``scan_en`` tree tiled a partition's pin at the partition's centre, so
  the staging's pin shared a 393 um tile with registers of the top.

Changes
-------

* A new stage, ``eco``, runs between ``route`` and ``finish`` on the routed
  database with extracted wires (cd6db14, 56e8ac4). It puts a held buffer
  on every input that meets logic (the staging's 8). At the top it trims
  each partition's clock to the mean of the top's own registers by taking
  delay buffers out of the chain ahead of its clock pin, or putting more in,
  then takes out the top's hold buffers and repairs setup and hold again on
  the balanced clocks. Only new cells move in legalization, and the touched
  nets are routed again. Where nothing is to be done it keeps the routed
  database as it is, which it does at the slice, whose finished DEF and
  netlist are the same bytes as in run 08.
* The routed repair, the marker count, the wiring check and the extraction
  for the timer stand behind procedures with portable defaults
  (2253b9c, 3f12f8b).
* ``scan_en`` tiles wider than 60 um (200 um a level up) are halved, and a
  partition's pin is tiled where it stands on the partition's edge
  (2a788f4, b393a8b).
* The MAC stages' root clock gates stay with their registers (a3f500d).
* The top's floorplan leaves eight rows under the staging for the PHY inputs'
  port buffers (13e9d2d). The die is unchanged and the slices move up by
  4.32 um, so the band north of them is 82.5 um high.
* The GDS merge writes no dates (c3b3227).

Synthesis was not run again (RTL frozen at a2428ee, cells as in run 07). All
three levels were laid out at 13e9d2d.

Trials on the way
-----------------

==================================================  ==========================================
Top, at the ECO stage                               Result
==================================================  ==========================================
Trim on run 08's top, MAC gates in the root box      -18.8 ps on the gating check of
                                                    ``g_mac[3].u_root_gate`` from slice 3
MAC gates with their registers                       -7.4 ps on PHY inputs, whose port buffers
                                                    stood north of the staging (75 ps from
                                                    port to pin, 2.2 um apart)
PHY band under the staging                           +7.0 ps setup, +3.9 ps hold
==================================================  ==========================================

A first ``scan_en`` split, with the partitions' pins still tiled at their
centres, left one router marker (a short on M6 at slice 2's edge), since the
legalizer moved that tile's buffer into a channel.

Layout
------

Router figures after the ECO stage, with no marker at any level:

=========== ========== ========== ============== =========== =======
Level       Setup (ps) Hold (ps)  Cells (routed) Utilization SLVT
=========== ========== ========== ============== =========== =======
fec_slice   +1.3       +9.8       156,014        54.7%       11.9%
fec_staging +11.7      +13.3      79,824         56.1%       6.9%
gavial_fec  +7.0       +3.9       32,555         (top band)  0.7%
=========== ========== ========== ============== =========== =======

At the top, the trim took 3 delay buffers from the staging's ``clk_core``
pin (50.9 ps late), 1, 2 and 1 from slices 0 to 2, and gave slice 3's
``clk_ring`` one. The ECO stage then took out 8,812 hold buffers and the
routed repair put 4,412 back. The top's cell count includes 15,645 taps.

Flat timing and clocks
----------------------

``make flat-timing`` on these layouts:

============== ========= ======== ==========================================
Mode, corner   WNS (ps)  TNS (ps) Worst endpoint
============== ========= ======== ==========================================
func, slow     +1.3      0        inside slice 3 (the slice's own path)
func, fast     +11.0     0        ``g_mac[1]`` to ``mac_data[107]``
shift, slow    +4,429.5  0        inside the staging
shift, fast    +11.0     0        as func
============== ========= ======== ==========================================

The worst PHY input reads +1.8 ps of setup (run 08: -12.6 ps), the worst
crossing between levels +60.9 ps of setup and +46.5 ps of hold.

``make clock-report`` passes at every level and for the chip. The chip's
``clk_core`` skew is 51.9 ps at SS and 45.5 ps at FF (run 08: 141.7 and
82.7 ps), and its port registers lie within 21.5 ps of the mean at SS and
18.6 ps at FF (run 08: 79.6 and 44.7 ps). The top's own skew is 26.0 and
24.0 ps.

``make idle-ratio`` reads 0.93% (limit 15%).

Scan shift on the final netlists (the finished netlists without fillers and
taps, as the flat timing reads them) passes at every level: the slice's 16
chains, the staging's 12, and all 80 through the top's pins with the
partitions' netlists (``make scan-gavial_fec`` with ``SCAN_PART_CHAINS`` of
``build/fec_slice/scan_chains.txt@0`` to ``@48`` and
``build/fec_staging/scan_chains.txt@64``), 20,480 bits over chains of up to
1,503 flops.

Sign-off
--------

Whole runs with ``--record`` and two jobs each, from one work tree that holds
all three levels' files. Two earlier starts of the slice's run were stopped
by the machine's memory beside the other levels' runs (at 20 and 23.5 GB
resident), and a first start of the top's run was stopped by us, since the
placement check below needed a pending row. Lines from the reports::

  fec_slice:   PASS  slack        36 of 36 items passed
  fec_slice:   PASS  drc          3 of 3 items passed
  fec_slice:   PASS  mutants      2 of 2 items passed
  SIGNOFF PASS fec_slice: 27 passed

  fec_staging: PASS  electrical   13 of 13 items passed
  fec_staging: PASS  slack        36 of 36 items passed
  fec_staging: PASS  drc          3 of 3 items passed
  SIGNOFF PASS fec_staging: 27 passed

  gavial_fec:  OPEN  placement    3 of 4 items passed
               error legal: check_placement gave no verdict
  gavial_fec:  PASS  slack        42 of 42 items passed
  gavial_fec:  PASS  electrical   13 of 13 items passed
  gavial_fec:  PASS  mutants      2 of 2 items passed
  gavial_fec:  PASS  drc          3 of 3 items passed
  gavial_fec:  OPEN  levels       0 of 2 items passed
               fail fec_slice: no run of its own has judged this GDS
  gavial_fec:  FAIL  goals        2 of 3 items passed
               fail bench_slot_gap_cycles: 6 (at most 1)
  SIGNOFF FAIL gavial_fec (not signed off): 26 passed; failed: goals;
               open: placement, levels

=========== ========== ========= ======== ========= ============ =========
Level       Setup (ps) Hold (ps) Power    IR drop   Mutants      Coverage
                                                    (all, ctrl)  (lines,
                                                                 branches)
=========== ========== ========= ======== ========= ============ =========
fec_slice   +3.5       +10.1     37.9 mW  0.37%     26/30, 17/20 99.5%,
                                                                 99.3%
fec_staging +12.3      +2.9      67.4 mW  0.46%     26/30, 15/20 96.5%,
                                                                 97.5%
gavial_fec  +5.4       +1.8      5.8 mW   see below 26/30, 14/20 99.1%,
                                                                 99.1%
=========== ========== ========= ======== ========= ============ =========

The slice's layout is the same as in run 08, and so are its figures. The
top's run took 3 h 30 min, of which DRC took 1 h 24 min (632 windows). Its
``levels`` check ran at the start of the run, before either partition's run
had finished, so it found no run of theirs on these GDS files. The slot-gap
goal (6 cycles against 1) is the RTL miss listed in the verification plan,
judged here for the first time, since run 08's top run never reached it; it
is now listed in ``signoff/pending``. The
staging's bare inputs are gone. At the top the mutant check now reaches its
bar in control logic with the bench of 1a27168 (survivor 104 caught).

Two items at the top stay open with reasons that start with ``tool:``:

* Placement legality. The sign-off's placement check stops with an index
  error (row 1,401 of a grid of 1,290): its grid counts the rows instead of
  spanning them, and the staging now spans the whole core above the eight
  rows of the PHY band, so 152 row heights have no row. ``make
  placement-top`` stands in. The layout tool's own ``check_placement`` finds
  the 2,698,650 instances of the finished top legal, and stops on a copy with
  one flop moved onto a clock gate (DPL-0033).
* Static IR drop. The top's run read 0.64% on both rails and passed, but the
  partitions' nodes read 0.7000 V, that is no current at all, since neither
  partition's run had written its power when the top's IR step ran. The row
  of run 08 stays, whose cause, one feed node for each partition's whole
  current, is not mended. ``make ir-top`` on this run reads 0.64% on both
  rails at the top's own cells and SRAM.
