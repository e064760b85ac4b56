signoff-11: the 117.5 MHz sign-off of the flow aimed at 130 MHz
===============================================================

``make signoff SIGNOFF_JOBS=6`` at ``a88a695`` on the database of ``grade-4`` (stage ``eco_clock``: clock ECO database SHA-256 ``8b14616e7070afe9``, GDS ``93f9d2e873b24dc3``), side by side with ``signoff130-1`` on the same database and GDS, 58 minutes in all. The build folder was made by ``make eco_clock-gds`` in a second work tree at the same flow files, and ``make`` in the project found every stage current. The configuration and limits are those of release 1.0 (``signoff/mangabey.toml``, ``signoff/mangabey.limits.toml``); ``runs/signoff.csv`` was written by ``--record``.

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  placement    3 of 3 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  crossings    15 of 15 items passed, 230 s
    PASS  antenna      1 of 1 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  parasitics   3 of 3 items passed, 321 s
    PASS  electrical   28 of 28 items passed, 322 s
    PASS  slack        63 of 63 items passed, 325 s
    PASS  corners      15 of 15 items passed, 326 s
    PASS  grid         15 of 15 items passed, 429 s
    PASS  bench        15 of 15 items passed, 440 s
    PASS  macros       11 of 11 items passed, 455 s
    PASS  constrained  26 of 26 items passed, 538 s
    PASS  clocks       21 of 21 items passed, 538 s
    PASS  exceptions   3 of 3 items passed, 544 s
    PASS  sdc          31 of 31 items passed, 544 s
    PASS  routing      5 of 5 items passed, 748 s
    PASS  gatesim      20 of 20 items passed, 814 s
    PASS  power        5 of 5 items passed, 869 s
    PASS  ir           4 of 4 items passed, 1663 s
    PASS  rtl          7 of 7 items passed, 1740 s
    PASS  lvs          26 of 26 items passed, 1769 s
    PASS  mutants      2 of 2 items passed, 1800 s
    PASS  drc          3 of 3 items passed, 2255 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mangabey: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

- Setup: +0.224 ns at the slow corner in func (``operand_4b[13]`` to ``held_4[26]``, the path that misses by 0.596 ns at 7.69 ns); +2.079 ns typical, +2.636 ns fast; shift and capture +1.381 ns. ``release-1`` had +0.288 ns.
- Hold: +0.006 ns at the fast corner (``g_sram[0]`` ``write_data_q[0]`` into the macro, in func, shift and capture), +0.082 ns at the slow corner. ``release-1`` had +0.048 ns.
- Slew, capacitance and fanout met (28 of 28); clock pin slew at most 40.2 ps (``release-1``: 70.8 ps).
- Power on the workload at the typical corner, ``clk`` at 8.51 ns: 63.88 mW (internal 33.32, switching 30.54, leakage 0.016 mW; clock network 19.09, sequential 20.07, combinational 0.89, pads 23.80, macros 0.029 mW), 137.0 uJ over 2.145 ms.
- Static IR drop: 0.426% on VDD and 0.347% on VSS.
- Cell area 880,093 um2, 54,346 placed cells, 58.5% of the core; wire 3,289 mm.
- DRC and LVS clean; mutants 93.3% (95.0% in control); coverage 100%; 128 cycles per event.

Own checks (``make checks``, same command)
------------------------------------------

::

    PASS scan shift: 4 chains of 1522 to 1523 shifts, every bit through, no unknown after capture outside 64 SRAM read bits (359 s)
    PASS scan shift: 4 chains of 1522 to 1523 shifts, every bit through, no unknown after capture outside 64 SRAM read bits (437 s)
    PASS scan capture: 5579 flops equal to the expected capture and known, 512 SRAM read flops masked
    PASS four-state idle: 2274 edges sampled over 5.0 us, no control output unknown
    PASS four-state active: 12414 edges sampled over 27.3 us, no control output unknown
    PASS four-state: both scenarios clean (2 s)
    PASS clock: insertion and skew within 3.5 and 0.6 ns at every corner (99 s)
    PASS current density: 590934 wires and vias on 4 nets, worst 24.7% of the DC limit (48 s)
    PASS routing layers: every signal and clock wire lies on Metal2-Metal5 (Metal1 for pin access)
    bad input caught: FAIL routing layers: 1865 nets have wires outside Metal2-Metal4
    No net with a diode over 100.0 um beyond its farthest logic load

The clock check's corners::

    corner slow: met, insertion 1.893 ns at u_core.u_record_out.divider$_DFF_NN0_/CLK, skew 0.440 ns down to 1.453 at u_core.g_sram[0].u_sram/u_macro/A_CLK, 5250 sinks (8 SRAM), rising-edge sinks alone 1.838 ns and 0.385 ns
    corner typ: met, insertion 1.346 ns at u_core.u_record_out.divider$_DFF_NN0_/CLK, skew 0.424 ns down to 0.922 at u_core.g_sram[0].u_sram/u_macro/A_CLK, 5250 sinks (8 SRAM), rising-edge sinks alone 1.173 ns and 0.250 ns
    corner fast: met, insertion 1.013 ns at u_core.u_record_out.divider$_DFF_NN0_/CLK, skew 0.381 ns down to 0.632 at u_core.g_sram[0].u_sram/u_macro/A_CLK, 5250 sinks (8 SRAM), rising-edge sinks alone 0.800 ns and 0.168 ns

The clock check with the 130 MHz SDC gave the same figures on this database (``grade-4``, ``signoff130-1``).

Views
-----

``make views`` then wrote the hand-off views of the 117.5 MHz grade under ``build/views/`` from this database (12 s, then 64 to 80 s for each corner): GDS, LEF, both netlists, Liberty and SPEF at three corners, the SDC of every mode with the 117.5 MHz func SDC, and the sensor's views.
