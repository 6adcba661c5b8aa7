Runs
====

Each row is one run of the flow or the testbench that decided something. WNS
and TNS are setup at SS with estimated parasitics after placement. Hold,
overflow and DRC are not measured before the clock tree and routing, so they
are shown as a dash.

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

Run records: ``01_first_synthesis.rst``, ``02_first_placement.rst``,
``03_registered_inputs.rst``, ``04_first_bench.rst``, ``05_bench_review.rst``.
