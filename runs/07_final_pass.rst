Run 07: final pass on the frozen RTL
====================================

The RTL is frozen at a2428ee. Commit c18750f holds that RTL with the flow
that balances the port registers to the mean clock arrival, and every level
was taken from synthesis to GDS on it (``make layout``), then through a whole
sign-off run with ``--record``: the slice with three jobs, the staging with
two, and the top with two, started before the partitions' runs had ended.
The testbench of c18750f passes all twelve runs.

Layout
------

Figures are the flow's at the end of detailed routing, with no router marker
left at any level.

=========== ========== ========== ============= =========== =======
Level       Setup (ps) Hold (ps)  Cells (synth) Utilization SLVT
=========== ========== ========== ============= =========== =======
fec_slice   +1.0       +4.9       134,988       54.7%       11.9%
fec_staging +2.9       +8.2       49,478        53.1%       7.7%
gavial_fec  +5.8       -0.3       6,470         (top band)  4.0%
=========== ========== ========== ============= =========== =======

The port registers came up to 54 ps before the slice's mean clock arrival
after global routing, which cost the ``stg_rd_*`` inputs three hold buffers
each and 4.3 ps of setup. The balance step in the clock tree and global route
stages found every port register within 8 ps of the mean on this pass, and
the slice routed at +1.0 ps.

Sign-off
--------

See the table in the README for each level's verdict and the items in
``signoff/pending``. Two misses come from the flow, not the design:

* electrical ``port_buffers``: setup repair's logic rebuild takes a port
  buffer into a gate (``remap`` cells), on ``stg_rd_valid`` of the slice and
  27 ``phy_data`` inputs of the staging. Repair must skip the rebuild on the
  cells that ``buffer_ports`` adds. Not rerun.
* the staging's slack: ``stg_req_port[9]`` into the request register misses
  setup by 5.4 ps at SS, and ``phy_data[327]`` into an intake register misses
  hold by 4.2 ps at SS. The router read both as met (+2.9 ps, +8.2 ps).

Flat timing
-----------

``make flat-timing`` on this pass, with each partition's own netlist and
parasitics:

============== ========= =========== ====================================
Mode, corner   WNS (ps)  TNS (ps)    Worst endpoint
============== ========= =========== ====================================
func, slow     -66.6     -251.5      slice ``evt_valid`` to the top's
                                     ``u_counters.event_word``
func, fast     -27.1     -7,388.2    ``g_mac[1]`` registers to ``mac_*``
shift, slow    +4,421.0  0
shift, fast    -27.1     -7,388.2    as func
============== ========= =========== ====================================

Paths inside each level meet (worst +1.0 ps setup, +15.9 ps hold). The
misses cross from the slices into the top or leave the top's MAC stage,
because the top's tree balances each partition's clock pin by the insertion
delay in its timing view, which reads 70 to 100 ps below what the registers
inside see. The top's own registers therefore arrive about 110 ps before the
chip's mean (499.8 ps at SS). The top's tree must be balanced on the
partitions' measured insertion delay. This is open.

Not run on this pass: the clock report and the idle ratio (stopped to keep
memory for the sign-off runs; the idle ratio of pass A read 0.75%).
