Run 08: partition views from read-back parasitics
=================================================

Run 07 left the flat timing at -66.6 ps setup and -27.1 ps hold, and the top
read the same layouts as met. We traced the gap to the partitions' timing
views. The abstract step extracted the routed wires and wrote each view in
the same session, and the layout tool hands an extraction to the timer only
through a SPEF file. The views therefore carried clock-to-output arcs
without the wires of the clock tree.

========================================  =============  ==============
Slice of run 07, slow corner              Written view   SPEF read back
========================================  =============  ==============
``clk_core`` to ``evt_valid`` (table's    261.2 ps       368.1 ps
first point)
Largest clock tree path                   265.0 ps       295.3 ps
Top path ``evt_valid`` to                 +56.7 ps       -67.1 ps
``u_counters.event_word[12]``
========================================  =============  ==============

The flat timing of the same layouts read -66.6 ps on that path.

Changes
-------

* The abstract step writes the SPEF of its extraction, reads it back and
  then writes each view (6a4a633).
* Beside each view it writes the mean clock arrival at the partition's
  registers, measured with a 25 ps slew at the clock pin. After the tree and
  again on the global routes, the top sets its own registers and each
  partition's registers to the latest of them, with delay buffers ahead of
  the leaf drivers or the partition's clock pin (6a4a633, 58a7da2).
* The port buffers are kept through repair by the layout tool's setting
  (``tools/``).
* The staging repairs to 12 ps of setup, 15 ps of hold after the tree and
  20 ps of hold after routing.

The partitions were laid out at 6a4a633 and the top at 58a7da2, whose only
change is in the top's balancing. Synthesis was not run again (cells as in
run 07).

Layout
------

Figures are the router's at the end of detailed routing, with no marker left
at any level.

=========== ========== ========== ============== =========== =======
Level       Setup (ps) Hold (ps)  Cells (routed) Utilization SLVT
=========== ========== ========== ============== =========== =======
fec_slice   +1.3       +9.8       156,014        54.7%       11.9%
fec_staging +6.4       +8.6       78,096         55.5%       6.8%
gavial_fec  -2.1       -0.1       35,806         (top band)  1.5%
=========== ========== ========== ============== =========== =======

The staging grew by 6,900 cells over run 07, nearly all hold buffers for the
larger margin. The top's setup miss is ``phy_grant[29]`` into the staging,
through the top's input buffer and a 50 ps hold buffer.

The top's tree came out of clock tree synthesis with its registers at 431 ps
and the partitions' registers at 448 to 476 ps. Three rounds of 78 to 81
buffers brought them within 6 ps. On the global routes the partitions spread
over 471 to 543 ps and four more rounds closed that to 529 to 546 ps.

Flat timing
-----------

``make flat-timing`` on this pass:

============== ========= =========== =====================================
Mode, corner   WNS (ps)  TNS (ps)    Worst endpoint
============== ========= =========== =====================================
func, slow     -12.6     -173.8      ``phy_grant[29]`` to the staging's
                                     ``intake_data`` registers
func, fast     +7.2      0           ``g_mac[1]`` to ``mac_data[64]``
shift, slow    +4,415.6  0
shift, fast    +7.2      0           as func
============== ========= =========== =====================================

The run 07 misses between the slices and the top are gone (worst crossing
now +36.3 ps setup, +35.0 ps hold). All 31 failing endpoints run from a
``phy_grant``, ``phy_valid`` or ``phy_data`` pin to the staging's intake
registers. The top's hold repair pads these inputs by up to 50 ps at SS,
because a view's hold arc is the worst of all registers behind the pin, and
the flat timing reads +15 to +30 ps of hold on them with the padding.

The clock report of the chip fails: the staging's port registers lie up to
79.6 ps after the chip's mean at SS (44.7 ps at FF). On the extracted wires
the slices' clock pins and the top's registers came 60 to 100 ps earlier than
the global routes' estimate had put them, and the staging's pin only 10 ps
earlier, so the balance reached on the global routes did not hold.

Two trials were not kept:

* A top setup margin of 20 ps routed the top at +4.6 ps, but the flat
  timing fell to -22.7 ps setup and -12.2 ps hold.
