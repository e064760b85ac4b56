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

The testbench, coverage and mutant figures come from the CI step ``ci-function`` on each commit: all ten runs pass, 128.00 cycles per event; at ``cb3c6e1`` (CI) and in ``signoff-1`` lines and branches are 100% covered and 93.3% of mutants are caught (95.0% in control logic). In both runs three mutants survive: a redundant seed-start condition in the solver; a waiting flag in the context store that the fixed slot rotation hides; and a lost reset on the step scheduler's step_active register, which is loaded in the first cycle after reset, before any channel can issue, so no output can show it. Earlier runs had a lost reset on the interpolator's bank_word register in place of the last one. No stimulus from the specification was found for them.

The routed database of the current RTL is that of ``route-2``; the whole sign-off ran on it as ``signoff-1`` (``runs/signoff-1.rst``, figures in ``runs/signoff.csv``, written by ``signoff run --record``).

``drc-2`` streamed the same database again with the gap fill of ``cb3c6e1`` (2 um squares first, and Metal1 too) and ran the decks alone (1,830 s): front end, back end and wells clean, the Metal1 window of ``signoff-1`` above 25%, and the Metal2 window over the hub at 24.68%::

    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1200.00) in mangabey

The project's own checks on that database (``make -k -j 4 checks``, after ``signoff-1``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan``
     - pass: four chains of 1,522 to 1,523 shifts bit-exact, 3,048 of 6,091 unloaded bits changed by the capture edge, none unknown (534 s)
   * - ``check-four-state``
     - pass, idle and active, no control output unknown
   * - ``check-clock`` (routed, extracted)
     - fail on skew alone: insertion at most 2.78 ns (slow, at the falling-edge divider); rising-edge sinks 1.84 ns and 0.20 ns at the slow corner; 1.14 ns of skew with the divider counted
   * - ``check-current-density``
     - fail: 958 of 709,101 segments match no shape of the database; every matched wire and via is under 21% of its DC limit
   * - ``check-routing-layers``
     - pass on Metal2 to Metal5, and fails as it must with the top layer lowered to Metal4 (1,627 nets)
   * - floorplan and scan check (CI)
     - pass: 52.2% starting utilization, only the sensor supplies in the keep-out, on TopMetal2, four chains of 1,523 flops with the divider first in chain 2

RTL freeze
----------

The RTL is frozen at ``7ffb5da``, the commit of ``place-5``. Every later commit changes the flow, constraints, tests, documents or run records only. An RTL change after it needs a reason from a report, a review or a failing test, named in its commit. The sign-off run ``signoff-1`` lists two findings that may call for one: the registers of the context store's count arrays, whose names synthesis does not keep (``rtl`` check), and the weak cells on long nets in the step scheduler, which an electrical repair on the routed database may cure without one.

Hand-off views
--------------

``make views SIGNOFF_STAGE=final`` on the database of ``signoff-1`` wrote the GDS, the LEF abstract, the final netlist, the func SDC and the constraints of every mode, and a Liberty model and SPEF for each of the slow, typical and fast corners, each corner in its own session (74 to 81 s each), with the sensor's views beside them under ``build/views/``. The models were read back only by the session that wrote them; no block above uses them yet.
