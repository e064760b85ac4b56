signoff130-1: the 130 MHz grade's sign-off on the database of grade-4
=====================================================================

``make signoff-130 SIGNOFF_JOBS=6`` at ``a88a695``, in a second work tree of the same commit whose build folder is a byte-for-byte copy of the one that ``signoff-11`` judged (the clock ECO's database has SHA-256 ``8b14616e7070afe9`` and the GDS ``93f9d2e873b24dc3`` in both), side by side with ``signoff-11`` on 15 cores (40 minutes). The configuration is ``signoff/mangabey-130.toml`` with the locked 130 MHz limits; ``signoff/pending`` held the row ``mangabey-130:slack``.

Verdict
-------

SIGNOFF OPEN: 27 checks passed, ``slack`` open on its pending row. ``lock`` was not applicable in the second work tree, which lies outside the project folder; ``signoff run signoff/mangabey-130.toml --only lock`` in the project passed (3 of 3 items). ``record`` wrote 16 figures for ``mangabey-130`` to ``runs/signoff.csv``::

    PASS  bench        15 of 15 items passed, 70 s
    PASS  electrical   28 of 28 items passed, 534 s
    OPEN  slack        62 of 63 items passed, 538 s
    PASS  clocks       21 of 21 items passed, 798 s
    PASS  power        5 of 5 items passed, 802 s
    PASS  ir           4 of 4 items passed, 1494 s
    PASS  lvs          26 of 26 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 2250 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN mangabey-130 (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The open item::

    setup/func/slow_1p08V_125C: -0.5963 ns (at least 0), u_core.u_interpolator/operand_4b[13]$_DFFE_PN0P_/Q to
    u_core.u_interpolator/held_4[26]$_DFF_PN0_/D; 11 of 12820 endpoints miss, by 4.051 ns in all

Figures
-------

- Setup: -0.596 ns at the slow corner in func; +1.669 ns typical, +2.226 ns fast; shift and capture +1.381 ns at the slow corner.
- Hold: +0.006 ns at the fast corner (``g_sram[0]`` ``write_data_q[0]`` into the macro, func, shift and capture alike); +0.082 ns at the slow corner in func.
- Slew, capacitance and fanout met (28 of 28); clock pin slew at most 40.2 ps.
- Power on the workload at the typical corner with ``clk`` at 7.69 ns: 68.30 mW (internal 36.40, switching 31.88, leakage 0.016 mW; clock network 20.87, sequential 21.93, combinational 0.91, pads 24.57, macros 0.028 mW), 145.6 uJ over 2.132 ms.
- Static IR drop at that power: 0.467% on VDD and 0.382% on VSS, against 3%.
- Throughput 128 cycles per event (the goal of at most 128), DRC and LVS clean, mutants 93.3% (95.0% in control), coverage 100%.

Own checks that depend on the grade (``make checks-130``, same command):

- Clock insertion and skew within 3.5 and 0.6 ns at every corner with the 130 MHz SDC (76 s).
- DC current density at the 130 MHz workload's power: worst 27.1% of the technology LEF's limit over 590,934 wires and vias on 4 nets (49 s).

Scan, four-state, routing layers and stranded diodes use no clock period; ``signoff-11`` ran them on the same database. The hand-off views of this grade were not written, since the sign-off did not pass. ``runs/signoff130-1-timing.txt`` (``make timing-excerpt`` with the 130 MHz SDC) gives the worst path of each mode and corner and the port and sensor slacks.
