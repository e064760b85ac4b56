release-3: the release bars on the database with the ring kept to TM2.bR (release 1.0.2)
========================================================================================

``signoff run signoff/mangabey.toml -D stage=eco_clock --release -j 6 --out build/signoff/release`` (signoff 1.6d), started at ``db009d4`` once ``signoff-15`` had written its figures to ``runs/signoff.csv``, on the database and GDS that ``signoff-15`` judged (clock ECO database SHA-256 ``32b924c1e859fbe6``, GDS ``a8d5eaea0de536f6``). It ran beside ``signoff130-3`` (six jobs each) and took about 1,540 s, most of it DRC (1,535 s) and LVS (1,305 s).

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 140 s
    PASS  crossings    16 of 16 items passed, 167 s
    PASS  electrical   28 of 28 items passed, 205 s
    PASS  slack        63 of 63 items passed, 207 s
    PASS  power        5 of 5 items passed, 446 s
    PASS  clocks       21 of 21 items passed, 466 s
    PASS  mutants      2 of 2 items passed, 1027 s
    PASS  lvs          26 of 26 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 1535 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_load_end_ns=1.9857e+06 bench_cycles_per_event=128 synth_cells=45548 die_area_um2=6.9215e+06 core_area_um2=3.6295e+06 cell_area_um2=8.8806e+05 wire_length_um=3.2902e+06 power_mw=64.475 period_ns=8.51 setup_slack_ns=0.57953 hold_slack_ns=0.044689 timed_endpoints=53604 exceptions=23 excepted_endpoints=2920 max_delays_ns=35.53 multicycles=3
    SIGNOFF PASS mangabey: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 19 checks passed as in ``signoff-15``. With ``--release`` an open item fails; ``signoff/pending`` held only the row ``mangabey-130:slack``, which belongs to the 130 MHz configuration. The ``record`` check compared the run's main figures with the ``mangabey`` rows of ``runs/signoff.csv`` that ``signoff-15`` wrote and found all 18 within 2%. Among the notes:

- The kit's extra rule decks were not run (a release of over 10,000 cells).
- DRC and LVS do not look inside the black boxes (the kit's SRAM macros, pads, bond pads and fillers, and the sensor, which has no transistors drawn). DRC does not count 633 markers inside black boxes where a bond pad meets its I/O cell (Pad.fR on Metal2 to TopMetal2), the markers that the hand run of ``signoff-15`` found.
- Power leaves out glitches (activity from a simulation without cell delays), and the sensor's power is only what its Liberty states.
- The ``rtl`` check leaves 255 of 20,683 compare points to 20,000 random cycles.

The sign-off DRC passed release 1.0.1 too (``release-2``), whose ring broke TM2.bR three times, so the rule is judged by ``make check-tm2-wide-space``, which found no marker on this GDS (``signoff-15``).

This database is release 1.0.2. Its core ring's VDD and VSS sides stand 5 um apart on TopMetal2, and it replaces release 1.0.1 (``release-2``), whose sides stood 4 um apart. It is rebuilt by ``make signoff`` from an empty build folder at ``db009d4`` or at any later commit with the same flow inputs; ``make`` finds a stage current when the digest of its inputs is unchanged.

The timing excerpt is ``runs/release-3-timing.txt`` (``make timing-excerpt TIMING_RUN=build/signoff/release TIMING_OUT=runs/release-3-timing.txt``). The hand-off views of this database were written by ``make views`` after ``signoff-15``'s own checks. They are not committed and are rebuilt by ``make signoff``.
