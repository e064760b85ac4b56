sensor-1: the sensor abstract's north band, before and after the new LEF
=========================================================================

``scripts/sensor_band.py`` (``make check-sensor-band``, CI step ``ci-sensor-band``) read the routed DEF of two builds and counted the wire segments and vias whose shapes overlap the sensor outline on Metal2 to Metal5, and those in the band along its north edge (y 178.5 to 180 um in the sensor, 567.84 to 569.34 um on the die).

- Before: a rebuild of ``c34c836`` from an empty build folder, with the LEF of that commit, at its pinned thread counts, on four cores. Its clock ECO database has SHA-256 ``8b14616e7070afe9``, that of the database that ``signoff-11`` signed off, so its DEF (``build/flow/eco_clock/mangabey.def``) is that of the present database before the change. Its finishing stage was counted too.
- After: the build of ``signoff-12`` at ``47a5856``, with the new LEF, at the same stage, and again on the signed-off stage ``eco_clock``.

Cause
-----

The LEF of ``c34c836`` obstructed Metal1 over the whole 240 x 180 um outline, but Metal2 to Metal5 only up to y = 178.5 um. The signal pins are 0.2 x 1 um Metal2 shapes at y 179 to 180, so the router could run a wire along the open band and drop a via onto a pin from Metal3. Nothing else kept wires out: the 25 um keep-out is a placement blockage and a power-grid obstruction, routing sets no blockage over the sensor, and the GDS streams the abstract, so neither DRC nor LVS sees a wire there.

Fix
---

The new LEF obstructs Metal3 to Metal5 over the whole outline, and Metal2 over the whole outline except each pin and a 0.24 um clearance at its sides and foot (the kit's Metal2 spacing at a parallel run of 1 um or more). A clearance that narrow holds no other wire with its spacing, so each pin is reached on Metal2 from the north edge and by nothing else.

Result
------

.. list-table::
   :header-rows: 1

   * - database
     - over the outline, Metal2 to Metal5
     - in the band
     - shapes the check refuses
   * - ``c34c836``, ``eco_clock`` (the database of ``signoff-11``)
     - 20 wire segments, 1 via
     - 20 wire segments (19 Metal2, 1 Metal3), 1 via (``Via2_YX``)
     - 2: the Metal3 wire and the via of ``sensor_code[3]``
   * - ``c34c836``, finishing stage
     - 17 wire segments, 1 via
     - 17 wire segments (16 Metal2, 1 Metal3), 1 via (``Via2_YX``)
     - 2: the Metal3 wire and the via of ``sensor_code[3]``
   * - ``47a5856``, finishing stage
     - 15 wire segments, 0 vias
     - 15 Metal2 wire segments, 0 vias
     - none
   * - ``47a5856``, ``eco_clock`` (the stage that ``signoff-12`` judges)
     - 15 wire segments, 0 vias
     - 15 Metal2 wire segments, 0 vias
     - none

Every shape counted belongs to the sensor's own nets; no other net and no power wire crossed the outline in either build. Before the change, ``sensor_code[3]`` ran 186 um on Metal3 at y = 569.10 um, 58.6 um of it over the sensor inside the band, and dropped onto its pin with a ``Via2_YX`` at (2061.12, 569.10)::

    - sensor_code\[3\] ( wire6369 A ) ( u_sensor code[3] ) + USE SIGNAL
      + ROUTED Metal2 ( 1874880 569100 ) ( * 606480 )
      NEW Metal3 ( 1874880 569100 ) ( 2061120 * )
      ...
      NEW Metal2 ( 2061120 569100 ) Via2_YX ;

After it, the same net leaves its pin on Metal2 from the pin's top edge and turns onto Metal3 17 um north of the outline::

    - sensor_code\[3\] ( wire6420 A ) ( u_sensor code[3] ) + USE SIGNAL
      + ROUTED Metal2 ( 2247360 586740 ) ( * 598920 )
      NEW Metal2 ( 2061120 569310 0 ) ( * 586740 )
      NEW Metal3 ( 2061120 586740 ) ( 2247360 * )

The Metal2 segments in the band are the stubs on the 15 pins; after the repair round and clock ECO of ``c34c836`` the sensor nets had three more of them.

The probe
---------

``tests/sensor_band/route.tcl`` places the abstract alone in a 300 x 260 um die and routes its 15 pins to the die edge. With the new LEF it routes with 0 violations and the check passes (15 Metal2 segments, no via). With the LEF of ``c34c836`` the same probe, run once by hand, put Metal3 wires of ``clk`` and ``sel[0]`` along the band with a ``Via2_YX`` each onto their pins (21 segments and 2 vias in the band, 4 shapes refused). CI step ``ci-sensor-band`` runs the probe with the committed LEF and then sees the check fail on a copy of its DEF with one Metal3 wire across the band.

Not checked
-----------

The band and the outline are judged on the abstract only. How the analog layout's own metal sits under the pins is not known here, and the clearance assumes that the block's metal keeps the same spacing from its pins.
