signoff-6: whole sign-off after the third repair round
======================================================

``make signoff SIGNOFF_STAGE=eco3`` at commit ``0ea0cca`` (the flow of ``eco-6``): the GDS of ``eco-6`` (``flow/gds.py``, 1,411 s on one core), then ``signoff run signoff/mangabey.toml -D stage=eco3 -j 12 --record --out build/signoff/mangabey`` (signoff 1.6d, about 43 minutes, DRC alone 2,538 s), then the project's own checks (``make checks``). The pending row for electrical had been removed after ``signoff-6a`` (``runs/eco-6.rst``); the work tree also held the default stage ``eco3`` in ``signoff/mangabey.toml`` and the Makefile, which the ``-D stage=eco3`` of the command line sets anyway. The figures are in ``runs/signoff.csv``, written by ``--record``::

    OPEN  routing      5 of 6 items passed, 970 s
            fail top_layer: 30 nets above Metal5: alert on TopMetal2 at 105.000 1503.000 um, clk on TopMetal2 at 105.000 2223.000 um, ... and 25 more [open: tool: ...]
    figures: ... cell_area_um2=8.8461e+05 wire_length_um=3.2078e+06 power_mw=63.759 period_ns=8.51 setup_slack_ns=0.29117 hold_slack_ns=0.065638 timed_endpoints=53604 ...
    SIGNOFF OPEN mangabey (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but ``routing``, whose one open item is the ``top_layer`` count of the 30 bond pads on TopMetal2 under its ``tool:`` row. It was tried again here with signoff 1.6d and gave the same 30 nets.

- ``slack``: 63 of 63 items; setup +0.291 ns, hold +0.066 ns, removal met, in every mode and at every corner.
- ``electrical``: 28 of 28 items. At the slow corner in every mode, 0 pins over the slew limit and 0 over the capacitance limit (the 13 pads with board loads are judged by their delay tables' range); worst fanout 5 and 6 of 8 on ``fanout7664`` and ``fanout7661``, with antenna diodes counted as capacitance only. ``signoff-5`` had 2 slew pins and 1 capacitance pin there.
- DRC clean (591 KLayout rules, density included; the kit's extra rules not run in a design of over 10,000 cells; 633 markers inside black boxes where a bond pad meets its I/O cell not counted). LVS 26 of 26.
- IR drop 0.30% (VDD, 3.58 mV) and 0.24% (VSS). Power 63.76 mW (typical corner, workload run).
- Mutants 93.3% (28 of 30, 2 others proved equivalent) and 95.0% in control (19 of 20, 3 proved equivalent, 1 set aside). The survivors are those listed in ``runs/index.rst``: the solver's ``!waiting`` term in ``seed_start`` (``rtl/newton_solver.sv`` line 111), the context store's ``waiting`` set (``rtl/context_store.sv`` line 175), and the step scheduler's ``step_active`` reset.
- Coverage 100% of 953 lines and 386 branches. ``rtl``: 7 of 7, with 255 of 20,683 compare points resting on 20,000 random cycles (a note of the check, not a full proof). Antenna, parasitics, crossings, equivalence, gate-level simulation, power grid, placement, macros, corners, constraint checks, size, structure, bench and lock passed.

The project's own checks (``make checks`` in the same command) all passed. ``check-scan`` then judged the placed netlist, as it always had; it has judged the routed netlist of this stage too only since ``scan-2``. The other checks judged ``eco3``:

::

    PASS scan shift: 4 chains of 1522 to 1523 shifts, every bit through, no unknown after capture outside 0 SRAM read bits (285 s)
    PASS four-state: both scenarios clean (1 s)
    PASS clock: insertion and skew within 3.5 and 0.6 ns at every corner (85 s)
    PASS current density: 622400 wires and vias on 4 nets, worst 19.0% of the DC limit (61 s)
    PASS routing layers: every signal and clock wire lies on Metal2-Metal5 (Metal1 for pin access)
    bad input caught: FAIL routing layers: 1927 nets have wires outside Metal2-Metal4

Clock insertion is 1.920 ns at the slow corner (at the falling-edge divider; 1.889 ns over rising-edge sinks), and skew is 0.262 ns (slow), 0.301 ns (typical) and 0.298 ns (fast) over 5,250 sinks, 8 of them SRAM clock pins.

The hand-off views were written by hand from this database, by the sessions of ``make views`` (``VIEWS_ODB=build/flow/eco3/mangabey.odb``, ``flow/views.tcl`` once and then once for each of the slow, typical and fast corners, 144 s), with the GDS of ``eco-6`` and the sensor's views copied beside them.
