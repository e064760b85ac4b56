place-6: core side to the nearest grid step
===========================================

Flow through global placement at commit ``dfa2230``, the RTL of ``place-5``. The core side now goes to the nearest multiple of 30.24 um, which gives 1,905.12 um and 52.2% starting utilization. Synthesis gives 45,472 cells and 650,272 um2 of cells.

.. image:: place-6.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - place-5
     - place-6
   * - starting utilization
     - 50.6%
     - 52.2%
   * - setup WNS, clk paths
     - -0.344 ns
     - -0.226 ns
   * - setup WNS, all groups
     - -0.987 ns
     - -0.734 ns (record output ports, ideal clocks)
   * - setup TNS
     - -6.2 ns
     - -5.4 ns
   * - hold WNS (before any hold repair)
     - -0.703 ns
     - -0.716 ns
   * - hub cells inside the hub region
     - 89.3%
     - 84.5%
   * - hub region density, hub cells / all cells
     - 45.7% / 59.1%
     - 46.5% / 60.9%
   * - global-route overflow (first pass)
     -
     - 18,181
   * - scan chains
     - 1,523 flops each
     - 1,523 flops each, divider first in chain 2

Worst slack by group, from ``timing.rpt``::

    clk           -0.226  u_core.u_interpolator/sum_sy[35] -> u_core.u_newton_solver/ixy[2]
    evt_out_clk   -0.734  evt_out_data_core[3] -> evt_out_data[3]   (ideal clocks)
    asynchronous  +0.046  reset release into the falling-edge divider (recovery, half cycle)
    evt_in_clk    +0.775
    path delay    +1.479
    ring_clk     +41.522

Every clk path now meets the placement target of -0.43 ns. The record output ports do not: before the tree the forwarded clock is ideal and its own path (the falling-edge divider, its buffer and its pad) is not counted, while the data path carries its 10 pF pad. They are judged after the tree, where the clock path is propagated (run ``cts-3``). The first-pass overflow is that of the placement's routability estimate; the routing stage's global route runs with its own layer adjustments.
