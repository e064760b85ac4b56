release-2: the release bars on the mended database (release 1.0.1)
===================================================================

``signoff run signoff/mangabey.toml -D stage=eco_clock --release -j 8 --out build/signoff/release`` (signoff 1.6d), started at ``7b13de2`` once ``signoff-12`` had written its figures to ``runs/signoff.csv``, on the database and GDS that ``signoff-12`` judged (clock ECO database SHA-256 ``f52ba0cff6ec3e27``, GDS ``550141d32d699df6``, built from the flow inputs of ``47a5856``). It ran beside the own checks and views of ``signoff-12`` and took about 1,450 s, most of it LVS (1,292 s) and DRC (1,194 s).

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 31 s
    PASS  crossings    16 of 16 items passed, 107 s
    PASS  electrical   28 of 28 items passed, 194 s
    PASS  slack        63 of 63 items passed, 197 s
    PASS  clocks       21 of 21 items passed, 360 s
    PASS  ir           4 of 4 items passed, 780 s
    PASS  drc          3 of 3 items passed, 1194 s
    PASS  lvs          26 of 26 items passed, 1292 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_load_end_ns=1.9857e+06 bench_cycles_per_event=128 synth_cells=45548 die_area_um2=6.9215e+06 core_area_um2=3.6295e+06 cell_area_um2=8.8808e+05 wire_length_um=3.2953e+06 power_mw=64.483 period_ns=8.51 setup_slack_ns=0.34832 hold_slack_ns=0.01658 timed_endpoints=53604 exceptions=23 excepted_endpoints=2920 max_delays_ns=35.53 multicycles=3
    SIGNOFF PASS mangabey: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` an open item fails. ``signoff/pending`` held only the row ``mangabey-130:slack``, which belongs to the 130 MHz configuration. The ``record`` check compared the run's main figures with the ``mangabey`` rows of ``runs/signoff.csv`` that ``signoff-12`` wrote and found all 18 within 2%; every figure of the report equals that of ``signoff-12``. The notes equal those of ``signoff-12``; among them:

- The kit's extra rule decks were not run (a release of over 10,000 cells).
- DRC and LVS do not look inside the black boxes (the kit's SRAM macros, pads, bond pads and fillers, and the sensor, which has no transistors drawn).
- Power leaves out glitches (activity from a simulation without cell delays), and the sensor's power is only what its Liberty states.
- The ``rtl`` check leaves 255 of 20,683 compare points to 20,000 random cycles.
- The antenna rule is not checked on the inputs of the output pads, the sensor and the bond pads, whose LEF carries no gate area.

This database is release 1.0.1. It carries the ring register mends, the closed sensor abstract and the FIFO crossing's assertion, and replaces release 1.0 (``release-1``). It is rebuilt by ``make signoff`` from an empty build folder at ``47a5856`` or at any later commit with the same flow inputs; ``make`` finds a stage current when the digest of its inputs is unchanged.

The timing excerpt is ``runs/release-2-timing.txt`` (``make timing-excerpt TIMING_RUN=build/signoff/release TIMING_OUT=runs/release-2-timing.txt``); it equals that of ``signoff-12`` line for line but its header. The hand-off views of this database were written by ``make views`` after ``signoff-12``'s own checks. They are not committed and are rebuilt by ``make signoff``.
