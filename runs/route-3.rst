route-3: electrical repair at global route on scaled estimates
===============================================================

Routing and finishing at commit ``7b69796``, on the tree of ``cts-4``. Eight threads on cores 0 to 7; routing took 6,364 s, of which the repair at global route took about 46 minutes, and finishing 78 s.

.. image:: route-3.png
   :width: 600

Picture of ``build/flow/final/mangabey.def``, drawn by ``flow/picture.py``.

The routing stage now repairs slew, capacitance and fanout at global route (``repair_design`` with 10% margins) before the setup and hold repair, and both read the slow corner's estimates raised by 1.25 (``cts-4``). The two-corner session no longer repairs hold at the record outputs. Its setup figure at global route still mixes the corners at those ports (-3.43 ns before and -0.26 ns after repair, at ``evt_out_data[2]``), where the single-corner tree figures give +4.2 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-2``
     - ``route-3``
   * - global route overflow
     - 0
     - 0 (wire length 4.10 m)
   * - electrical repair at global route
     - none
     - 182 buffers in 179 nets, 15 cells resized (62 slew, 136 capacitance misses found)
   * - setup repair at global route
     - 117 buffers, 367 cells resized
     - 265 buffers, 873 cells resized, 259 pin swaps
   * - hold buffers at global route
     - 83
     - 91
   * - detailed route markers
     - 0
     - 0 after the first route and after two antenna rounds (36 and 4 nets)
   * - setup WNS and TNS, slow corner, extracted
     - -0.92 ns, -31.1 ns, 58 endpoints
     - -0.33 ns, -0.63 ns, 2 endpoints
   * - hold WNS, fast corner, extracted, registers and macros
     - +0.04 ns
     - 0.00 ns (``g_sram[5]`` ``A_DIN[63]``)
   * - design area, utilization
     - 2,111,731 um2, 58%
     - 2,121,799 um2, 58%

The two setup misses left are the step scheduler's SRAM enables ``sram_enable[2]`` and ``sram_enable[0]``, the same path as in ``route-2`` (slot counter, a chain of buf_1 fanout buffers, an o21ai_1 into the register), now 0.59 ns better. The slew report after the repair still lists the ``test_mode`` net and its test muxes, which the repair skips because the func constraints hold ``test_mode`` by case analysis, and four SRAM write-data registers whose nets the setup repair lengthened after the electrical repair. Neither was repaired after routing. The sign-off run on this database is ``signoff-2``.
