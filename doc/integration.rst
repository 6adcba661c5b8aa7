Gavial-FEC integration notes
============================

These notes are for the chip team that places ``gavial_fec`` in the OLT line
card chip. The ports and registers are specified in Gavial-FEC interface, and
the sizes, clocking and floorplan in Gavial-FEC specification.

Block as delivered
------------------

The block is a hard macro of 788.832 x 395.280 um (311,809 um2, runs 12 and 13),
routed on M1 to M7, with its supply straps on M7 at a 10.8 um pitch. The
staging (784.512 x 38.880 um) lies along the south edge above eight rows of
PHY port buffers, and the four slices (185.760 x 252.720 um each) stand in a
row above it. The partitions are 10.368 um apart, and the top's own logic
fills the band north of the slices. The chip grid is expected on M8 over the
block. Our drop analysis takes every crossing of an M8 strap of each net
(20 um pitch) with the block's M7 straps as a source point, and the block
holds 2% of the 3% drop budget of each rail.

Hand-off views
--------------

``make handoff`` writes the views of every level under
``build/handoff/<revision>/<level>/`` from the final layouts, with a
``SHA256SUMS`` file in each revision's folder, and lists each view with its
size. It reads the finished databases only and never starts a layout step.
The top's GDS holds the partitions' layouts and its Liberty views their
timing, so the top's views stand for the whole block. The partitions' own
views serve timing and checks inside it.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - View
     - File
     - Contents
   * - GDS
     - ``<level>.gds.gz``
     - The final layout with the kit's cell layouts. At the top the
       partitions' own GDS is merged in. The SRAMs have no layout in the kit
       and appear as their LEF views.
   * - LEF abstract
     - ``<level>.lef``
     - Outline, pins and supply pins. Every layer in use is blocked over
       the whole die.
   * - Liberty
     - ``<level>_<corner>.lib``
     - One cell with the port arcs, setup and hold checks, clock tree
       delays and pin loads, at the slow (SS), typical (TT) or fast (FF)
       corner.
   * - Netlist
     - ``<level>.v.gz``
     - The routed netlist, fillers and taps included.
   * - SPEF
     - ``<level>_<corner>.spef.gz``
     - The parasitics of the final database, one file per corner.
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - The constraints of each mode, standing alone.

Each Liberty view is written in a session that has only its own corner
loaded, from the functional SDC without its ``set_driving_cell`` line, after
the extracted parasitics are written and read back as SPEF. The top's views
are written with its partitions' views of the same corner. Before this step
only the partitions' views were built.

The SDC of each mode is written from the routed database with all three
corners and the extracted parasitics loaded. The functional SDC holds
``scan_en`` at 0, as sign-off does, and the shift SDC holds it at 1. The
port budgets are plain numbers, counted from the clock pin of the register
nearest the mean clock arrival at all three corners (``-reference_pin``).
That pin lies inside the level, so these files serve timing of the level
with its own netlist and SPEF. At the chip, the level is timed through its
Liberty views against the budgets under Clocks and budgets. The driving cell
is named without its library, so a session of any one corner finds it.

Each SDC was read back in a new session without the sign-off's helper. For
every level and mode of both revisions it gave the same worst and total
slack, and the same worst slack from the inputs and to the outputs, for
setup and hold, as the working SDC in ``constraints/`` (to 0.01 ps).

``make handoff`` was run again on run 13's layouts (run 14, with revision B
on run 12's slice): 55 views of both revisions, each SDC read back alone with
the working SDC's slacks. Run 15, in the build of the clean ``make
signoff`` run of release 1.0, gave the same 55 files byte for byte. The top's views of run 12 (``make handoff`` at
c51d88c) show the corners apart. The figures are at the smallest slew and load of each table.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Top, revision A
     - slow
     - typical
     - fast
   * - ``clk_core`` largest clock tree path
     - 542.3 ps
     - 414.0 ps
     - 343.9 ps
   * - ``clk_core`` to ``mac_valid[0]``
     - 675.7 ps
     - 492.9 ps
     - 387.4 ps

Estimates
~~~~~~~~~

* The SRAMs have a typical model only, which is used at every corner. The
  SDCs derate their cell delays by 10% each way, so their timing at the slow
  and fast corners is an estimate.
* The kit's extraction rules hold one process corner. The three SPEF files
  of a level are the same extraction, and wire resistance and capacitance do
  not follow the corner.
* The Liberty views leave out path exceptions that end at a port or pass
  through a pin, such as the setup false paths to ``scan_out``. Those paths
  are timed through the views as ordinary paths, which is tighter than the
  block.

Revision B
~~~~~~~~~~

Revision B is revision A with the slice's two ECOs made on its frozen routed
layout (see Gavial-FEC interface, section Revision B). The outline, pins and
budgets do not change. Every view of the slice is built again from the ECO's
database. The top keeps revision A's layout, so its GDS is streamed out
again around the new slice and its Liberty views are written again from the
new slice's views. Its LEF, netlist, SPEF and SDCs come out the same as
revision A's. The staging is not changed and is delivered with revision A
only. ``make handoff`` builds revision B once the slice's ECO (b) has
finished (``make slice-eco_b``), and revision A alone before that.

Revision B's slice from the ECOs on run 12's slice has the same LEF as
revision A's. A diff of
the two netlists has 52 lines, and the Liberty tables differ in the last
digits. The SDCs' ``clk_core`` budgets count from another register, because
the ECOs moved the mean arrival slightly.

Pins
----

* PHY ports on the south edge, port 0 at the west end, each port's 64 data
  bits, ``phy_valid`` and ``phy_grant`` together under its staging group.
* MAC streams, the register ring, ``clk_core``, ``rst_core_n``, ``clk_ring``
  and ``rst_ring_n`` on the north edge, each MAC stream above its slice.
* ``tref_load``, ``tref_time``, ``clk_ref`` and ``rst_ref_n`` on the west edge.
* ``scan_en``, ``scan_in`` and ``scan_out`` on the east edge.

Clocks and budgets
------------------

``clk_core`` (1.35 GHz), ``clk_ring`` (100 MHz) and ``clk_ref``
(156.25 MHz) are asynchronous to each other. Port budgets count from the
mean clock arrival at the block's port registers, so the chip tree that
clocks the PHY adapters and the MAC must be balanced with the block's own
insertion delay, which the Liberty views give.

=================  ==========  ==========================
Interface          Clock       Budget outside the block
=================  ==========  ==========================
PHY inputs         clk_core    300 ps input delay
MAC outputs        clk_core    330 ps output delay
ring               clk_ring    5 ns in and out
time reference     clk_ref     2.9 ns input delay
scan (shift mode)  each clock  3 ns in and out at 100 MHz
=================  ==========  ==========================

The resets are asynchronous at the pins and are synchronized inside. Each
must be held low for its minimum length with all clocks running (see Gavial-FEC
interface, Resets).

Register ring
-------------

The ring host sends one frame and waits for it to come back at
``ring_out`` before it sends the next. A frame that no node owns returns with
``ack`` low. The host must not send while ``rst_ring_n`` is low.

Test
----

The block has 80 scan chains, one clock domain each (see Gavial-FEC
specification, Scan). In shift mode ``scan_en`` is high and every clock runs
at 100 MHz. Synchronizer flops are not on any chain.
