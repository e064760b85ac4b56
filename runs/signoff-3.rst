signoff-3: the whole sign-off on the database of route-4
========================================================

``signoff run signoff/mangabey.toml -D stage=final -j 7 --record`` on the finished database and GDS of ``route-4`` (commit ``2a51efe`` for the flow, ``a7ba017`` for the routing script that ran), on cores 8 to 14 beside the ECO round ``eco-3``, in 2,727 s. All three modes at all three corners; the figures went to ``runs/signoff.csv``.

Verdict::

    SIGNOFF OPEN mangabey (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-2`` (``route-3``)
     - ``signoff-3`` (``route-4``)
   * - setup
     - -0.33 ns, 2 endpoints, func slow
     - -1.41 ns, 22 of 12,815 endpoints (TNS -11.19 ns), func slow, all behind detoured step scheduler nets
   * - hold and removal
     - -0.0009 ns at an SRAM data pin (fast); -0.08 ns at a scan input hop (shift, capture, slow)
     - both met; removal -0.09 ns from ``rst_n`` to ``u_ring_reset`` (2 endpoints, shift and capture, slow)
   * - slew, slow corner
     - 11 pins, worst the ``test_mode`` pad output (2.10 ns)
     - 29 pins, worst ``fanout2747/A`` 4.40 ns against 2.51 ns; the ``test_mode`` net met
   * - capacitance
     - 18 pins (slow), five SRAM data outputs over 64 fF
     - 6 pins (slow), worst ``table_addr[4]`` 671 fF against 300 fF; 5 to 7 at the other corners
   * - routing
     - open on ``top_layer`` (bond pads)
     - the same
   * - ir, power
     - 0.30% worst drop; 63.74 mW
     - pass; 0.30% worst drop; 63.75 mW
   * - drc, lvs
     - clean; 26 of 26
     - pass, 0 markers, density included (extra rule decks not run); 26 of 26

Lines from the tool::

    fail setup/func/slow_1p08V_125C: -1.4053 ns (at least 0), u_core.u_step_scheduler/slot_cycle[0]$_DFF_PN0_/Q to u_core.u_step_scheduler/sram_enable[0]$_DFF_PN0_/D; 22 of 12815 endpoints miss, by 11.19 ns in all
    fail removal/shift/slow_1p08V_125C: -0.090139 ns (at least 0), rst_n to u_core.u_ring_reset/meta$_DFF_PN0_/RESET_B; 2 of 3006 endpoints miss, by 0.1782 ns in all
    fail slew/func/slow_1p08V_125C: 29 pins over; worst u_core.u_step_scheduler/fanout2747/A 4.396 ns (at most 2.507), ANTENNA_14/A 4.396 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_core.table_addr[4]$_DFFE_PN0P_/Q 670.9 fF (at most 300), u_core.u_step_scheduler/rebuffer5461/X 607.6 fF (at most 300)

The fitted estimates and the changes of ``route-4`` cleared what they aimed at: the SRAM data pin's hold, the scan input hop, the ``test_mode`` slew and the SRAM data outputs' capacitance. The setup and electrical misses left sit on a few step scheduler and table address nets that the detailed router took far around the SRAM rows (``route-4``), so the global route's estimate never saw them. The removal miss is new: the shift repair gave the reset synchronizer's input 0.39 ns on the tree's estimate, and routing took 0.48 ns of it.
