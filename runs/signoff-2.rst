signoff-2: the whole sign-off on the database of route-3
=======================================================

``make signoff SIGNOFF_STAGE=final`` at commit ``57f8fe3`` (design of ``route-3`` from ``7b69796``, GDS with the gap-fill rectangles of ``57f8fe3``), ``signoff run signoff/mangabey.toml -D stage=final -j 12 --record``, in 2,092 s on 15 cores. All three modes at all three corners; the figures went to ``runs/signoff.csv``. The pending rows of drc, rtl and check_clock were taken out before the run, since each was expected to pass.

Verdict::

    SIGNOFF OPEN mangabey (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-1``
     - ``signoff-2``
   * - rtl
     - fail, 96 count registers unpaired
     - pass (255 of 20,683 compare points rest on random cycles, the interpolator's column products)
   * - drc
     - fail, Metal1 24.48% and Metal2 24.67% density windows
     - pass, 0 markers (extra rule decks not run)
   * - lvs, ir, power
     - pass; 0.29% drop; 63.68 mW
     - pass; 0.30% worst drop; 63.74 mW
   * - routing
     - open on ``top_layer`` (bond pads)
     - the same, also with signoff 1.6d run alone
   * - setup
     - -0.92 ns, 58 endpoints, func slow; -0.80 ns at ``evt_out_clk`` in shift and capture
     - -0.33 ns, 2 endpoints, func slow; ``evt_out_clk`` met
   * - hold
     - -0.41 ns at 9 record outputs, func slow
     - -0.0009 ns at ``g_sram[5]`` ``A_DIN[63]``, fast; -0.08 ns from ``evt_in_data[1]`` to a count register's scan input, shift and capture slow; record outputs met
   * - slew, capacitance, fanout
     - 118 slew and 51 capacitance pins, one clock buffer at fanout 16
     - 11 slew and 18 capacitance pins at the slow corner, five SRAM data outputs over 64 fF, no fanout miss

Lines from the tool::

    fail setup/func/slow_1p08V_125C: -0.33171 ns (at least 0), u_core.u_step_scheduler/slot_cycle[0]$_DFF_PN0_/Q to u_core.u_step_scheduler/sram_enable[2]$_DFF_PN0_/D; 2 of 12831 endpoints miss, by 0.6273 ns in all
    fail hold/func/fast_1p32V_m40C: -0.00089 ns (at least 0), u_core.g_sram[5].u_sram/write_data_q[63]$_DFF_P_/Q to u_core.g_sram[5].u_sram/u_macro/A_DIN[63]; 1 of 12007 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.081384 ns (at least 0), evt_in_data[1] to u_core.u_context_store/g_context[1].counts[240]$_DFF_P_/SCD; 1 of 18922 endpoints miss
    fail slew/func/slow_1p08V_125C: 11 pins over; worst u_pad_test_mode/p2c 2.098 ns (at most 1.2), u_core.u_interpolator/wire6789/A 2.945 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 18 pins over; worst u_core.u_step_scheduler/_3256_/X 365.3 fF (at most 300), fanout2648/X 656.8 fF (at most 600)

The remaining misses have no repair after routing. The ``test_mode`` net is held by case analysis in the func constraints, so the repair at global route skips it, as it skips ``scan_en`` unless placement frees it. The SRAM data outputs drive their read registers over more wire than their 64 fF limit allows. The setup path is that of ``route-2`` at 0.59 ns less, and the hold misses are within 0.1 ns.

The project's own checks ran after the command (``make -k checks``); their results are in ``runs/index.rst`` and the README.
