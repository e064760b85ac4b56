Integration notes
=================

Mangabey-POS is delivered as one flat chip level, ``mangabey``, with its pad ring. This note lists what chip integration and the board need beyond the interface document.

Hand-off views
--------------

``make views`` writes the hand-off views under ``build/views/`` from the final database: GDS with seal ring and fill, a LEF abstract, Liberty for the slow, typical and fast corners (each written in its own session), the final netlist, SPEF for each corner and the SDC of each mode. The sensor's views (``views/temp_sensor.lef``, three Liberty files and the behavioral model ``views/temp_sensor_model.sv``) go with them. They were written from the sensor's datasheet figures, not extracted from its layout. Gate-level simulation of the final netlist takes ``views/io_pad_analog_model.sv`` in place of the kit's model of ``sg13g2_IOPadAnalog``, which joins its two pad pins both ways and so forms a loop once one of them is on the AVDD or AVSS net. The stand-in has no function, as the pad carries only the sensor supply.

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
   * - Liberty
     - slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V -40 C
   * - SPEF
     - slow with maximum RC, fast with minimum RC, typical
   * - SDC
     - ``func``, ``shift``, ``capture``

Board
-----

* ``test_mode`` and ``scan_en`` must be tied low in operation.
* ``evt_in_clk`` must run from before the release of ``rst_n`` and of the engine reset (interface, section Event input).
* The event output pads drive 10 pF at the timing given in the interface document. The pads' own Liberty limit is below that load, inside the range of their tables.
* The sensor has its own supply pair, AVDD and AVSS, on the south side next to it, kept apart from the core supplies.

Test
----

Four scan chains run from ``evt_in_data[3:0]`` to ``evt_out_data[3:0]`` with ``test_mode`` high. Shift at up to 25 MHz with ``scan_en`` high, and capture with ``scan_en`` low, on ``clk`` alone. The falling-edge divider register of ``record_out`` is the first flop of its chain. The SRAMs' BIST ports are tied off, so the memories are tested through the ring's TABLE_WRITE and TABLE_READ.
