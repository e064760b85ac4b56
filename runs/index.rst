Runs
====

One row for each run that decided something. Timing is at the slow corner with the func constraints, 5% derates and the specification's uncertainty; before the clock tree, clocks are ideal. Hold before the clock tree is before any hold repair. Overflow is the first pass of the global router. Area is std-cell area after synthesis.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells / area (um2)
   * - ``synth-1``
     - work tree before ``905fa80``
     - synthesis
     -
     -
     -
     -
     -
     - 41,701 / 585,772
   * - ``place-1``
     - work tree before ``905fa80``
     - global placement
     - -12.311
     - -3,518.7
     - -0.705
     - not reached (GRT-0228)
     -
     - 41,701 / 585,772
   * - ``synth-2``
     - ``651fc7c``
     - synthesis
     - +0.52 (zero wire load)
     -
     -
     -
     -
     - 44,657 / 606,937
   * - ``place-2``
     - ``651fc7c``
     - global placement
     - -6.646
     - -2,437.0
     - -0.711
     - 15,816
     -
     - 44,657 / 606,937
   * - ``cts-1``
     - ``651fc7c``, tree script of ``70904b5``
     - clock tree and repair
     - -1.88
     - -610.0
     - -4.23 (output ports, both corners in one session)
     -
     -
     - 44,657 / 606,937
   * - ``route-1``
     - ``651fc7c``, route script of ``70904b5``
     - detailed routing (database not written)
     - -3.15 (global routes)
     - -989.3
     - -4.29 (output ports, both corners in one session)
     - 0
     - 0 router markers
     - 44,657 / 606,937
   * - ``synth-3``
     - ``4b19542``
     - synthesis
     - +1.77 (interpolator, zero wire load)
     -
     -
     -
     -
     - 43,654 / 619,137
   * - ``place-3``
     - ``4b19542``
     - global placement
     - -2.205
     - -168.6
     - -0.707
     - 17,144
     -
     - 43,654 / 619,137
   * - ``place-4``
     - ``b661110``
     - global placement
     - -1.532
     - -49.5
     - -0.713
     - 17,015
     -
     - 43,294 / 630,161
   * - ``cts-2``
     - ``b661110``
     - clock tree and repair
     - -0.78 (slow corner)
     - -53.2 (both corners)
     - -5.60 (output ports, both corners in one session)
     -
     -
     - 43,294 / 630,161
   * - ``place-5``
     - ``7ffb5da``
     - global placement
     - -0.344 (clk), -0.987 (ports, ideal clocks)
     - -6.2
     - -0.703
     -
     -
     - 45,472 / 650,272
   * - ``place-6``
     - ``dfa2230``
     - global placement
     - -0.226 (clk), -0.734 (ports, ideal clocks)
     - -5.4
     - -0.716
     - 18,181
     -
     - 45,472 / 650,272
   * - ``cts-3``
     - ``d2f023e``
     - clock tree, repair, shift-mode hold repair
     - +0.08
     - 0.0
     - -4.72 (output ports, both corners in one session); shift +0.05
     -
     -
     - 45,472 / 650,272
   * - ``route-2``
     - ``592b6b0``
     - routing, extraction and finishing
     - -0.92 (slow, extracted)
     - -31.1
     - +0.04 (fast, registers and macros); -4.68 (output ports, both corners in one session)
     - 0
     - 0 router markers
     - 45,472 / 650,272
   * - ``eco-1``
     - earlier routed database
     - repair round, stopped
     - -1.21 before; none after
     -
     -
     -
     -
     -
   * - ``eco-2``
     - ``634e78f`` on ``route-2``
     - repair round, stopped in detailed routing
     - +0.059 (session estimate before routing)
     -
     -
     -
     - 521,352 markers after iteration 0
     -
   * - ``signoff-1``
     - ``ea8ac12``
     - whole sign-off on ``route-2``
     - -0.92 (func, slow)
     - -31.1
     - -0.41 (record outputs, func, slow)
     - 0
     - 2 density windows; LVS clean
     - 45,502 / 867,711 (final)
   * - ``drc-2``
     - ``cb3c6e1`` on ``route-2``
     - GDS with the denser gap fill, ``signoff --only drc``
     -
     -
     -
     -
     - 1 density window (Metal2 24.68%)
     -
   * - ``place-7``
     - ``7b69796``
     - global placement
     - -0.201 (clk); -0.721 (record outputs, ideal clocks)
     - -5.9
     - -0.709
     -
     -
     - 45,601 / 1,852,233 (SRAMs included)
   * - ``place-8``
     - ``scripts/place_record_timing.tcl``, added with its record, on the placed database of ``route-5`` (that of ``place-7``)
     - placed timing, forwarded clock propagated, core clock ideal
     - -0.201 (design); +3.330 (record outputs)
     -
     - +3.145 (record outputs)
     -
     -
     -
   * - ``scan-2``
     - ``scripts/scan_shift_sim.sh`` with the capture comparison, added with its record
     - scan shift on the placed and the ``eco-6`` netlists, routed capture against placed
     -
     -
     -
     -
     - 5,579 capture bits equal, 0 unknown
     -
   * - ``formal-1``
     - ``scripts/prove_mutants.sh``, added with its record
     - equivalence proofs of the three surviving mutants
     -
     -
     -
     -
     - 3 survivors proved (one under an update-timing assumption), 3 controls refuted
     -
   * - ``cts-4``
     - ``7b69796``
     - clock tree and repair, slow estimates scaled 1.25
     - -0.02
     - -0.02
     - +0.05; record outputs +1.75 (slow) and +2.21 (fast), one corner each
     -
     -
     - 2,108,263 um2 design area
   * - ``route-3``
     - ``7b69796``
     - routing and finishing, electrical repair at global route
     - -0.33 (extracted)
     - -0.63
     - 0.00 (fast, SRAM data pin)
     - 0
     - 0 router markers
     - 2,121,799 um2 design area
   * - ``signoff-2``
     - ``57f8fe3``
     - whole sign-off on ``route-3``
     - -0.33 (func, slow)
     - -0.63
     - -0.08 (scan input hop, shift, slow); -0.0009 (SRAM data pin, fast)
     - 0
     - clean; LVS clean
     - 45,574 / 877,780 (final)
   * - ``cts-5``
     - ``2a51efe``
     - clock tree and repair, fitted layer estimates
     - -0.07
     - -0.07
     - +0.05; record outputs +1.80 (slow) and +2.21 (fast), one corner each
     -
     -
     - 2,108,800 um2 design area
   * - ``route-4``
     - ``a7ba017``
     - routing and finishing
     - -1.41 (extracted)
     - -11.19
     - +0.06 (fast, registers and macros)
     - 0
     - 0 router markers
     - 2,127,093 um2 design area
   * - ``signoff-3``
     - ``a7ba017``
     - whole sign-off on ``route-4``
     - -1.41 (func, slow)
     - -11.19
     - -0.09 (removal from ``rst_n``, shift, slow); hold met
     - 0
     - clean; LVS clean
     - 45,574 / 883,074 (final)
   * - ``eco-3``
     - ``05628e7`` on ``route-4``
     - repair round, finished; sign-off slack and electrical only
     - -0.23 (sign-off, func, slow)
     - -0.56
     - -0.12 (removal from ``rst_n``, shift, slow); hold met
     -
     - 0 router markers, 0 antenna violations
     -
   * - ``route-5``
     - ``46d16c9`` (flow of ``a7ba017``), new machine
     - synthesis to finishing rebuilt from the committed files
     - -1.41 (extracted)
     - -11.19
     - as ``route-4``
     - 0
     - 0 router markers
     - every figure as ``cts-5`` and ``route-4``
   * - ``eco-4``
     - ``b222ca0`` on ``route-5``
     - first repair round: reset delay cell, test nets freed, 0.3 ns setup margin
     - -0.52 (own extraction)
     - -2.28
     - +0.07
     -
     - 0 router markers, 0 antenna violations
     - 54 new or resized cells
   * - ``signoff-4``
     - ``b222ca0``
     - whole sign-off on ``eco-4``
     - -0.515 (func, slow)
     - -2.278
     - hold and removal met in every mode and corner
     - 0
     - clean; LVS clean
     - 45,574 / 883,720 (final)
   * - ``eco-5``
     - ``e18390c`` on ``eco-4``
     - second repair round, placement estimate for changed nets
     - +0.02 (own extraction)
     - 0.00
     - +0.06
     -
     - 0 router markers, 0 antenna violations
     - 31 new or resized cells
   * - ``signoff-5``
     - ``e18390c`` (judged stage set at ``b66686d``)
     - whole sign-off on ``eco-5``
     - +0.021 (met in every mode and corner)
     - 0
     - +0.065; removal met
     - 0
     - clean; LVS clean
     - 45,574 / 884,368 (final)
   * - ``eco-6``
     - ``0ea0cca`` on ``eco-5``
     - third repair round, extracted violators buffered first
     - +0.29 (own extraction)
     - 0.00
     - +0.07
     -
     - 0 router markers, 0 antenna violations
     - 14 new or resized cells
   * - ``signoff-6``
     - ``0ea0cca``
     - whole sign-off on ``eco-6``
     - +0.291 (met in every mode and corner)
     - 0
     - +0.066; removal met
     - 0
     - clean; LVS clean
     - 45,574 / 884,611 (final)
   * - ``grt-1``
     - ``bc632d1`` with three variants in work trees
     - global route of each variant's tree database (``scripts/grt_probe.tcl``)
     - -0.09 after the tree (kept variant; base -0.07)
     -
     -
     - 7 overflow passes (base 21)
     -
     - 84 nets over 2x their half perimeter (base 145), 3 over 3x (base 47)
   * - ``route-7``
     - ``4c8f645`` (flow of ``41a9075``)
     - routing on the floorplan of ``grt-1``, from an empty build folder
     - +0.03 (extracted, before any repair)
     - 0.00
     - +0.10 at global route
     - 7 overflow passes, 0 left
     - 0 router markers, 1 antenna violation
     - 41 nets over 2x their half perimeter (``route-5``: 107)
   * - ``eco-7``
     - ``44f1bdb`` on ``route-7``
     - the one repair round
     - +0.29 (own extraction)
     - 0.00
     - +0.08
     -
     - 0 router markers, 0 antenna violations
     - 131 new or resized cells, 253 diodes taken off
   * - ``signoff-7``
     - ``44f1bdb``
     - whole sign-off on ``eco-7``
     - +0.285 (met in every mode and corner)
     - 0
     - +0.048
     - 0
     - clean; LVS clean; FAIL clocks (one clock pin at 199 ps)
     - 45,574 / 881,294 (final)
   * - ``eco_clock-1``
     - ``a2ea479`` on ``eco-7``
     - three registers moved off branch nets of the clock tree
     - +0.26 (own extraction)
     - 0.00
     - +0.08
     -
     - 0 router markers, 0 antenna violations
     - no cell added
   * - ``signoff-8``
     - ``a2ea479``
     - whole sign-off on ``eco_clock-1``
     - +0.261 (met in every mode and corner)
     - 0
     - +0.048
     - 0
     - clean; LVS clean; FAIL electrical (fanout 9 of 8 at two clock leaf buffers)
     - 45,574 / 881,290 (final)
   * - ``eco_clock-2``
     - ``c540e1d`` on ``eco-7``
     - registers on branch nets: one moved to a leaf with 3 loads, two given a leaf buffer of their own
     - +0.29 (own extraction)
     - 0.00
     - +0.08
     -
     - 0 router markers, 0 antenna violations
     - two ``buf_16`` leaf buffers added
   * - ``signoff-9``
     - ``c540e1d``
     - whole sign-off on ``eco_clock-2``
     - +0.288 (met in every mode and corner)
     - 0
     - +0.048
     - 0
     - clean; LVS clean; SIGNOFF PASS, 29 checks passed
     - 45,574 / 881,385 (final)
   * - ``release-1``
     - ``f3d0c2f`` on ``eco_clock-2``
     - ``signoff run --release`` (release 1.0)
     - +0.288 (met in every mode and corner)
     - 0
     - +0.048
     - 0
     - clean; LVS clean; SIGNOFF PASS, 30 checks passed, ``record`` within 2% of ``signoff-9``
     - 45,574 / 881,385 (final)
   * - ``signoff-10``
     - ``593a687``
     - ``make signoff`` from an empty build folder, every stage at one commit
     - +0.288 (met in every mode and corner)
     - 0
     - +0.048
     - 0
     - clean; LVS clean; SIGNOFF PASS, 28 checks passed, ``lock`` not applicable in the clone; databases equal to those of ``signoff-9``
     - 45,574 / 881,385 (final)

