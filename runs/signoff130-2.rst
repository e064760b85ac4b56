signoff130-2: the 130 MHz grade's sign-off of the mended design
===============================================================

``make signoff-130 SIGNOFF_JOBS=6`` at ``7b13de2``, in a second work tree of the same commit whose build folder is a byte-for-byte copy of the one that ``signoff-12`` judged (clock ECO database SHA-256 ``f52ba0cff6ec3e27``, GDS ``550141d32d699df6`` in both), side by side with ``signoff-12`` (about 20 minutes for the command). The configuration is ``signoff/mangabey-130.toml`` with the locked 130 MHz limits; ``signoff/pending`` held the row ``mangabey-130:slack`` of ``signoff130-1``.

Verdict
-------

SIGNOFF OPEN: 27 checks passed, ``slack`` open on its pending row. ``lock`` was not applicable in the second work tree, which lies outside the project folder; ``signoff-12`` passed it in the project (3 of 3 items). ``record`` wrote 16 figures for ``mangabey-130`` to ``runs/signoff.csv``::

    PASS  crossings    16 of 16 items passed, 114 s
    PASS  electrical   28 of 28 items passed, 217 s
    OPEN  slack        62 of 63 items passed, 221 s
    PASS  clocks       21 of 21 items passed, 387 s
    PASS  power        5 of 5 items passed, 517 s
    PASS  ir           4 of 4 items passed, 875 s
    PASS  lvs          26 of 26 items passed, 1186 s
    PASS  drc          3 of 3 items passed, 1211 s
    SIGNOFF OPEN mangabey-130 (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The open item::

    setup/func/slow_1p08V_125C: -0.47168 ns (at least 0), u_core.u_interpolator/operand_4b[5]$_DFFE_PN0P_/Q to
    u_core.u_interpolator/held_4[28]$_DFF_PN0_/D; 7 of 12815 endpoints miss, by 1.338 ns in all

The pending row now gives these figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff130-1``
     - ``signoff130-2``
   * - setup, slow, func
     - -0.596 ns, 11 endpoints
     - -0.472 ns, 7 endpoints, all in ``held_4``
   * - setup, typical and fast
     - +1.669, +2.226 ns
     - +1.442, +2.102 ns
   * - hold
     - +0.006 ns
     - +0.017 ns (fast, shift and capture), +0.047 ns in func
   * - power, workload, typical
     - 68.30 mW
     - 68.97 mW (clock network 21.50, pads 24.57 mW), 147.0 uJ over 2.132 ms
   * - IR drop, VDD / VSS
     - 0.47% / 0.38%
     - 0.44% / 0.38%
   * - current density (``make checks-130``)
     - 27.1%
     - 26.0%

``make checks-130`` passed: the clock check with the 130 MHz SDC (insertion 1.893 ns and skew 0.440 ns at the slow corner, as with the 117.5 MHz SDC) and current density at this run's power. The views were not written, because the sign-off did not pass. The timing excerpt is ``runs/signoff130-2-timing.txt`` (``make timing-excerpt TIMING_RUN=... TIMING_OUT=runs/signoff130-2-timing.txt TIMING_SDC=constraints/mangabey_func_130.sdc``).

What it would take
------------------

The seven failing endpoints are bits of ``held_4``, the 16-bit product of ``operand_4a`` and ``operand_4b`` taken in one cycle. The mends changed neither that logic nor the flow's treatment of it; the better figure comes from another netlist and placement. A pipeline stage in that multiply is the step left, as in ``signoff130-1``.
