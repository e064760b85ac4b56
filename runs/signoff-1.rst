signoff-1: the whole sign-off on the routed chip
================================================

``make signoff SIGNOFF_STAGE=final`` at commit ``ea8ac12`` (design of ``route-2``, GDS from ``flow/gds.py`` of that commit), ``signoff run signoff/mangabey.toml -D stage=final -j 12 --record``, in 2,306 s on 15 cores. All three modes (``func``, ``shift``, ``capture``) at all three corners. The figures went to ``runs/signoff.csv``.

Verdict::

    SIGNOFF FAIL mangabey (not signed off): 24 passed; failed: rtl, routing, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The pending list held none of the five failed checks when the run started. Each now has a row in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, goals
     - pass (ten bench runs, 128 cycles per event; lines and branches 100%; mutants 93.3% and 95.0% in control logic)
   * - gatesim, size, equiv, structure, crossings
     - pass (gate-level bench on the synthesized and the final netlist; the final netlist proved equal to the synthesized one)
   * - rtl
     - fail: 96 of 6,166 registers' next states differ from the RTL, all in the context store's count arrays, whose words synthesis names as one 256-bit vector
   * - placement, macros, grid, antenna, parasitics, corners
     - pass
   * - routing
     - fail on ``top_layer`` alone: the 30 port nets at their bond pads on TopMetal2; no open and no short
   * - power, ir
     - pass: 63.68 mW on the workload at the typical corner; static drop 0.29% on VDD, 0.26% on VSS, under 0.01% on AVDD and AVSS
   * - drc
     - fail on two density windows (Metal1 24.48%, Metal2 24.67%, limit 25%); front end, back end and wells clean; 633 bond-pad markers inside the kit's cells not counted
   * - lvs
     - pass, 26 of 26 items
   * - slack
     - fail: setup -0.92 ns in ``func`` at the slow corner (58 endpoints); hold -0.41 ns at the record outputs in ``func`` at the slow corner (9 of 12 ports); setup -0.80 ns at the ``evt_out_clk`` port in ``shift`` and ``capture`` at the slow corner
   * - clocks, sdc, constrained, exceptions
     - pass (the test-mode port skew of the earlier database, 1.57 ns, is gone)
   * - electrical
     - fail: 118 pins over the slew limit and 51 over the capacitance limit at the slow corner, one clock buffer at fanout 16 against 8

Lines from the tool::

    fail setup/func/slow_1p08V_125C: -0.92116 ns (at least 0), u_core.u_step_scheduler/slot_cycle[0]$_DFF_PN0_/Q to u_core.u_step_scheduler/sram_enable[2]$_DFF_PN0_/D; 58 of 12815 endpoints miss, by 31.1 ns in all
    fail output_hold/func/slow_1p08V_125C: -0.40581 ns (at least 0), evt_out_data_core[7]$_DFFE_PN0P_/Q to evt_out_data[7]; 9 of 12 endpoints miss, by 3.163 ns in all
    fail slew/func/slow_1p08V_125C: 118 pins over; worst u_core.u_step_scheduler/sram_enable[3]$_DFF_PN0_/D 4.307 ns (at most 2.507)
    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1200.00) in mangabey

The setup and electrical misses have one cause: weak cells left on nets that came out longer after detailed routing than global routing estimated, with no electrical repair after routing. The ECO round that would repair them did not finish (``eco-1``). The record outputs' hold miss at the slow corner is real at that corner; the flow's sessions, which hold both corners, showed it only mixed with the other corner (``cts-3``, ``route-2``). The ``evt_out_clk`` miss in the test modes is the falling-edge divider's half-cycle path to its port against the tester's 10 ns budget.

The project's own checks ran after the command (``make -k -j 4 checks``); their results are in ``runs/index.rst`` and the README.