The testbench, coverage and mutant figures come from the CI step ``ci-function`` on each commit: all ten runs pass, 128.00 cycles per event; at ``cb3c6e1`` and ``7b69796`` (CI) and in ``signoff-1`` and ``signoff-2`` lines and branches are 100% covered and 93.3% of mutants are caught (95.0% in control logic). In both runs three mutants survive: a redundant seed-start condition in the solver; a waiting flag in the context store that the fixed slot rotation hides; and a lost reset on the step scheduler's step_active register, which is loaded in the first cycle after reset, before any channel can issue, so no output can show it. Earlier runs had a lost reset on the interpolator's bank_word register in place of the last one. No stimulus from the specification was found for them. ``formal-1`` (``scripts/prove_mutants.sh``, CI step ``ci-formal``) proves the seed-start and step_active mutants equivalent to the RTL by k-induction on their units, with no input assumption. It proves the context store mutant equivalent with the step scheduler as its reader, under the assumption that an update returns at most 64 cycles after its step's last channel (34 to 37 in the design), which is not proved. Each unit also has a control mutation that gives a counterexample.
   * - ``grade-1``
     - ``9ef2fc3`` on ``eco_clock-2``
     - release 1.0 database timed against the 130 MHz SDC (7.69 ns), slow corner
     - -0.532 (299 endpoints: 230 SRAM read, 33 interpolator, 36 solver)
     - -69.4
     - +0.077 (fast, func)
     -
     -
     - 45,574 / 881,385 (final)
   * - ``grade-2``
     - ``aefacb0`` (work tree before it)
     - placement and clock tree of the flow aimed at 130 MHz
     - -0.318 placed with the forwarded clock counted (baseline -1.087); -0.16 after the tree (two-corner estimate)
     - -3.40 placed
     - +0.04 after the tree
     -
     -
     - 45,574 / 881,385 (synthesis, the same netlist)
   * - ``grade-3``
     - ``6d7232c`` (work tree before it)
     - global route of ``grade-2``; placement and tree with ``held_4`` beside its input logic
     - ``grade-2`` at global route -1.00 (two-corner GR estimate); with the change -0.318 placed, +0.03 after the tree
     - -2.83 placed
     - +0.04 after the tree
     - 0 (``grade-2``)
     -
     - 45,574 / 881,385 (synthesis)
   * - ``grade-4``
     - ``a88a695`` (flow of ``6d7232c``)
     - routing, repair round and clock ECO of the flow aimed at 130 MHz
     - -0.60 (130 MHz SDC, extracted, two-corner report); -0.82 at global route
     - -4.09
     - +0.01
     - 0
     - 0 router markers, 0 antenna violations
     - 45,574 / 881,385 (synthesis)
   * - ``grade-5``
     - ``a88a695``, scratch settings
     - clock ECO with a delay cell ahead of the ``held_4`` registers (not signed off)
     - -0.27 (130 MHz SDC, extracted, two-corner report)
     -
     - -0.04 (scan inputs of four ``held_4`` registers)
     - 0
     - 0 router markers; clock skew 0.493 ns
     - 45,574 / 881,385 (synthesis)
   * - ``signoff-11``
     - ``a88a695`` on ``grade-4``
     - ``make signoff`` (117.5 MHz), own checks and views
     - +0.224 (met in every mode and corner)
     - 0
     - +0.006
     - 0
     - clean; LVS clean; SIGNOFF PASS, 29 checks passed
     - 45,574 / 880,093 (final)
   * - ``signoff130-1``
     - ``a88a695`` on ``grade-4``
     - ``make signoff-130`` (130 MHz) on the same database and GDS
     - -0.596 (func, slow corner; 11 endpoints)
     - -4.05
     - +0.006
     - 0
     - clean; LVS clean; SIGNOFF OPEN, 27 passed, ``slack`` on its pending row
     - 45,574 / 880,093 (final)
   * - ``place-9``
     - ``1de3c7f`` (synthesis to the power grid), ``47a5856`` (placement)
     - placement of the mended RTL, setup repair bounded at 1,000 passes
     - -0.203
     - -0.658
     - -0.706
     - 20,208 (probe)
     -
     - 45,575 cells (synthesis)
   * - ``sensor-1``
     - ``c34c836`` rebuilt, against ``47a5856``
     - wires and vias over the sensor, finishing stage and ``eco_clock``
     -
     -
     -
     -
     - band: 17 segments and 1 via before, 15 Metal2 pin stubs after
     -
   * - ``signoff-12``
     - ``7b13de2`` on the build of ``47a5856``
     - ``make signoff`` (117.5 MHz) on ``eco_clock`` of a build from an empty folder
     - +0.348 (func, slow corner)
     - 0
     - +0.017 (shift and capture, fast)
     - 0
     - clean; LVS clean; SIGNOFF PASS, 29 passed; own checks passed after ``3db82f4``
     - 45,548 / 888,080 (final)
   * - ``signoff130-2``
     - ``7b13de2`` on the same database
     - ``make signoff-130`` (130 MHz) on the same database and GDS
     - -0.472 (func, slow corner; 7 endpoints)
     - -1.34
     - +0.017
     - 0
     - clean; LVS clean; SIGNOFF OPEN, 27 passed, ``slack`` on its pending row
     - 45,548 / 888,080 (final)
   * - ``release-2``
     - ``7b13de2`` on the same database
     - ``signoff run --release`` (117.5 MHz), release 1.0.1
     - +0.348
     - 0
     - +0.017
     - 0
     - clean; LVS clean; SIGNOFF PASS, 30 passed, ``record`` within 2% of ``signoff-12``
     - 45,548 / 888,080 (final)
   * - ``signoff-13``
     - ``fcdc914``, a build from an empty folder with the ring sides 5 um apart
     - ``make signoff`` (117.5 MHz) on ``eco_clock``
     - +0.666 (func, slow corner, register to register)
     - 0
     - +0.045 (shift and capture, fast)
     - 0
     - clean; LVS clean; SIGNOFF FAIL, 28 passed, ``electrical`` failed on ``fanout7588/X`` (314.6 fF against 300 fF)
     - 45,548 / 888,058 (final)
   * - ``signoff-14``
     - ``748ec26``, the clock ECO buffering the round's extracted violators
     - ``make signoff`` (117.5 MHz) on ``eco_clock``
     -
     -
     -
     - 0
     - SIGNOFF FAIL, 27 passed, ``drc`` and ``lvs`` on the GDS of ``signoff-13``, which make had not streamed again
     -
   * - ``signoff-15``
     - ``db009d4`` on the same build
     - ``make signoff`` (117.5 MHz) on ``eco_clock``
     - +0.580 (func, slow corner, output ``evt_in_busy``); +0.666 register to register
     - 0
     - +0.045 (shift and capture, fast)
     - 0
     - clean; LVS clean; TM2.bR clean; SIGNOFF PASS, 29 passed; own checks passed
     - 45,548 / 888,058 (final)
   * - ``signoff130-3``
     - ``db009d4`` on the same database
     - ``make signoff-130`` (130 MHz) on the same database and GDS
     - -0.154 (func, slow corner; 4 endpoints)
     - -0.42
     - +0.045
     - 0
     - clean; LVS clean; SIGNOFF OPEN, 28 passed, ``slack`` on its pending row
     - 45,548 / 888,058 (final)
   * - ``release-3``
     - ``db009d4`` on the same database
     - ``signoff run --release`` (117.5 MHz), release 1.0.2
     - +0.580
     - 0
     - +0.045
     - 0
     - clean; LVS clean; SIGNOFF PASS, 30 passed, ``record`` 18 of 18 within 2% of ``signoff-15``
     - 45,548 / 888,058 (final)

