Run 11: the staging-chosen slot stream
======================================

The RTL of the link change (commit fc6a68a, constraints of ea69969) was taken
through synthesis and the partitions' layout flow up to the ECO stage. This
run checks timing and size only. The sign-off command was not run.

Cause and change
----------------

The sustained bench read a slot gap of 6 cycles against the goal of 1. The
slice asked for each slot itself, and a slot whose credit came in the last
six cycles of the slot before it waited out the request's round trip. The
staging now picks the next ready slot in the cycle of a slot's last read,
and announces it to the slice four cycles ahead of its first word. The slice
keeps its swap with that notice, and the syndrome read of the next port
takes the accumulator when it lands in the swap that writes that port back.

The same commit fixes the words that ``short_grants`` lost. A slot that
started in a tail spent its one close record on index 0, so the close of a
one-word grant after the tail sealed it while the port's other slot was still
waiting for the stream.

Results
-------

Figures from the flow's reports, setup at SS with estimated parasitics at
placement and extracted ones after routing, hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - slice, run 07/09
     - slice, run 11
     - staging, run 07/09
     - staging, run 11
   * - cells at synthesis
     - 134,988
     - 136,036
     - 49,478
     - 50,784
   * - setup slack after placement (ps)
     -
     - +17.5
     -
     - +33.0
   * - setup slack after routing (ps)
     - +1.3
     - +2.0
     - +11.7
     - +5.4
   * - hold slack after the ECO stage (ps)
     - +9.8
     - +11.6
     - +13.3
     - +15.6
   * - routed cells, utilization
     - 156,014, 54.7%
     - 155,558, 54.6%
     - 79,824, 56.1%
     - 79,196, 51.7%

The top's own logic synthesized to 6,457 cells (6,470 before) and placed with
+45.4 ps. The router left no DRC marker on either partition.

* The slice grew by 1,048 cells, mostly in the receive side's announced-slot
  queue, the syndrome read rule and the ready-pulse delay of the status
  figure. The staging grew by 1,306 cells, mostly in the chooser, the take
  register and the full-slot hold of each port.
* The worst setup paths after routing run from a link pin to its input
  register: ``stg_rd_port[2]`` to the receive side's ``word_port[2]`` in the
  slice (+2.0 ps), and ``mpcp_time[26]`` to ``time_now[26]`` in the staging
  (+5.4 ps). The new logic is not on them.

Not checked
-----------

* The whole sign-off of either partition and of the top, equivalence of the
  routed netlists, and the scan shift and xprop runs on the netlists.
* The testbench in the sign-off command's simulator. The twelve sign-off
  runs and the three former misses passed in the four-state simulator.
