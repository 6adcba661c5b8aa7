Run 06: first clock trees, routing and sign-off
===============================================

We added the clock tree, global route, detailed route and finish stages to
the flow and took every level to GDS three times in a row, each time on the
committed state named below. Each stage loads the slow and the fast corner,
so setup is repaired at SS and hold at FF, and the port budgets are read
again after every new reading of the wires, because they count from the mean
clock arrival.

Pass A ran on the RTL of 1087e56 with the flow of 39b8b2e. Pass B (e9bada6)
added a buffer on every switching port. Pass C (6a053ee) took the RTL as it
stood after the first back-end and receive-side fixes.

Results
-------

Figures are the flow's own at the end of detailed routing (extracted
parasitics, both corners in one session), with no router marker left at any
level in any pass.

====== =========== ============ =========== ===============================
Pass   Level       Setup (ps)   Hold (ps)   Die (um)
====== =========== ============ =========== ===============================
A      fec_slice   +6.3         +8.3        172.4 x 235.4
A      fec_staging +0.3         +7.2        730.9 x 36.7
A      gavial_fec  +28.9        +11.9       735.3 x 369.4
B      fec_slice   -4.9         +9.3        172.8 x 235.4
B      fec_staging -14.8        +4.2        732.7 x 36.7
C      fec_slice   +8.4         +9.3        182.3 x 250.6
C      fec_staging -5.4         +5.1        770.7 x 36.7
C      gavial_fec  +14.8        +9.9        775.0 x 388.8
====== =========== ============ =========== ===============================

Sign-off read pass A's slice at +4.3 ps setup (SS) and +5.7 ps hold (FF),
within 2 ps of the flow, and failed only its electrical check: 12 inputs
(``slice_id``, ``stg_rd_first``, ``stg_slot_ready`` and others) met logic
with no buffer. Pass B buffers every port.

The whole sign-off run of pass B's slice took 68 minutes with four jobs. It
passed lock, size, design, placement, grid, LVS, equivalence, electrical,
parasitics, corners, rtl, macros, routing, exceptions, constrained, clocks,
sdc and DRC::

    PASS  drc          3 of 3 items passed, 4092 s
    FAIL  slack        35 of 36 items passed, 2205 s
            fail setup/func/SS: -0.004465 ns (at least 0), stg_rd_data[28] to u_receive.word_data[28]$_DFF_P_/D
    SIGNOFF FAIL fec_slice (not signed off): 18 passed; failed: coverage, mutants, gatesim, structure, crossings, power, ir, slack, record; open: bench

What failed and why:

* bench, gatesim, coverage, mutants, power and IR: the testbench failed on
  that RTL, and power and IR need the sustained run as their workload.
* structure and crossings: the scan lockup latches and the ring crossings
  were not listed in the configuration. Both are listed since.
* slack: the port buffers cost the ``stg_rd_*`` inputs about 10 ps. The
  detailed route's repair now aims at the same 5 ps margin as the earlier
  stages, and pass C met setup by +8.4 ps.
* record: there was no committed record of figures yet.

The staging
-----------

The staging's remaining setup miss is always one of the intake clock gates,
whose enable comes from ``phy_grant`` and ``phy_valid`` through one AND/OR.
Holding those gates in the root-gate box at the clock pin put their clock
290 ps before the registers' mean (-201.6 ps after the tree). Leaving them to
the placer brought them beside their registers, but the gate's own subtree
still puts its clock about 190 ps before the mean, while the pins' 360 ps
budget counts from the mean. The fix is in the RTL: no clock-gate enable may
depend on a PHY pin in the same cycle.

Flat timing and the top's clock tree
------------------------------------

The flat check (``make flat-timing``) on pass A found every path across a
partition boundary met (worst +41.9 ps setup, +26.2 ps hold) and every path
inside a level met. It failed at the chip's pins: ``phy_*`` into the
staging's intake registers (-116.0 ps setup at SS) and the top's MAC stage
registers to ``mac_*`` (-55.5 ps hold at FF). The top's tree balances the
partitions' clock pins by the insertion delay in their timing views, which
read about 70 ps (slice) and 100 ps (staging) below what the partitions'
registers see with the SDC's clock driver, so the top's own registers arrive
123 ps before the chip's mean at SS. This is open.

Not checked in this run: the idle ratio on pass C's netlists, and the staging
and top whole sign-off runs.