The database of the current flow is that of ``signoff-15``, built from an empty folder with the core ring's sides 5 um apart (rule TM2.bR): ``signoff-15`` judged it SIGNOFF PASS at 117.5 MHz, ``signoff130-3`` judged it OPEN at 130 MHz, 0.154 ns short on the interpolator's ``held_3`` and ``held_4``, and ``release-3`` passed the release bars on it; it is release 1.0.2 (``runs/signoff-15.rst``, ``runs/signoff130-3.rst``, ``runs/release-3.rst``). ``signoff-13`` and ``signoff-14`` judged the same rebuild before the clock ECO's violator buffering and before the GDS rules' fix. Before it, the database of ``signoff-12`` was release 1.0.1 (``signoff-12``, ``signoff130-2``, ``release-2``), with the ring sides 4 um apart. Before that, the database of ``grade-4`` was judged by ``signoff-11`` (PASS at 117.5 MHz) and ``signoff130-1`` (OPEN, 0.596 ns short). Release 1.0 is the database described next, rebuilt from ``593a687``. The signed-off database of the flow before those was that of ``eco_clock-2``: ``route-7`` (from an empty build folder at ``4c8f645``), the one repair round ``eco-7`` and the clock ECO ``eco_clock-2``. ``signoff-9`` judged it SIGNOFF PASS with 29 checks passed, and ``release-1`` passed the release bars on it (30 checks, the ``record`` check included); it is release 1.0 (``runs/signoff-9.rst``, ``runs/release-1.rst``, figures in ``runs/signoff.csv``, written by ``signoff run --record``). ``signoff-7`` and ``signoff-8`` judged the repair round and the first clock ECO and failed on one clock pin and on the fanout of two leaf buffers. Before ``route-7``, the routed database was that of ``eco-6``: ``route-5`` (the rebuild of ``route-4``) and the three repair rounds ``eco-4``, ``eco-5`` and ``eco-6``, judged by ``signoff-4``, ``signoff-5`` and ``signoff-6`` (``runs/signoff-6.rst``). ``signoff-5`` ended FAIL only on the stale pending row for slack, since removed. ``signoff-6`` ended OPEN with 28 checks passed: only the ``routing`` check's ``top_layer`` item stayed open, on its ``tool:`` row, which the later lock removed. The earlier databases of ``route-4``, ``route-3`` and ``route-2`` were judged by ``signoff-3``, ``signoff-2`` and ``signoff-1``.