* Balancing the top once more on the extracted wires, before the routed
  repair, brought every partition within 10 ps, but delayed the slices by up
  to 76 ps, so their outputs into the top's root clock gates missed the gating
  check by 91.5 ps. The root gates would have to be balanced with them.

Other checks
------------

* Idle ratio 0.95% (``make idle-ratio``, limit 15%).
* Clock report of each level: slice skew 14.5 ps at SS, 17.8 ps at FF, port
  registers within 6 ps of the mean; staging 43.2 and 36.3 ps, within
  19.6 ps; top 39.9 and 22.1 ps, within 18.8 ps.

Sign-off
--------

Whole runs with ``--record``, the slice with three jobs and the staging with
two, side by side. Lines from their reports::

  fec_slice:   PASS  slack        36 of 36 items passed
  fec_slice:   PASS  drc          3 of 3 items passed
  fec_slice:   PASS  clocks       16 of 16 items passed
  fec_slice:   FAIL  electrical   13 of 14 items passed
               fail pending/port_buffers: nothing fails under the pending row
  fec_slice:   FAIL  mutants      1 of 2 items passed
               fail all: 73.333 % (at least 85), 22 of 30 caught
  SIGNOFF FAIL fec_slice (not signed off): 25 passed; failed: mutants, electrical

  fec_staging: OPEN  electrical   12 of 13 items passed
               fail port_buffers: 8 ports meet logic with no buffer or pad between
  fec_staging: FAIL  slack        36 of 39 items passed
               fail pending/setup/func/SS: nothing fails under the pending row
  fec_staging: PASS  drc          3 of 3 items passed
  fec_staging: PASS  mutants      2 of 2 items passed
  SIGNOFF FAIL fec_staging (not signed off): 25 passed; failed: slack; open: electrical

The slice's port buffers and the staging's slack now pass, and the runs
failed them only on the pending rows of run 07, which are removed since. A
run of the staging's ``slack`` and ``electrical`` checks alone with the rows
removed read slack passed (setup +11.4 ps, hold +1.7 ps) and electrical
open. The slice's setup slack is +3.5 ps and its hold slack +10.1 ps.

The setting that keeps port buffers took the staging's bare inputs from 27
to 8 and the slice's from one to none. Setup repair's logic rebuild still
took the other eight buffers into gates. They need an ECO stage on the
routed staging that buffers them again and repairs setup with the buffers
held, since a new buffer costs these critical inputs about 20 ps. It is not
written yet.

The slice's mutant check ran with the bench of the run's start. With the
bench of f8e275c, whose new checks were first judged by the simulator on
mutated copies of the RTL (see the verification plan), a run of that check
alone passes::

  PASS  mutants      2 of 2 items passed
        all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
        control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The staging's mutant check passed in its whole run and was not run again
with the new bench.

The top's whole run started only after the partitions' runs had ended,
because three earlier starts beside them ran the machine out of memory and
lost their tools. With two jobs it had not finished at this landing. Lines
from its report so far::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 51 pins over; worst u_staging/scan_en 0.8759 ns (at most 0.3188)
  FAIL  slack        39 of 42 items passed
        fail setup/func/SS: -0.007523 ns (at least 0), phy_grant[29] to u_staging/phy_grant[29]
        fail hold/func/FF: -0.00149 ns (at least 0), phy_grant[9] to u_staging/phy_grant[9]
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.8691 % (at most 2), 41.1 mV at u_staging (391.824, 21.417)

Lock, size, structure, design, equivalence, rtl, bench, grid, placement,
crossings, coverage, gatesim, LVS, power, macros, parasitics and corners
pass. The PHY inputs' misses are those of the flat timing, read through the
staging's view. The ``scan_en`` net reaches the staging's pin and the SE
pins of the top's ring reset registers outside the top's scan enable tree.

A run of the top's mutant check alone, with the bench of f8e275c::

  fail control: 65 % (at least 70), 13 of 20 caught
  (all: 26 of 30 caught, at the bar)

Survivor 104, which the simulator's run of a mutated copy catches, survives
in the sign-off run, so the timing of that catch differs between the two
simulators.
