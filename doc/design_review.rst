Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. A second reading of the plan later added cases S1 to S4. Each entry gives the failing case, its severity, the fix taken in the plan and the specification, and the test or run that covers it. Test names are runs of the testbench (``+test=NAME``); run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At three contexts, a refill started after the last update ends its load near t0+50 and its seed divide near t0+66, so the first address of the next step goes out after the t0+64 budget and the seed divide takes the dividers that the next update needs. The context loses a rotation (160 cycles per event).
     - serious
     - The refill starts when the last channel of the last step has read its count, under the last update. Dividers retire two bits per cycle, and the seed divide uses the step dividers in their idle gap. The turnover schedule is given in the plan (section Schedule).
     - ``+test=workload`` (``FIGURE cycles_per_event``, at most 128); the RTL assertion ``update_on_time`` in ``context_store`` on every update's return time, checked in the core bench ``tests/unit/core`` (built with assertions enabled, all cases at 3, 4 and 5 contexts); the sign-off bench build does not enable RTL assertions
   * - R2
     - The cell-count rule could pick two contexts, whose 32-cycle window cannot hold a turnover (160 to 256 cycles per event).
     - serious
     - ``EVENTS_IN_FLIGHT`` is chosen by schedule first (3, 4 or 5 only) and by cell count second.
     - run record ``synth-1``; workload and return-time assertion at the chosen value
   * - R3
     - A 32- or 36-byte frame is already partly in the FIFO and partly loaded when its length is checked, so every later event is shifted by one word. A frame started against busy loses its last words the same way.
     - serious
     - ``evt_rx`` writes at a local address and publishes a frame only at its good end, rewinding on a bad length or on a start with fewer than 17 words free. The loader reads exactly 17 words per frame.
     - ``+test=frames``
   * - R4
     - An engine reset between ring commands clears the core's toggle and synchronizer but not the ring's, so after release the core replays the held command into the table.
     - serious
     - The ring clears its command toggle on the edge that sets ENGINE_RESET, and its answer synchronizer while the bit is set. A command pending at that moment reports ERROR and may or may not have been done.
     - ``+test=ring_reset``; ring unit bench ``engine_reset_after_table_read`` (PENDING 0 at the update one edge after the set)
   * - R5
     - The hub fenced into the 273 um center column fills it to 97% before the clock tree, and the column is the only vertical way through the spine for the read bits.
     - serious
     - The hub takes a plus-shaped region, the column and the inner 300 um of each band. Each bank's half select sits at the column mouth, and the read budget uses 1.5 mm.
     - run records ``place-2``, ``place-3`` and ``place-6`` (the hub region's density, 82 to 89% of hub cells inside it, and the first-pass congestion map), ``grt-1`` (the column beside banks 1 and 2 at 75.6% cell density, its vertical tracks taken by the interpolator's own nets; 64.9% with the 85% cap) and ``route-7`` (no overflow at global route and no marker after detailed routing; see R12 for the nets that crossed the macro rows the long way)
   * - R6
     - The timer launches output data on every rising edge of ``clk``, so without an exception the pins show about -3.2 ns. The 10 pF load is above the output pad's own limit.
     - minor
     - Setup multicycle 2 and hold 1 from the enabled output registers to the ports, with a testbench assertion on the output phase. The pads' outside pins are listed under ``[[timing.macro_pin]]``.
     - output-phase check in every testbench run; sign-off timing of the ``evt_out`` ports in mode ``func`` at every corner (``signoff-6``, ``signoff-5``, ``signoff-3`` and ``signoff-2``: setup and hold met at every corner, after the forwarded clock buffer was upsized and the divider clocked from above the arm node; ``signoff-1`` had hold 0.41 ns short at the slow corner)
   * - R7
     - A step count changed during traffic (4 to 1, or a torn 0) breaks record order or leaves an event without a last step.
     - minor
     - The engine takes STEPS only while in reset, a static crossing with that reason. A value of 0 is taken as 1.
     - ``+test=steps``
   * - R8
     - An all-zero frame seeds at 0/0, off the grid, and det at or below zero gives a full-pitch or reversed step.
     - minor
     - The seed passes the grid clamp. A zero count sum gives energy 0 and ZERO. A step with det at or below zero is not taken and sets SINGULAR. The model does the same.
     - ``+test=edges``
   * - R9
     - ``evt_in_clk`` stopped while busy is high, or during a reset release, leaves busy high.
     - minor
     - ``evt_in_clk`` must run from before the release of either reset (Mangabey-POS interface, section Event input).
     - stated in the interface; the reset runs keep the clock running
   * - R10
     - The SRAM inputs need 0.85 ns (address) and 1.05 ns (data) of hold at the slow corner, and each macro has 207 tied pins, so delay and tie cells are missing from the count. The flow platform's slow Liberty of the macro gives DOUT a wrong capacitance limit.
     - minor
     - Delay and tie cells are budgeted in the wrapper. The flow reads the kit's own views.
     - hold slack of the SRAM input paths at every corner: all met in ``signoff-6``, ``signoff-5``, ``signoff-4`` and ``signoff-3``, with a 0.1 ns hold margin at global route; in ``signoff-2`` one data pin was 0.0009 ns short at the fast corner; all met in ``signoff-1``
   * - R11
     - The top macro row at y 1,651 ends 0.34 um above a 1,842 um core.
     - minor
     - Rows are placed from the top edge down and snapped to the row pitch, and the core side is a whole number of 30.24 um grid steps.
     - the floorplan check in CI (macros inside the core and on the row grid)
   * - R12
     - In ``route-5`` the step scheduler and table address nets that cross the macro rows were routed at up to 4.6 times their half perimeter round the west end of the rows, because the global router found the centre column's Metal2 and Metal4 spent: the interpolator's own nets and the via stacks under every TopMetal1 strap took the tracks. Three repair rounds then buffered around the detours, and setup read -1.41 ns once routed and extracted.
     - serious
     - TopMetal1 straps at 151.2 um instead of 75.6 um, which halves the via stacks through Metal2 and Metal4, and an 85% cap for the global placer in the column beside banks 1 and 2, removed before legalization (``flow/settings.tcl``, ``flow/floorplan.tcl``, ``flow/place.tcl``).
     - ``grt-1`` (global route of each variant: nets over twice their half perimeter 145 to 84, over three times 47 to 3); ``route-7`` (routed: 107 to 41 and 17 to 1, ``table_addr[4]`` at 1.20 and ``lane_a[5]`` at 1.03 times their half perimeter; setup +0.03 ns extracted before any repair round)
   * - S1
     - The FIFO has fewer than 17 words free only after the 16th word of a frame is written, so a busy flag that follows the fill level reaches the sender about when a back-to-back frame starts. The second frame is dropped although the sender saw busy low.
     - serious
     - Busy rises within 3 cycles of each frame's first byte and is held until another whole frame fits with the running frame counted. The sender samples it only before starting a frame and leaves at least 4 idle cycles between frames.
     - ``+test=busy``
   * - S2
     - An all-zero frame skips its steps, so its record is ready while an earlier event still has steps to run. It overtakes that event and can collide with a record in the single output buffer.
     - serious
     - A zero-count event starts in order, keeps its context for the normal number of slots with its updates suppressed, and its record leaves at the normal time.
     - ``+test=edges`` (case ``zero``, all-zero frames between normal ones, records in order)
   * - S3
     - A capture pulse (test_mode 1, scan_en 0) is timed in neither mode. A path from a ``clk`` register into a synchronizer on the ``evt_in_clk`` tree, whose mux makes it later than ``clk``, can fail hold in capture.
     - serious
     - A third sign-off mode ``capture`` with test_mode 1, scan_en 0 and ``clk`` at 40 ns on all three trees, without the asynchronous groups, checked for setup and hold at both corners.
     - sign-off timing in mode ``capture`` at every corner (``signoff-6``, ``signoff-5`` and ``signoff-4``: setup, hold and removal met, the removal from ``rst_n`` after a delay cell that the first repair round puts ahead of the ring reset synchronizer; ``signoff-3``: setup and hold met, the ``evt_out_clk`` port and the scan input hops included; removal 0.09 ns short from ``rst_n`` to the ring reset synchronizer at the slow corner, listed; ``signoff-2`` had one scan input hop 0.08 ns short; ``signoff-1`` had the ``evt_out_clk`` port 0.80 ns short)
   * - S4
     - A falling-edge register at the end of a chain, after rising-edge flops, takes the bit that the flop before it has just captured, so that flop is never seen and never set on its own.
     - serious
     - The falling-edge divider register is the first flop of its chain, right after the scan input. The chain check requires that position.
     - the floorplan and scan check in CI; the scan shift simulation
