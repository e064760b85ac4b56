signoff130-3: the 130 MHz grade's sign-off of the database with the ring kept to TM2.bR
======================================================================================

``make signoff-130 SIGNOFF_JOBS=6`` at ``db009d4`` on the database and GDS that ``signoff-15`` judged (clock ECO database SHA-256 ``32b924c1e859fbe6``, GDS ``a8d5eaea0de536f6``), side by side with ``release-3`` (about 23 minutes). The configuration is ``signoff/mangabey-130.toml`` with the locked 130 MHz limits; ``signoff/pending`` held the row ``mangabey-130:slack`` of ``signoff130-2``.

Verdict
-------

SIGNOFF OPEN: 28 checks passed, ``slack`` open on its pending row. ``record`` wrote 16 figures for ``mangabey-130`` to ``runs/signoff.csv``::

    OPEN  slack        62 of 63 items passed, 231 s
    PASS  drc          3 of 3 items passed, 1251 s
    PASS  lvs          26 of 26 items passed, 1270 s
    figures: ... power_mw=68.957 period_ns=7.69 setup_slack_ns=-0.15429 hold_slack_ns=0.044689 ...
    SIGNOFF OPEN mangabey-130 (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The open item::

    setup/func/slow_1p08V_125C: -0.15429 ns (at least 0), u_core.u_interpolator/operand_3b[5]$_DFFE_PN0P_/Q to
    u_core.u_interpolator/held_3[29]$_DFF_PN0_/D; 4 of 12815 endpoints miss, by 0.4217 ns in all

``make grade-endpoints GRADE_RUN=build/signoff/mangabey-130`` lists the four::

    -0.1543  operand_3b[5]  -> held_3[29]
    -0.1213  operand_3b[5]  -> held_3[25]
    -0.0938  operand_4b[11] -> held_4[28]
    -0.0523  operand_4b[11] -> held_4[30]

The pending row now gives these figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff130-2``
     - ``signoff130-3``
   * - setup, slow, func
     - -0.472 ns, 7 endpoints, all in ``held_4``
     - -0.154 ns, 4 endpoints, in ``held_3`` and ``held_4``
   * - setup, typical and fast
     - +1.442, +2.102 ns
     - +1.490, +2.130 ns
   * - hold
     - +0.017 ns (fast, shift and capture), +0.047 ns in func
     - +0.045 ns (fast, shift and capture), +0.055 ns in func
   * - power, workload, typical
     - 68.97 mW
     - 68.96 mW (clock network 21.50, pads 24.57 mW), 147.0 uJ over 2.132 ms
   * - IR drop, VDD / VSS
     - 0.44% / 0.38%
     - 0.44% / 0.38%
   * - current density (``make checks-130``)
     - 26.0%
     - 29.9%

``make checks-130`` passed: the clock check with the 130 MHz SDC (insertion 1.893 ns and skew 0.440 ns at the slow corner) and current density at this run's power. The views were not written, because the sign-off did not pass. The timing excerpt is ``runs/signoff130-3-timing.txt`` (``make timing-excerpt TIMING_RUN=build/signoff/mangabey-130 TIMING_OUT=runs/signoff130-3-timing.txt TIMING_SDC=constraints/mangabey_func_130.sdc``).

What it would take
------------------

The four failing endpoints are bits of ``held_3`` and ``held_4``, the 16-bit products of ``operand_3a`` and ``operand_3b`` and of ``operand_4a`` and ``operand_4b``, each taken in one cycle. The ring's spacing changed nothing in that logic; the smaller miss comes from another routing and repair round of the same netlist and placement. A pipeline stage in those multiplies is the step left, as in ``signoff130-2``.
