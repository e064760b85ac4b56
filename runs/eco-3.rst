eco-3: first finished repair round on a routed database
=======================================================

``flow/eco.tcl`` at commit ``05628e7`` on the finished database of ``route-4``, eight threads on cores 0 to 7, 62 minutes (19:28 to 20:29 on the machine's clock). Run by hand with the command of the ``eco`` recipe, after ``make build/flow/eco/inputs.sha256``.

The first start read no sign-off parasitics, so it extracted in its own session before the edits. The first detailed route then ended iteration 0 with 562,315 markers::

    Min Area             0 137099      0  24680      0   5583      0    119
    Short                0  22765      1 230740      1  67529      1  47074

Extraction drops the router's patches, which the unchanged nets need for minimum area, and the earlier stopped rounds (``eco-2``) had the same picture. The start was stopped. The stage now reads the parasitics that the finishing stage extracted after writing its database (``build/backend/final``), stops when they are missing (FLW 604), and extracts only after the round is written. With the same edits, iteration 0 then ended with 2,601 markers, and the route converged to 0.

.. list-table::
   :header-rows: 1

   * - figure
     - before the round (``route-4``, finishing session)
     - after the round (own extraction)
   * - edits
     -
     - 26 buffers in 28 nets and 4 cells resized by ``repair_design`` (7 slew, 4 capacitance, 20 fanout misses found); no setup or hold miss left for ``repair_timing`` in the session
   * - nets routed again
     -
     - 2,894 (touched nets and every net with a truncated end)
   * - detailed route
     -
     - 0 markers; antenna rounds of 11, 1, 1 and 1 nets; 0 antenna violations at the end, as before the round
   * - setup WNS and TNS, slow
     - -1.41 ns, -11.19 ns (``sram_enable[0]``)
     - -0.23 ns, -0.56 ns (``u_interpolator/row_difference_b[15]``, 5 endpoints)
   * - hold WNS, fast, registers and macros
     - +0.06 ns
     - +0.07 ns
   * - slew and capacitance lines in the report, slow (pads with board loads included)
     - 81
     - 68, worst the ``scan_en`` tree at 2.94 ns against 2.51 ns

Each antenna round costs a detailed route of the whole die, about 8 minutes here, and the last three rounds each repaired one net again. The ``scan_en`` tree is held by case analysis in this session, so the round did not repair it. The GDS of this database was not written in this session, and the whole sign-off did not run on it; the sign-off's timing and electrical checks alone ran on it as ``signoff-eco-3`` (below).

``signoff run signoff/mangabey.toml -D stage=eco --only parasitics,slack,electrical,antenna,routing -j 8 --out build/signoff/eco-3`` (not recorded) judged the round's database. Antenna and parasitics pass, and routing passes all but the ``top_layer`` item of its ``tool:`` row (the bond pads), in 433 s in all::

    SIGNOFF PARTIAL mangabey (not signed off): 2 passed; open: routing, slack, electrical

Lines from the tool::

    fail setup/func/slow_1p08V_125C: -0.23433 ns (at least 0), u_core.u_interpolator/col_odd$_DFFE_PN0P_/Q to u_core.u_interpolator/row_difference_b[15]$_DFF_PN0_/D; 5 of 12815 endpoints miss, by 0.5611 ns in all
    fail removal/shift/slow_1p08V_125C: -0.11541 ns (at least 0), rst_n to u_core.u_ring_reset/meta$_DFF_PN0_/RESET_B; 2 of 3006 endpoints miss, by 0.2287 ns in all
    fail slew/func/slow_1p08V_125C: 27 pins over; worst u_core.u_step_scheduler/chan_count[11]$_DFF_P_/SCE 2.937 ns (at most 2.507), ANTENNA_146/A 2.914 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst fanout7634/X 429.8 fF (at most 300), fanout7631/X 399 fF (at most 300)

The round took the routed setup miss from -1.41 ns on 22 endpoints to -0.23 ns on 5, and the worst slew from 4.40 to 2.94 ns. It left capacitance misses on two buffers it placed (``fanout7634``, ``fanout7631``), whose wires were not read, and the removal miss from ``rst_n`` grew from 0.09 to 0.12 ns. A second round, and the ``scan_en`` tree freed for it, were not run.
