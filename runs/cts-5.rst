cts-5: per-layer wire estimates and an earlier scan input hold target
=====================================================================

The clock tree of ``place-7`` at commit ``2a51efe``, in 187 s, with shift-mode hold repair (30 s) and the single-corner record-output reports (10 s each). Two changes come from the sign-off run ``signoff-2``.

The slow corner's layer estimates now come from a fit of that run's extraction (``scripts/fit_wire_cap.py`` on the routed DEF and the slow SPEF, 3,184 nets over 200 um)::

    Metal2: 0.1271 fF/um, kit 0.1691, ratio 0.75
    Metal3: 0.1840 fF/um, kit 0.1828, ratio 1.01
    Metal4: 0.1877 fF/um, kit 0.1665, ratio 1.13
    Metal5: 0.1924 fF/um, kit 0.0857, ratio 2.24

Global routing puts the long nets on Metal5, where the kit's figure is less than half the extracted one. The step scheduler's SRAM enable path read +1.03 ns on the global routes of ``route-3`` and -0.33 ns extracted, with its drivers loaded by 160 and 223 fF in the estimate and 257 and 318 fF in the SPEF. ``read_estimate_rc`` now takes the larger of the fit and the kit's value on each layer, plus 10%, and the technology LEF's 20 ohm for each cut of Via1 to Via4. The placement-style wire estimate keeps its factor of 1.25.

A scan input pad drives the first scan input of its chain directly. That hop had +0.20 ns of hold in the shift repair of ``cts-4`` and -0.08 ns in ``signoff-2``, so the shift-mode hold repair now sees the tester's inputs 0.3 ns early. It repaired the hop (``g_context[1].counts[240]`` was the worst endpoint after ten buffers).

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts-4``
     - ``cts-5``
   * - tree stage setup WNS before and after repair, slow
     - -1.33 ns, -0.02 ns
     - -1.34 ns, -0.07 ns
   * - hold buffers, func and shift repair
     - 1,160 and 26
     - 1,163 and 26
   * - record outputs, one corner loaded, slow
     - hold +1.75 ns, setup +4.23 ns
     - hold +1.80 ns, setup +4.12 ns
   * - record outputs, fast
     - hold +2.21 ns, setup +4.82 ns
     - hold +2.21 ns, setup +4.82 ns
   * - design area
     - 2,108,263 um2
     - 2,108,800 um2, 58%

The tree stage's figures come from placement estimates. The routed database is judged by the sign-off run.