``drc-2`` streamed the same database again with the gap fill of ``cb3c6e1`` (2 um squares first, and Metal1 too) and ran the decks alone (1,830 s): front end, back end and wells clean, the Metal1 window of ``signoff-1`` above 25%, and the Metal2 window over the hub at 24.68%::

    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1200.00) in mangabey

The project's own checks ran in ``make signoff SIGNOFF_STAGE=eco3`` after ``signoff-6``, and all passed; ``runs/signoff-6.rst`` gives their figures. Until ``scan-2``, ``check-scan`` judged the placed netlist only, in every run that names it. Since ``scan-2`` it also judges the routed netlist of the judged stage, against the placed netlist's capture. The table below gives the figures on ``route-4``; those on ``eco-5`` and ``eco-6`` equal them but for the counts there:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan``
     - pass: four chains of 1,522 to 1,523 shifts, every bit through, no unknown after capture (665 s, beside other runs; 284 s)
   * - ``check-four-state``
     - pass, idle and active, no control output unknown
   * - ``check-clock`` (routed, extracted)
     - pass: insertion at most 1.92 ns (slow, at the falling-edge divider), skew 0.26 ns (slow), 0.30 ns (typical and fast), the same figures as on ``route-3``, since the tree and its routes did not change
   * - ``check-current-density``
     - pass: 621,728 wires and vias judged, worst 19.0% of the DC limit (618,980 and 21.4%)
   * - ``check-routing-layers``
     - pass on Metal2 to Metal5 (844,573 segments on 54,986 nets), and fails as it must with the top layer lowered to Metal4 (1,889 nets)
   * - floorplan and scan check (CI)
     - pass: 52.2% starting utilization, only the sensor supplies in the keep-out, on TopMetal2, four chains of 1,523 flops with the divider first in chain 0

