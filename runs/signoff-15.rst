signoff-15: the 117.5 MHz sign-off with the core ring kept to rule TM2.bR
==========================================================================

Why
---

The core ring's VDD and VSS sides are 10 um wide. They stood 4 um apart, so each pair of horizontal sides on TopMetal2 broke the kit's rule TM2.bR: at least 5 um beside a TopMetal2 line wider than 5 um where the lines run side by side over more than 50 um. A check run from a clean checkout of ``de19259`` reported three markers, at (1197.22, 344.88) and (2240.78, 344.88) on the two south pieces of the ring, which the sensor straps cut, and at (1315.44, 2286.00) on the north side. The sign-off DRC does not report this rule.

What changed
------------

- ``flow/settings.tcl`` (``139a67e``): ring spacing 5 um and ring offset 5 um (from 4 and 6), so the ring's outer edge stays 30 um from the core and the pad straps and the sensor straps' via stacks keep their places.
- ``scripts/tm2_wide_space.py`` and ``make check-tm2-wide-space`` (``139a67e``, part of ``make checks``): the rule on the GDS's TopMetal2 drawing layer.
- ``flow/eco.tcl`` and ``flow/eco_targets.tcl`` (``fcdc914``): the repair round removes only the rebuffer chain buffers that it inserted.
- ``flow/eco_clock.tcl`` (``748ec26``): the clock ECO buffers the repair round's extracted slew and capacitance violators and has antenna rounds.
- ``flow/backend.mk`` (``db009d4``): each GDS rule depends on its stage's database as well as its DEF.

Probe of the rule
-----------------

A probe session built the power grid of the old settings from the same scan-stage database, wrote each database's TopMetal2 special wires to a GDS and ran ``scripts/tm2_wide_space.py`` on both. The probe scripts are not committed::

    old settings: read old.gds: 165 TopMetal2 polygons, 113 parts wider than 5.0 um, 3 edge pairs closer than 5.0 um over more than 50.0 um
    marker TM2.bR at (1197.22, 344.88), 4.000 um apart
    marker TM2.bR at (1315.44, 2286.00), 4.000 um apart
    marker TM2.bR at (2240.78, 344.88), 4.000 um apart
    FAIL TM2.bR: 3 markers
    new settings: read new.gds: 165 TopMetal2 polygons, 113 parts wider than 5.0 um, 0 edge pairs closer than 5.0 um over more than 50.0 um

The three markers are the three reported, at the same coordinates. The kit's KLayout deck, run with ``--table=topmetal2`` and the recommended rules on, was tried on a planted layout: it flagged a 10 um line 4 um beside a 4 um line, but not two 10 um lines 4 um apart over 60 or 300 um, nor two nested ring corners. So the project's own script judges the rule, and its planted layout (five markers) is part of ``make check-tm2-wide-space``.

The flow
--------

The machine had no build folder, so every stage ran from an empty folder at the pinned thread counts (twelve threads on cores 0 to 11): synthesis 21 s, floorplan 4 s, scan 1 s, power grid 4 s, placement 77 s, clock tree 137 s, routing 1,956 s, finishing 37 s, repair round 909 s, clock ECO 481 s, GDS 538 s. Synthesis to routing and finishing ran at ``139a67e``, the repair round at ``fcdc914``, the clock ECO at ``748ec26`` and the GDS at ``748ec26`` with the rule fix of ``db009d4`` in the work tree; the stamps hash each stage's inputs, and those of every stage are the same at ``db009d4``.

