route-4: routing on the fitted estimates
========================================

Routing and finishing at commit ``2a51efe`` on the tree of ``cts-5``, with the change below to the test-mode repair. Eight threads on cores 0 to 7. Routing took 6,223 s, finishing 89 s.

.. image:: route-4.png
   :width: 600

Picture of ``build/flow/final/mangabey.def``, drawn by ``flow/picture.py``.

A first start of this run freed ``test_mode`` and ``scan_en`` from case analysis for the electrical repair at global route. That repair then rerouted after every repeater it placed on one of those nets, and it had not moved past net 37,000 after 27 minutes; a stack sample showed ``RepairDesign::repairNetWire`` in ``GlobalRouter::updateDirtyRoutes``. The run was stopped. The freed repair now runs once on the placement estimate before global routing (240 buffers in 234 nets, about a minute), and the repair at global route holds both nets again.

With the record outputs left out of the routing session's repair, setup repair at global route reached -0.007 ns in 1,275 passes (146 buffers, 525 cells sized up, 134 pin swaps), against -0.26 ns in ``route-3``. Hold repair at 0.1 ns then added 314 buffers, and the routing figure after the incremental reroute was -0.22 ns (TNS -0.57 ns). The repair at global route took about 14 minutes (46 in ``route-3``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-3``
     - ``route-4``
   * - global route overflow
     - 0
     - 0 (4.14 m, Metal2 24% used)
   * - electrical repair before and at global route
     - 182 buffers in 179 nets
     - 240 buffers (test mode nets freed), then 152 in 134 nets, then 1
   * - setup and hold repair at global route
     - 265 buffers, 873 resized; 91 hold buffers
     - 146 buffers, 525 resized; 314 hold buffers
   * - detailed route
     - 0 markers, antenna rounds of 36 and 4 nets
     - 0 markers, antenna rounds of 53, 3 and 1 nets, 0 left
   * - setup WNS, slow, extracted (finishing session)
     - -0.33 ns
     - -1.41 ns at ``sram_enable[0]``
   * - record outputs, one corner each
     - hold +1.75 ns, setup +4.23 ns (slow, tree)
     - hold +1.80 ns, setup +4.13 ns (slow); +2.21, +4.82 ns (fast)
   * - design area
     - 2,121,799 um2
     - 2,127,093 um2, 59%

The estimate now matches the extraction on most nets, but the detailed router took one net far from its global route. ``rebuffer5461``, a buf_1 in the step scheduler at (1,644, 1,142) um, drives an inverter 520 um to the north and a buffer 170 um west of it. Its wire in the DEF is 3,214 um long (1,978 um on Metal5): it runs 1.3 mm west along Metal5, climbs past the SRAM row at x = 355 um and returns east. The finishing session reads 0.61 pF on it and a 3.8 ns slew::

     3    0.61    3.83    2.53    5.67 ^ u_core.u_step_scheduler/rebuffer5461/X (sg13g2_buf_1)
     1    0.32    1.35    2.43    8.10 v u_core.u_step_scheduler/_1632_/Y (sg13g2_inv_4)

Four SRAM enables miss by 0.94 to 1.41 ns through this net, and a context store clock gate enable by 0.62 ns. Nothing after the detailed route sees it, so it is the work of the ECO stage (``eco-3``). Why the router left the global route here was not found.
