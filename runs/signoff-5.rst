signoff-5: whole sign-off after the second repair round
=======================================================

``signoff run signoff/mangabey.toml -D stage=eco2 -j 12 --record --out build/signoff/mangabey`` on the database and GDS of ``eco-5`` (GDS by ``make build/flow/eco2/mangabey.gds``, 1,507 s on one core, with every earlier stage found current), signoff 1.6d, cores 0 to 12, 2,279 s. The flow is that of ``e18390c``. The figures are in ``runs/signoff.csv``, written by ``--record``::

    SIGNOFF FAIL mangabey (not signed off): 26 passed; failed: slack; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail pending/*: nothing fails under the pending row mangabey:slack: remove the row
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_interpolator/wire6760/A 2.879 ns (at most 2.507), u_core.u_interpolator/_25421_/Y 2.867 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.table_addr[4]$_DFFE_PN0P_/Q 650.7 fF (at most 600)
    fail top_layer: 30 nets above Metal5: alert on TopMetal2 at 105.000 1503.000 um, clk on TopMetal2 at 105.000 2223.000 um, ... and 25 more

The slack check passed 63 of its 64 items. Setup, hold and removal are met in every mode and at every corner: setup +0.021 ns, hold +0.065 ns. The one failed item was the pending row for slack, which had nothing left to hold, and the row was removed. Electrical keeps 2 slew pins and 1 capacitance pin at the slow corner in each mode, and the typical and fast corners meet. The slew pins are the two-pin net from ``u_interpolator/_25421_`` (``xnor2_1``), whose global route is 1,062 um for pins 414 um apart. The capacitance pin is the ``table_addr[4]`` register output, on a net of 2.95 mm for pins 737 um apart (``scripts/net_detours.tcl``). Both repair rounds left these nets alone, since their placement estimate shows no miss. The ``routing`` check's ``top_layer`` item, tried again with signoff 1.6d, still counts the 30 bond pads, so its ``tool:`` row stays.

Every other check passed: DRC clean (591 KLayout rules, density included; extra rules not run), LVS 26 of 26 (175,383 instances, 55,074 nets), IR drop 0.30% (VDD) and 0.24% (VSS), power 63.76 mW, antenna, parasitics, coverage 100% of lines and branches, mutants 93.3% and 95.0%, rtl (255 of 20,683 compare points rest on random cycles, not a full proof), gatesim, crossings and the constraint checks.

After the row was removed, ``signoff run signoff/mangabey.toml -D stage=eco2 --only slack,electrical,routing -j 8 --out build/signoff/pending-5`` (``signoff-5b``, not recorded) judged the same database again:

    PASS  slack        63 of 63 items passed, 163 s
    OPEN  electrical   22 of 28 items passed, 163 s
    OPEN  routing      5 of 6 items passed, 448 s
    SIGNOFF PARTIAL mangabey (not signed off): 1 passed; open: routing, electrical; not run: lock, design, ...

With the row gone the slack check passes in full; electrical and routing stay open on their rows.

The project's own checks (``make check-clock check-routing-layers check-current-density SIGNOFF_STAGE=eco2`` on this stage, and ``make check-scan check-four-state``, of which ``check-scan`` judged the placed netlist) all pass: insertion at most 1.92 ns and skew 0.26 ns (slow), 0.30 ns (typical and fast); every routed wire on Metal2 to Metal5, and the check fails as it must with the top layer lowered to Metal4 (1,922 nets); current density worst 19.0% of the DC limit over 622,260 wires and vias; four chains of 1,522 to 1,523 shifts, every bit through (338 s); four-state clean, idle and active.