Stage figures (the 130 MHz SDC that the flow repairs against, the stages' own sessions):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - note
   * - placement
     - -0.203
     - -0.706 (before hold repair)
     - ideal clocks, the same as ``place-9``
   * - clock tree
     - +0.07
     - +0.04
     - two-corner session
   * - routing, after the global-route repairs
     - -2.26
     - +0.09
     - two-corner global-route estimate; 7 rebuffer chains and 78 buffers removed; 0 overflow
   * - finishing (extracted)
     - -0.26 (``held_3[29]``)
     - 
     - 0 router markers
   * - repair round (extracted)
     - -0.15
     - +0.06
     - 0 router markers, 0 antenna violations after two antenna rounds
   * - clock ECO (extracted)
     - -0.15
     - +0.06
     - 0 router markers, 0 antenna violations after one antenna round

The repair round stopped the first time. After its setup repair, the removal of rebuffer chains stopped OpenROAD with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``, reproduced in a scratch session and unchanged with pin swaps off. A scratch session that removed the chain buffers one at a time showed the fault at ``rebuffer6499``, a buffer of the routed database at the end of a chain of the round's own buffers, after four of the round's buffers were removed without fault. Since ``fcdc914`` the round removes only its own chain buffers (32 in 5 chains) and leaves the two routed ones (``rebuffer6499``, ``rebuffer6466``)::

    eco: rebuffer chains: 5 of 4 or more buffers, 32 of this round's buffers removed, 2 routed ones left: u_core.u_interpolator/rebuffer6499 u_core.u_interpolator/rebuffer6466

The sign-off runs
-----------------

``signoff-13`` (``make signoff`` at ``fcdc914``, on the clock ECO of the stage script before ``748ec26``) ended SIGNOFF FAIL with 28 checks passed and ``electrical`` failed on one pin at the slow corner in each mode::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout7588/X 314.6 fF (at most 300)

``fanout7588`` is a buf_1 that the repair round's electrical repair put in front of five loads, two of them SRAM address registers about 460 um away. The round judges the nets that it changes by their placement, and its own report after extraction read 0.31 pF. The clock ECO now reads the round's extracted parasitics and buffers each core driver over a limit (``eco: sg13g2_buf_4 at (1788.48, 1192.59) after fanout7588/X, on net net7588``). The new net broke the antenna ratio on its first routing, and the stage stopped on its antenna check (``FLW-0705``); with the diode rounds of ``748ec26`` one round left 0 violations. The own checks of ``signoff-13`` all passed; ``check-tm2-wide-space`` passed on its GDS.

``signoff-14`` (``make signoff`` at ``748ec26``) ended SIGNOFF FAIL with ``drc`` and ``lvs`` failed: the GDS was that of ``signoff-13``. The GDS rule depended only on the DEF, whose rule has no recipe, so make did not stream the rebuilt clock ECO again (``1234 shapes of the database are missing from the GDS``, ``19 cells differ``). The own checks' ``check-tm2-wide-space`` then streamed it, and ``db009d4`` makes every GDS rule depend on its stage's database.

``signoff-15`` (``make signoff`` at ``db009d4``) judged stage ``eco_clock``: database SHA-256 ``32b924c1e859fbe6``, GDS ``a8d5eaea0de536f6``. ``runs/signoff.csv`` was written by ``--record``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        15 of 15 items passed, 24 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 30 s
    PASS  placement    3 of 3 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  grid         15 of 15 items passed, 93 s
    PASS  crossings    16 of 16 items passed, 100 s
    PASS  electrical   28 of 28 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 104 s
    PASS  corners      15 of 15 items passed, 108 s
    PASS  slack        63 of 63 items passed, 109 s
    PASS  macros       11 of 11 items passed, 121 s
    PASS  constrained  26 of 26 items passed, 157 s
    PASS  clocks       21 of 21 items passed, 157 s
    PASS  exceptions   3 of 3 items passed, 158 s
    PASS  sdc          31 of 31 items passed, 158 s
    PASS  gatesim      20 of 20 items passed, 220 s
    PASS  power        5 of 5 items passed, 284 s
    PASS  mutants      2 of 2 items passed, 336 s
    PASS  ir           4 of 4 items passed, 476 s
    PASS  routing      5 of 5 items passed, 481 s
    PASS  rtl          7 of 7 items passed, 654 s
    PASS  drc          3 of 3 items passed, 1209 s
    PASS  lvs          26 of 26 items passed, 1270 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mangabey: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

- Setup: +0.580 ns at the slow corner in func, at the output ``evt_in_busy`` (``signoff-12``: +0.574 ns there); register to register +0.666 ns (``operand_3b[5]`` to ``held_3[29]``; ``signoff-12``: +0.348 ns on ``held_4[28]``); +1.900 ns typical, +2.540 ns fast; shift and capture +1.774 ns (at the output ``evt_out_clk``).
- Hold: +0.045 ns at the fast corner in shift and capture (``u_step_scheduler/lane_c[9]`` into the scan input of ``u_ring_ctrl.data[34]``), +0.055 ns in func (an SRAM write-data input). ``signoff-12`` had +0.017 ns.
- Slew, capacitance and fanout met (28 of 28); clock pin slew at most 33.45 ps.
- Power on the workload at the typical corner, ``clk`` at 8.51 ns: 64.47 mW (internal 33.84, switching 30.62, leakage 0.016 mW; clock network 19.65, sequential 20.08, combinational 0.92, pads 23.80, macros 0.029 mW), 138.3 uJ over 2.145 ms.
- Static IR drop: 0.403% on VDD (4.84 mV) and 0.346% on VSS (4.15 mV).
- 45,548 cells after synthesis, 54,768 placed; cell area 888,058 um2, 58.7% of the core; wire 3,290 mm, 378,723 vias, 0 router violations.
- DRC and LVS clean (26 of 26); mutants 93.3% (95.0% in control); coverage 100% and 100%; 128 cycles per event.

Own checks
----------

``make signoff`` ran ``make -k checks`` after the verdict, then ``make views`` (9 s, then 35 to 43 s for each corner)::

    PASS scan shift: 4 chains of 1522 to 1523 shifts, every bit through, no unknown after capture outside 0 SRAM read bits (203 s)
    PASS scan shift: 4 chains of 1522 to 1523 shifts, every bit through, no unknown after capture outside 0 SRAM read bits (260 s)
    PASS scan capture: 5579 flops equal to the expected capture and known, 512 SRAM read flops masked
    PASS four-state: both scenarios clean (1 s)
    corner slow: met, insertion 1.893 ns at u_core.u_record_out.divider$_DFF_NN0_/CLK, skew 0.440 ns
    corner typ: met, insertion 1.346 ns, skew 0.423 ns
    corner fast: met, insertion 1.013 ns, skew 0.380 ns
    PASS clock: insertion and skew within 3.5 and 0.6 ns at every corner (54 s)
    PASS current density: 594703 wires and vias on 4 nets, worst 27.2% of the DC limit (28 s)
    PASS routing layers: every signal and clock wire lies on Metal2-Metal5 (Metal1 for pin access)
    bad input caught: FAIL routing layers: 1853 nets have wires outside Metal2-Metal4
    PASS sensor band: over the sensor outline only the sensor's own nets' Metal2 wires, no via and no other net
    bad input caught: FAIL sensor band: 1 shapes over the sensor outline other than its own nets' Metal2 wires
    read build/flow/eco_clock/mangabey.gds: 235 TopMetal2 polygons, 178 parts wider than 5.0 um, 0 edge pairs closer than 5.0 um over more than 50.0 um
    PASS TM2.bR: no TopMetal2 line closer than 5.0 um beside a line wider than 5.0 um over more than 50.0 um
    bad input caught: FAIL TM2.bR: 5 markers

The stranded-diode check found no far diode (198 nets with diodes). Current density rose from 23.7% (``signoff-12``) to 27.2% of the limit; the segment was not looked up. The die picture is ``doc/layout.png`` (``make picture``).

The kit's recommended rules
---------------------------

The kit's deck ran once by hand on this GDS with the four tables that hold its recommended rules (``run_drc.py --table=topmetal2 --table=pad --table=mim --table=npnsubstratetie``, recommended rules on; 143 s). It is not part of ``make checks``. TopMetal2, MIM and npn gave no marker. The pad table flagged Pad.fR, the recommended exit length of 7 um for metal leaving a pad opening, 633 times: Metal2 369, Metal3, Metal4, Metal5 and TopMetal1 48 each, TopMetal2 72. The markers lie in the 4 um band where each 70 um bond pad meets its I/O cell, for example from x 1,280 to 1,350 um at y 2,483 to 2,487 um on the north side. The bond pads and I/O cells are the kit's cells, placed by ``flow/floorplan.tcl``; the band was not changed here.

Not run
-------

The kit's extra rule decks (left out by the configuration) and the kit's full deck with its recommended rules; only the four tables above were run.
