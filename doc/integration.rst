Integration notes
=================

Mangabey-POS is delivered as one flat chip, ``mangabey``, 2,630.88 um square, with 48 pads, a seal ring and fill. The core holds eight RM_IHPSG13_1P_512x64_c2_bm_bist macros and the temperature sensor ``u_sensor`` (cell ``temp_sensor``), a black box with its own supply pads. This note gives what chip assembly, the board and the tester need beyond the interface (Mangabey-POS interface) and the pad list (Pinout).

Hand-off views
--------------

``make views`` writes the hand-off views under ``build/views/`` from the signed-off stage (``SIGNOFF_STAGE``, now ``eco_clock``, the clock ECO on the repair round's database; release 1.0.2 is that database as judged by run release-3) and its GDS. None of them is committed. The abstract, both netlists and the constraints come from one OpenROAD session, and each corner's Liberty model and SPEF from a session of its own, because with several corners loaded the fast model takes the slow clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
     - corner or mode
     - use
   * - GDS with seal ring and fill
     - ``mangabey.gds``
     - ``build/views/mangabey.gds``
     -
     - tape-out and chip assembly
   * - LEF abstract
     - ``mangabey.lef``
     - ``build/views/mangabey.lef``
     -
     - placement at the next level
   * - Liberty model
     - ``mangabey_slow.lib``, ``mangabey_typ.lib``, ``mangabey_fast.lib``
     - ``build/views/mangabey_slow.lib`` and so on
     - slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V -40 C
     - timing at the next level
   * - netlist without physical-only cells
     - ``mangabey.v``
     - ``build/views/mangabey.lef``
     -
     - gate-level simulation, static timing
   * - netlist with physical-only cells and supply pins
     - ``mangabey_physical.v``
     - ``build/views/mangabey.lef``
     -
     - LVS and supply checks at the next level
   * - SPEF
     - ``mangabey_slow.spef``, ``mangabey_typ.spef``, ``mangabey_fast.spef``
     - ``build/views/mangabey_slow.lib`` and so on
     - slow with maximum RC, typical, fast with minimum RC
     - static timing with the netlist
   * - SDC
     - ``mangabey_func.sdc``, ``mangabey_shift.sdc``, ``mangabey_capture.sdc``
     - ``build/views/mangabey.lef``
     - ``func``, ``shift``, ``capture``
     - static timing, as committed in ``constraints/``
   * - SDC as read by the timer
     - ``mangabey_func_routed.sdc``
     - ``build/views/mangabey.lef``
     - ``func``
     - static timing on the routed netlist's names, clocks propagated
   * - sensor views
     - ``temp_sensor.lef``, ``temp_sensor_<corner>.lib`` (three corners), ``temp_sensor_model.sv``
     - ``build/views/mangabey.gds``
     - slow, typical, fast
     - placement, timing and simulation of ``u_sensor``

The three SPEF files share one extraction with the kit's OpenRCX rules. Only the capacitance unit differs, at 1.12, 1.0 and 0.88 pF for the slow, typical and fast corners, and the resistance is not scaled. The Liberty models start at the ports, so the clocks' source latency is left out of them.

Gate-level simulation of the final netlist takes ``views/io_pad_analog_model.sv`` in place of the kit's model of ``sg13g2_IOPadAnalog``. The kit's model joins its two pad pins both ways and so forms a loop once one of them is on the AVDD or AVSS net. The stand-in has no function, as the pad carries only the sensor supply.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - period
     - relation
   * - ``clk``
     - ``clk``, in
     - 8.51 ns (117.5 MHz), 40 ns in test mode
     - core clock
   * - ``evt_in_clk``
     - ``evt_in_clk``, in
     - 10 ns (100 MHz)
     - asynchronous to ``clk``
   * - ``ring_clk``
     - ``ring_clk``, in
     - 100 ns (10 MHz)
     - asynchronous to both other clocks
   * - ``evt_out_clk``
     - ``evt_out_clk``, out
     - 17.02 ns (58.75 MHz)
     - ``clk`` divided by 2 on its falling edge

The constraints reserve 0.255 ns of setup and 0.05 ns of hold uncertainty on every clock, and the board's clock jitter must fit within them.

Board timing
------------

The board must meet the delays and loads that ``constraints/mangabey_func.sdc`` assumes at the pads. Every input is driven with a 0.5 ns transition. Delays are counted from the rising edge of the reference clock at its pad. The slacks are the worst over the three corners in run release-3 (the release run), and show how much of each budget is left.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - delay max, min
     - load
     - the board must meet
     - setup, hold slack
   * - ``evt_in_data[7:0]``, ``evt_in_frame``
     - ``evt_in_clk``
     - input 4.5 ns, 1.0 ns
     -
     - data stable from 4.5 ns after one edge until 1.0 ns after the next
     - 2.220 ns, 0.335 ns
   * - ``evt_in_busy``
     - ``evt_in_clk``
     - output 3.0 ns, -1.0 ns
     - 10 pF
     - the sender needs at most 3.0 ns of setup and 1.0 ns of hold, board skew included
     - 0.580 ns, 1.021 ns
   * - ``evt_out_data[7:0]``, ``evt_out_frame``
     - ``evt_out_clk``
     - output 7.5 ns, -1.0 ns
     - 10 pF
     - the receiver needs at most 7.5 ns of setup and 1.0 ns of hold
     - 3.440 ns, 1.992 ns
   * - ``evt_out_clk``
     -
     -
     - 10 pF
     -
     -
   * - ``ring_in``, ``ring_update``
     - ``ring_clk``
     - input 45 ns, 0 ns
     -
     - data stable from 45 ns after one edge until the next edge
     - 45.603 ns, 0.518 ns
   * - ``ring_out``
     - ``ring_clk``
     - output 50 ns, 0 ns
     - 5 pF
     - the host needs at most 50 ns of setup and no hold
     - 40.008 ns, 3.319 ns
   * - ``alert``
     - ``ring_clk``
     - output 50 ns, 0 ns
     - 5 pF
     - as ``ring_out``
     - 40.198 ns, 3.265 ns

The 10 pF and 5 pF loads lie above the output pads' own Liberty capacitance limit but inside the range of their delay tables, and the sign-off holds them to those tables. ``rst_n`` is asynchronous and has no board timing beyond its minimum length. ``test_mode`` and ``scan_en`` must be tied low in operation.

The figures come from ``make timing-excerpt`` on the release run's folder (``runs/release-3-timing.txt``), which also lists the worst path of every mode and corner and the slacks at each corner.

Start-up
--------

The interface (Mangabey-POS interface, section Resets) sets the order.

#. Hold ``rst_n`` low while the supplies come up.
#. Start ``clk``, ``evt_in_clk`` and ``ring_clk``, and keep ``rst_n`` low for at least 300 ns with all three running.
#. Release ``rst_n``. Each clock domain leaves reset within 3 of its own cycles. ``evt_in_busy`` falls no earlier than the fifth rising edge of ``evt_in_clk``, and ``evt_in_clk`` must keep running until it has fallen.
#. To change STEPS from its reset value of 4, set CONTROL.ENGINE_RESET, write STEPS and clear ENGINE_RESET again. The engine takes STEPS only while in reset.
#. Load the response tables with TABLE_WRITE. Neither reset clears them, and table commands are refused while ENGINE_RESET is set.
#. Send frames once ``evt_in_busy`` is low.

A full table load is 4,096 commands of 81 ``ring_clk`` cycles, about 33 ms at 10 MHz.

Register ring
-------------

The host sees the ring as an 80-bit shift register on ``ring_clk`` (Mangabey-POS interface, section Register ring). It drives ``ring_in`` and ``ring_update`` from the rising edge of ``ring_clk`` and samples ``ring_out`` on the next rising edge, within the budgets of the board timing table.

A command is shifted in least significant bit first, in 80 cycles with ``ring_update`` low. One more cycle with ``ring_update`` high executes it and loads the response into the shift register. The response is shifted out on ``ring_out``, least significant bit first, while the next command is shifted in.

The response reports the commands before the update, not the one just executed. A REG_READ therefore needs a second command, a NOP for instance, to bring back its data. A TABLE_READ returns its node only once PENDING (bit 79) is clear, and ERROR (bit 78) reports a refused table command. At 10 MHz a table command has always completed before the next one arrives.

Test mode
---------

With ``test_mode`` high, ``clk`` drives all three clock trees and each domain's reset comes straight from ``rst_n``. Four scan chains of 1,522 or 1,523 flops run from ``evt_in_data[3:0]`` to ``evt_out_data[3:0]``. ``scan_en`` high selects shift, and ``scan_en`` low with ``clk`` pulses captures. The falling-edge divider register of ``record_out`` is the first flop of its chain, right after the scan input.

``constraints/mangabey_shift.sdc`` and ``constraints/mangabey_capture.sdc`` time both modes against the tester on ``clk``.

.. list-table::
   :header-rows: 1

   * - item
     - shift
     - capture
   * - ``clk`` period
     - 40 ns (25 MHz)
     - 40 ns
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - 1, 0
   * - input delay, every input including ``scan_en`` and ``rst_n``
     - 10 ns max, 2 ns min
     - 10 ns max, 2 ns min
   * - output delay, every output including ``evt_out_clk``
     - 10 ns max, 0 ns min
     - 10 ns max, 0 ns min
   * - loads
     - as in operation
     - as in operation

In capture the former crossings are timed as ordinary paths, because one clock reaches every register. The SRAMs' BIST ports are tied off, so the memories are tested through the ring's TABLE_WRITE and TABLE_READ in functional mode.

Temperature sensor
------------------

Placement and supplies
~~~~~~~~~~~~~~~~~~~~~~

``u_sensor`` is a 240 x 180 um block placed R0 at (1,639.68, 26.46) um in core coordinates, 25 um inside the southeast corner of the core, with its signal pins on its north edge. A 25 um keep-out around it holds no standard cell. The core power grid leaves out its Metal1 rails and its Metal5, TopMetal1 and TopMetal2 straps over the rectangle from 25 um west of the sensor to the core's east edge and from the core's south edge to 25 um above the sensor.

The sensor has its own supply pair, AVDD and AVSS, on two sg13g2_IOPadAnalog pads of the south side (``u_pad_avdd`` and ``u_pad_avss``, at x 2,059 and 2,189 um in Pinout), placed under the sensor's supply pins. Each supply runs as a 10 um strap on TopMetal2 from a via stack just north of its pad straight up to the sensor's 30 x 30 um pin on its south edge. Both south segments of the core ring are cut over the two straps with 5 um of clearance. The board supplies AVDD at the core voltage (1.2 V nominal, with the sensor's views at 1.08, 1.2 and 1.32 V) and keeps AVDD and AVSS apart from the core supplies.

Views
~~~~~

The sensor's views were written from the analog team's interface figures, not extracted from its layout. ``start`` and ``sel[1:0]`` need 3 ns of setup and 1 ns of hold against the rising edge of the sensor's ``clk`` (``ring_clk``), and ``code[9:0]`` and ``done`` arrive 1 to 6 ns after that edge.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup, hold of ``start`` and ``sel``
     - 3.0 ns, 1.0 ns
     - 3.0 ns, 1.0 ns
     - 3.0 ns, 1.0 ns
   * - ``clk`` to ``code`` and ``done``
     - 5.92 to 6.32 ns
     - 2.96 to 3.17 ns
     - 0.98 to 1.08 ns
   * - output transition
     - 0.12 to 0.97 ns
     - 0.07 to 0.57 ns
     - 0.04 to 0.34 ns
   * - input capacitance of ``start`` and ``sel``
     - 4.8 fF
     - 4.5 fF
     - 4.3 fF
   * - leakage
     - 2,500 nW
     - 400 nW
     - 60 nW

The delay tables span input transitions of 0.05 to 0.5 ns and loads of 5 to 200 fF. The outputs allow at most 0.2 pF, every pin at most 1.5 ns of transition, and ``clk`` needs 10 ns high and low. The Liberty files state no internal power. The LEF gives the 240 x 180 um outline, the signal pins on Metal2 at the north edge, AVDD and AVSS on TopMetal2, and obstructions over the whole outline on Metal1 and Metal3 to Metal5. Metal2 is obstructed over the whole outline except each pin and a 0.24 um clearance around its sides and foot, which is narrower than a wire with its spacing, so every pin is reached on Metal2 from the north edge and no other wire or via can enter. The GDS streams the sensor as this abstract. The behavioral model ``views/temp_sensor_model.sv`` starts a conversion on ``start`` while idle, ends it 20 clock cycles later with ``done`` high, and returns a fixed code for each select (312, 512, 712 and 1000 for SEL 0 to 3).

Each corner pairs the sensor's delays with the core's. AVDD is a supply of its own, so the sensor can be fast while the core is slow. In run release-3 the hold slack of the paths from ``code`` and ``done`` is at least 5.97 ns at the slow corner, with 6 ns in the view, so the 1 ns figure there would still leave about 0.97 ns. The checks at ``start`` and ``sel`` use the same figures at every corner, and their least hold slack is 0.33 ns at the fast corner.

Replacing the views
~~~~~~~~~~~~~~~~~~~

When the analog team's own views replace these, the files keep their names under ``views/`` and the ``temp_sensor`` entry of the sign-off configuration points at them. The LEF and the slow and fast Liberty files are inputs of the floorplan stage, so ``make`` then reruns every stage from the floorplan on.

.. list-table::
   :header-rows: 1

   * - change
     - must be run again
   * - LEF outline or pins
     - floorplan (sensor position, keep-out, AVDD and AVSS pad positions), power grid, placement, clock tree, routing, the repair rounds and GDS, with the AVDD and AVSS source points of the sign-off configuration moved to the new pads
   * - Liberty
     - sign-off timing at every corner and ``make timing-excerpt``, the electrical checks, power and IR drop, the hand-off Liberty models and SPEF (``make views``)
   * - layout (GDS)
     - GDS merge and fill, DRC over the sensor, LVS with the sensor's real netlist, antenna on its input pins (the present LEF has no gate area), IR drop on AVDD and AVSS with its real current
   * - behavioral model
     - the testbench (``test=sensor`` among its runs) and gate-level simulation

After any of these, the whole sign-off runs again, and the board figures of this note take that run's values.

Power and IR drop
-----------------

The figures are those of run release-3, on the workload run (``test=workload``, one event every 128 core cycles) in mode ``func`` at the typical corner, with ``clk`` at 8.51 ns, ``evt_in_clk`` at 10 ns and ``ring_clk`` at 100 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release-3
   * - total power
     - 64.47 mW
   * - internal, switching, leakage
     - 33.84 mW, 30.62 mW, 0.016 mW
   * - clock network, sequential, combinational
     - 19.65 mW, 20.08 mW, 0.92 mW
   * - pads, macros
     - 23.80 mW, 0.029 mW
   * - energy over the workload window of 2.145 ms
     - 138.3 uJ
   * - IR drop, VDD (worst rail)
     - 0.40% (4.84 mV)
   * - IR drop, VSS
     - 0.35% (4.15 mV)
   * - IR drop, AVDD and AVSS
     - 0%
   * - IR drop limit (the specification's)
     - 3%

The activity comes from a simulation without cell delays, so glitch power is left out. The IR drop is static, fed from the four VDD and four VSS pads, and leaves out the pads' own current. The sensor draws only the leakage of its Liberty file, so its power and the AVDD and AVSS drop are estimates until its own views arrive.

130 MHz speed grade
-------------------

This grade is not released: its sign-off on the present database, run signoff130-3, ended OPEN on setup. The slow corner misses the 7.69 ns period by 0.154 ns inside the interpolator. The figures below show what the board would see from this database. They are not a data sheet.

The grade changes only the core clock. ``clk`` runs at 7.69 ns (130 MHz) and ``evt_out_clk`` at 15.38 ns (65 MHz), still ``clk`` divided by 2 on its falling edge. The chip completes one event every 128 cycles, 1.016 M events/s. ``evt_in_clk``, ``ring_clk``, the test modes, the pads and every board budget and load stay as in the tables above. The grade's constraints are ``constraints/mangabey_func_130.sdc``. Besides the clock, they scale the clock-domain bounds of one and two core periods to 7.69 and 15.38 ns, and the record outputs keep their multicycle, which gives an 11.54 ns setup relation at this period.

Board-side slacks, the worst over the three corners in run signoff130-3 (``runs/signoff130-3-timing.txt``):

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - delay max, min
     - load
     - setup, hold slack
   * - ``evt_in_data[7:0]``, ``evt_in_frame``
     - ``evt_in_clk``
     - input 4.5 ns, 1.0 ns
     -
     - 1.400 ns, 0.335 ns
   * - ``evt_in_busy``
     - ``evt_in_clk``
     - output 3.0 ns, -1.0 ns
     - 10 pF
     - 0.580 ns, 1.021 ns
   * - ``evt_out_data[7:0]``, ``evt_out_frame``
     - ``evt_out_clk``
     - output 7.5 ns, -1.0 ns
     - 10 pF
     - 2.210 ns, 1.582 ns
   * - ``ring_in``, ``ring_update``
     - ``ring_clk``
     - input 45 ns, 0 ns
     -
     - 45.603 ns, 0.518 ns
   * - ``ring_out``
     - ``ring_clk``
     - output 50 ns, 0 ns
     - 5 pF
     - 40.008 ns, 3.319 ns
   * - ``alert``
     - ``ring_clk``
     - output 50 ns, 0 ns
     - 5 pF
     - 40.198 ns, 3.265 ns

The record outputs keep 2.210 ns of setup against the receiver's 7.5 ns at 65 MHz. The input bus at ``evt_in_clk`` keeps 1.400 ns. The bus crosses into ``clk`` through the FIFO, and the bound of one core period on that crossing is met. At the typical corner, on the workload run with ``clk`` at 7.69 ns, the database draws 68.96 mW, of which 24.57 mW is pads and 21.50 mW is the clock network. The static IR drop is 0.44% on VDD and 0.38% on VSS, and the worst DC current density is 29.9% of the technology LEF's limit (``make checks-130``).

Not run
-------

* The kit's extra rule decks. The sign-off configuration leaves them out, because they take over an hour on this die.
* DRC and LVS inside the black boxes. The sensor has no transistors drawn, and the SRAM macros, pads, bond pads and pad fillers are the kit's.
* The antenna check on the sensor's inputs and on the output pads, whose LEF carries no gate area.
* IR drop on IOVDD and IOVSS, which feed no logic cell or macro.
* ATPG. The scan chains are checked by simulation of shift and capture only, and no test patterns exist.
* BIST of the SRAMs, whose BIST ports are tied off.
* Any silicon measurement.
