eco-4: first repair round with the reset delay and the test nets freed
======================================================================

``flow/eco.tcl`` at commit ``b222ca0`` on the finished database of ``route-5``, by ``make build/flow/eco/mangabey.odb``: eight threads on cores 0 to 7, 3,411 s. Three changes from ``eco-3``, each from a figure of ``eco-3`` or ``signoff-3``:

- A delay cell (``sg13g2_dlygate4sd3_1``, 0.64 ns at the slow corner) now drives the two reset pins of the ring reset synchronizer alone. Removal from ``rst_n`` there missed by 0.09 ns (``signoff-3``) and 0.12 ns (``eco-3``) in ``shift`` and ``capture`` at the slow corner. The func bound on ``rst_n`` keeps over 6 ns of slack. The first start stopped with FLW 605: the routing stage had put a buffer (``wire7147``) between ``rst_n_core`` and the synchronizer, so the stage now finds the net from the pins.
- ``scan_en`` and ``test_mode`` are freed from case analysis for a second electrical repair, since the first leaves their trees alone (``eco-3`` left the ``scan_en`` tree at 2.94 ns).
- The setup margin is 0.3 ns, after ``eco-3`` lost 0.28 ns on one path between the session and the extraction after its routing. The slew and capacitance margins are 20%.

The round's edits: the delay cell; 26 buffers in 34 nets and 6 cells resized by the electrical repair (9 slew, 20 fanout and 11 capacitance misses found); 20 cells sized up by setup repair (18 endpoints inside the margin, WNS in the session +0.15 ns before and +0.26 ns after); one cell resized by the freed repair; no hold miss. 54 new or resized cells, 2,942 nets routed again. The detailed route started at 2,967 markers and ended at 0; antenna rounds of 11, 2 and 3 nets ended at 0 violations.

After the round the own extraction read setup -0.52 ns (TNS -2.28 ns) at ``u_interpolator/row_difference_b[15]``, worse than the -0.23 ns of ``eco-3``. Two causes were found:

- Each net that the repairs changed had no parasitics in the session: ``EST-0027 no estimated parasitics. Using wire load models.`` The stage read the extracted files only, so there was no estimate to fall back on. ``scripts/net_detours.tcl`` on the round's database shows 17 nets driven by the round's buffers whose pins span 0.84 to 1.66 mm (half perimeter) and whose wires are 1.27 to 2.06 mm. Two of their drivers, ``fanout7617`` and ``fanout7632``, end at 415 and 400 fF against the 300 fF limit.
- The slew miss at ``u_interpolator/wire6760/A`` (2.84 ns before the round, 2.88 ns after) is on a two-pin net from an ``xnor2_1``, for which there is no larger cell. Its pins are 414 um apart and its global route, which the detailed router followed, is 1,062 um. The repair judges the net by its placement estimate, which sees no miss, and leaves it alone.

The second round (``eco-5``) has the placement estimate as the source of parasitics for changed nets, with the extracted files read over it.

Sign-off on this database (signoff-4)
----------------------------------------

``taskset -c 8-13 signoff run signoff/mangabey.toml -D stage=eco -j 6 --record --out build/signoff/eco-4``, after ``flow/gds.py`` wrote its GDS (1,574 s on one core). Lines from the tool::

    SIGNOFF OPEN mangabey (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.515 ns (at least 0), u_core.u_interpolator/col_odd$_DFFE_PN0P_/Q to u_core.u_interpolator/row_difference_b[15]$_DFF_PN0_/D; 13 of 12815 endpoints miss, by 2.278 ns in all
    fail slew/func/slow_1p08V_125C: 19 pins over; worst u_core.u_interpolator/wire6760/A 2.875 ns (at most 2.507), u_core.u_interpolator/_25421_/Y 2.863 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 9 pins over; worst fanout7617/X 415.1 fF (at most 300), fanout7632/X 399.8 fF (at most 300)
    fail top_layer: 30 nets above Metal5: alert on TopMetal2 at 105.000 1503.000 um, clk on TopMetal2 at 105.000 2223.000 um, ... and 25 more

The run took 2,794 s. The slack check passes 62 of its 63 items: hold and removal are met in every mode and at every corner, so the delay cell closed the removal miss, and setup in ``func`` at the slow corner is the one item open. The electrical check's slew and capacitance items are open in every mode at the slow corner, and its capacitance items at the typical and fast corners too (5 pins each, worst ``fanout7617`` at 373 and 330 fF). The ``scan_en`` tree is no longer on the list. DRC is clean, LVS passes 26 of 26, antenna and IR pass, power is 63.76 mW, and the rtl, bench, coverage and mutant checks pass. The ``routing`` check's ``top_layer`` item, tried again, gives the same 30 bond-pad nets as before. Its figures were written to ``runs/signoff.csv`` and then replaced by those of ``signoff-5``.
