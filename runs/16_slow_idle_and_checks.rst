Run 16: idle power at the slow corner, hold in the slack check, finish on wiring faults
=====================================================================================

The idle power ratio had been measured at the typical corner, while the
requirement's power targets stand at SS, 0.63 V, 100 C. The slack check read
only the setup slack of the stage report, and the finish stage wrote its
views whatever its wiring check found. This run changed the three and
measured again on the release layouts.

Layouts
-------

A checkout of 7151a30 (the RTL and flow of fa545c0) rebuilt every level to
GDS with an empty build folder in 599 s (``make -j2 layout``). The flow's
finish reports read as recorded for the release:

============== ============== ============
Level          Setup (flow)   Hold (flow)
============== ============== ============
``fec_slice``  +1.4 ps        +11.0 ps
``fec_staging`` +9.9 ps       +14.8 ps
``gavial_fec`` +19.4 ps       +10.0 ps
============== ============== ============

The same build then took the scripts of 250c802, which redid the finish
stage of every level, and ``make slice-eco_b`` gave revision B's slice.

Idle ratio at the slow corner
-----------------------------

``make idle-ratio`` with ``IDLE_CORNER = slow`` (250c802), on the
standard cells of the final netlists with extracted parasitics:

========== ============ ========== ============ ======= ==========
Revision   Run          Total mW   SRAMs mW     Cells mW Ratio
========== ============ ========== ============ ======= ==========
A          idle         25.94      4.25         21.68   2.00%
A          sustained    1,211.00   126.23       1,084.77
B          idle         25.95      4.25         21.69   2.00%
B          sustained    1,211.00   126.23       1,084.77
========== ============ ========== ============ ======= ==========

The limit is 15%. At the typical corner the release record gave 1.10%
(idle 18.20 mW, sustained 1,392.20 mW). The SRAMs have a typical view only,
so their column is an estimate, and the ratio leaves it out. 98.2% of the
registers took their activity from the RTL runs in both workloads.

A report without its corner line, or of another corner, stops the ratio
script (``idle_ratio: ... is at corner None, not slow``).

Slack check
-----------

``scripts/check_slack`` now reads ``worst slack max`` and ``worst slack
min`` of the stage report and fails on either being negative or missing. On
the staging's route report of this build it passes (+9.86 ps setup, +14.81
ps hold). A copy of that report with its hold line set to -2.40 ps fails::

    worst hold slack of fec_staging: -2.40 ps
    FAIL  fec_staging: negative hold slack

A report without the hold line fails with ``no worst slack min line``.

Finish stage
------------

The finish stage now stops when the wiring check counts any fault. A copy of
the staging's ECO database with the wire of one signal net (``_000001_``)
removed was taken through ``flow/scripts/finish.tcl``::

    [INFO DRT-9905] check_wiring: 1 faults.
    finish: 1 wiring faults
    Error: finish.tcl, 17 finish: 1 wiring faults

The stage exited with 1 and wrote no database, DEF, netlist or GDS. On the
unbroken database it counts 0 faults and goes on.

Not run
-------

No sign-off run was made on these layouts: they are the release layouts,
whose sign-off is run 15's.
