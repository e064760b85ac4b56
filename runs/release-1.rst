release-1: the release bars on the signed-off database (release 1.0)
====================================================================

``signoff run signoff/mangabey.toml -D stage=eco_clock --release -j 12 --out build/signoff/release`` (signoff 1.6d) at commit ``f3d0c2f``, on the database and GDS of ``eco_clock-2`` that ``signoff-9`` judged (built at ``c540e1d``; ``f3d0c2f`` adds only the figures of ``signoff-9`` in ``runs/signoff.csv`` and the run record ``eco_clock-2``). Started beside the last own checks of ``signoff-9``, it took about 2,100 s, most of it DRC (2,032 s) and LVS (1,623 s).

::

    PASS  record       18 of 18 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 195 s
    PASS  slack        63 of 63 items passed, 201 s
    PASS  clocks       21 of 21 items passed, 332 s
    PASS  lvs          26 of 26 items passed, 1623 s
    PASS  drc          3 of 3 items passed, 2032 s
    figures: bench_load_end_ns=1.9857e+06 bench_cycles_per_event=128 synth_cells=45574 die_area_um2=6.9215e+06 core_area_um2=3.6295e+06 cell_area_um2=8.8138e+05 wire_length_um=3.1134e+06 power_mw=64.025 period_ns=8.51 setup_slack_ns=0.2878 hold_slack_ns=0.048147 timed_endpoints=53610 exceptions=23 excepted_endpoints=2903 max_delays_ns=35.53 multicycles=3
    SIGNOFF PASS mangabey: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` an open item fails, and ``signoff/pending`` was empty. The ``record`` check compared the run's main figures with ``runs/signoff.csv`` (written by ``signoff-9``) and found all 18 within 2%. Every figure of the report equals that of ``signoff-9`` but the RTL simulation's run time. The notes equal those of ``signoff-9``; among them:

- The kit's extra rule decks were not run (a release of over 10,000 cells).
- DRC and LVS do not look inside the black boxes (the kit's SRAM macros, pads, bond pads and fillers, and the sensor, which has no transistors drawn); 633 markers inside them, where a bond pad meets its I/O cell, are not counted.
- Power leaves out glitches (activity from a simulation without cell delays), and the sensor's power is only what its Liberty states.
- The ``rtl`` check leaves 255 of 20,683 compare points to 20,000 random cycles.
- The antenna rule is not checked on the inputs of the output pads, the sensor and the bond pads, whose LEF carries no gate area.

The timing excerpt of this run is the same as that of ``signoff-9`` line for line but its header. It is ``runs/release-1-timing.txt``, written by ``make timing-excerpt TIMING_RUN=build/signoff/release TIMING_OUT=runs/release-1-timing.txt`` (``scripts/timing_excerpt.py``). The hand-off views of this database were written by ``make views`` at the end of ``signoff-9``. They are not committed and are rebuilt by ``make signoff``.