RTL freeze
----------

The RTL is frozen at ``7ffb5da``, the commit of ``place-5``. Every later commit changes the flow, constraints, tests, documents or run records only. An RTL change after it needs a reason from a report, a review or a failing test, named in its commit. The sign-off run ``signoff-1`` found that synthesis did not keep the names of the context store's count registers (``rtl`` check, 96 registers unpaired). Commit ``7b69796`` makes that array packed, with no change of function (the ten bench runs pass); ``signoff-2`` passes the ``rtl`` check. Commit ``1de3c7f`` changes ``ring_ctrl`` and ``event_fifo`` for three failing tests at the pins and one crossing reason that did not hold: the command toggle clears on the edge that sets ENGINE_RESET (PENDING read 1 for one ring cycle after it), the sensor's previous ``done`` level resets to 1 (a ``done`` held through ``rst_n`` refilled SENSOR_DATA), and the FIFO has the simulation assertion ``read_below_published``. The ring unit bench fails on the ``ring_ctrl`` of ``c34c836`` and passes on it (``signoff-12``).

Hand-off views
--------------

``make signoff`` at ``c540e1d`` ran ``make views`` after the passing ``signoff-9``, on the database of ``eco_clock-2`` (14 s, then 45 to 48 s for each corner's session). Before that, the sessions of ``make views`` ran by hand on the database of ``eco-6`` (``VIEWS_ODB=build/flow/eco3/mangabey.odb``, 144 s for the four sessions, ``runs/signoff-6.rst``), with its GDS and the sensor's views copied beside them. Before that, ``make views SIGNOFF_STAGE=final`` on the database of ``signoff-3`` (and earlier of ``signoff-2`` and ``signoff-1``) wrote the GDS, the LEF abstract, the final netlist, the func SDC and the constraints of every mode, and a Liberty model and SPEF for each of the slow, typical and fast corners, each corner in its own session (71 to 86 s each on ``signoff-3``, beside a CI run), with the sensor's views beside them under ``build/views/``. The models were read back only by the session that wrote them; no block above uses them yet.
