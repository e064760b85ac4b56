signoff-8: whole sign-off on the clock ECO
==========================================

``make signoff`` at commit ``a2ea479``. The stages through the repair round were current from ``route-7`` and ``eco-7``, because the stamps hash their input files and those files are unchanged. The command therefore built ``eco_clock-1``, its GDS (about 22 minutes) and then ran ``signoff run signoff/mangabey.toml -D stage=eco_clock -j 12 --record`` (signoff 1.6d, 2,269 s) and ``make checks``.

::

    FAIL  electrical   19 of 28 items passed, 226 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_88_clk_tap_south_west_net/X 9 (at most 8), clkbuf_leaf_94_clk_tap_south_west_net/X 9 (at most 8)
    PASS  clocks       21 of 21 items passed, 358 s
    figures: ... cell_area_um2=8.8129e+05 wire_length_um=3.1134e+06 power_mw=63.984 period_ns=8.51 setup_slack_ns=0.26064 hold_slack_ns=0.048147 ...
    SIGNOFF FAIL mangabey (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The clock slew miss of ``signoff-7`` is gone. Each moved register joined the nearest leaf buffer on its net, and two of those buffers already drove 8 clock pins, which is Liberty's fanout limit. They now drive 9, in all three modes and at all three corners (9 items). ``flow/eco_clock.tcl`` did not count the loads when it chose the leaf. It must choose a leaf with fewer than 8 loads, or give the moved register a leaf buffer of its own. The sign-off must then run again. The 9 items are listed in ``signoff/pending``.

Every other check passed:

- Setup was +0.261 ns and hold +0.048 ns in every mode and at every corner.
- Slew and capacitance were within their limits.
- DRC and LVS (26 items) were clean.
- IR drop was 0.45% on VDD and 0.35% on VSS.
- Power was 63.98 mW at the typical corner on the workload run.
- Mutants were caught at 93.3% and 95.0%, and coverage was 100%.
- Both goals passed.

The own checks passed on ``eco_clock``:

- Scan shift passed on the placed and routed netlists (320 s and 365 s), with 5,579 capture bits equal and 512 SRAM read flops masked.
- Four-state passed.
- Clock insertion and skew were within their limits at every corner.
- Current density was 21.4% of the DC limit.
- Routing layers passed.
- No net had a stranded diode.

The views were not written, since the sign-off did not pass.
