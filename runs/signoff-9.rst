signoff-9: whole sign-off on the clock ECO with leaves within the fanout limit
===========================================================================

``make signoff`` at commit ``c540e1d``. The stages through the repair round were current from ``route-7`` and ``eco-7``, because the stamps hash their input files and those files are unchanged since ``44f1bdb``. The clock ECO had been rebuilt by ``make eco_clock`` at the same commit (``eco_clock-2``), so the command built the GDS (1,185 s, one core) and then ran ``signoff run signoff/mangabey.toml -D stage=eco_clock -j 12 --record`` (signoff 1.6d, about 2,200 s), ``make checks`` and ``make views``.

::

    PASS  electrical   28 of 28 items passed, 203 s
    PASS  slack        63 of 63 items passed, 209 s
    PASS  clocks       21 of 21 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 491 s
    PASS  power        5 of 5 items passed, 515 s
    PASS  ir           4 of 4 items passed, 856 s
    PASS  lvs          26 of 26 items passed, 1687 s
    PASS  drc          3 of 3 items passed, 2177 s
    figures: ... cell_area_um2=8.8138e+05 wire_length_um=3.1134e+06 power_mw=64.025 period_ns=8.51 setup_slack_ns=0.2878 hold_slack_ns=0.048147 ...
    SIGNOFF PASS mangabey: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The fanout misses of ``signoff-8`` are gone: the two registers that sat on full-leaf branches now have leaf buffers of their own. ``signoff/pending`` was empty for the run. The 29 checks passed:

- Setup +0.288 ns (func, slow) and hold +0.048 ns (shift, fast), met in every mode and at every corner (63 items).
- Slew, capacitance and fanout within Liberty's limits in every mode and at every corner (28 items).
- Clock pin slew at most 70.8 ps against 150 ps at the typical corner (0 of 6,092 pins over).
- DRC clean (3 items) and LVS clean (26 items).
- Static IR drop 0.47% on VDD (5.59 mV) and 0.35% on VSS (4.18 mV); AVDD and AVSS 0%.
- Power 64.03 mW at the typical corner on the workload run.
- Mutants caught at 93.3% and 95.0% (control); lines and branches 100% covered.
- Both goals: 128 cycles per event and the die area of 6,921,530 um2.

``figures`` are written to ``runs/signoff.csv`` (``--record``).

The own checks (``make checks``) passed on ``eco_clock``:

- Scan shift on the placed and routed netlists (303 s and 355 s), 5,579 capture bits equal and 512 SRAM read flops masked.
- Four-state, idle and active.
- Clock insertion at most 1.920 ns (slow) and skew 0.261 ns (slow), 0.301 ns (typical), 0.298 ns (fast).
- Current density: 592,277 wires and vias, worst 22.0% of the DC limit.
- Routing layers: 826,254 segments on 54,932 nets on Metal2 to Metal5, and the bad input (Metal2 to Metal4) caught with 1,690 nets.
- Stranded diodes: 335 diodes on 171 nets, none over 100 um beyond its net's farthest logic load.

``make views`` then wrote the hand-off views under ``build/views/`` (14 s, and 45 to 48 s for each corner's session).
