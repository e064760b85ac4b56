route-2: routing, extraction and finishing of the current netlist
=================================================================

Clock tree, routing and finishing at commit ``592b6b0`` (RTL of ``7ffb5da``), with the rows cut at the macro and sensor halos, the sensor supplies on TopMetal2 through a gap in the south ring, the test-mode clock muxes on the trunk center and the shift-mode hold repair of ``cts-3``. Eight threads on cores 0 to 7; routing took 4,416 s and finishing 109 s.

.. image:: route-2.png
   :width: 600

Picture of ``build/flow/final/mangabey.def``, drawn by ``flow/picture.py``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 (Metal2 to Metal5, adjustments 0.5, 0.35, 0.15, 0.15)
   * - setup WNS at global route, before and after repair (both corners)
     - -1.59 ns, +0.01 ns (117 buffers, 367 cells resized)
   * - hold buffers at global route
     - 83
   * - detailed route markers
     - 0 after the first route and after each of two antenna rounds (39 and 9 nets)
   * - setup WNS and TNS, slow corner, extracted
     - -0.92 ns, -31.1 ns (``u_core.u_step_scheduler/sram_enable[2]``, ``u_core.u_context_store/finish_y``)
   * - hold WNS, fast corner, extracted, registers and macros
     - +0.04 ns (SRAM address pins, finding R10)
   * - hold at the record outputs, both corners in one session
     - -4.68 ns, judged by the sign-off run one corner at a time
   * - design area, utilization
     - 2,111,731 um2, 58%

The setup misses after extraction come from weak cells on long routed nets. The worst path passes a buf_1 and an inv_1 driving 0.13 to 0.22 pF and ends in an o21ai_1 driving 0.21 pF with a 3.16 ns slew::

    4    0.14    1.31    1.26    8.68 v u_core.u_step_scheduler/_2851_/Y (sg13g2_nand2_1)
    1    0.21    3.16    1.96   10.64 ^ u_core.u_step_scheduler/_2874_/Y (sg13g2_o21ai_1)
                                -0.92   slack (VIOLATED)

Routing was estimated shorter than it came out, so electrical and setup repair on the routed database (the ECO stage, ``eco-1``) is the next step for them.
