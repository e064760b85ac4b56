grt-1: what fills the centre column, and the floorplan change against the detours
==================================================================================

``route-5`` found step scheduler and table address nets routed at four times their half perimeter round the west end of the macro rows, on the global router's guides. This run reads the router's own map of the centre column beside banks 1 and 2 (core x 785 to 1,120 um, y 876 to 1,283 um), finds what takes its vertical tracks, and judges three changes at global route. Each variant was built from the flow of ``bc632d1`` in a work tree of its own, through the tree stage (eight threads, pinned to four cores), then routed globally with ``scripts/grt_probe.tcl`` (the routing stage's layers and adjustments, no repair, four threads). ``scripts/congestion_dump.tcl`` and ``scripts/congestion_map.py`` read the gcell capacity and usage of each layer from the database. The base is the tree database of ``route-5``.

What takes the column
---------------------

Each gcell is 7.2 um square with 15 tracks on Metal2 and on Metal4, the two vertical layers. In the column the router counted 92% of Metal2 and 81% of Metal4 as used. Half of Metal2 is the stage's own adjustment of 0.5, kept free for pin access. An empty part of the core shows what the grid takes: 1.2 Metal2 tracks and 2.1 Metal4 tracks of every gcell, mostly the via stacks that join the Metal1 rails to each TopMetal1 strap, one stack every row under each strap. The guides that cross the line y = 1,180 um inside the column, by the unit that owns the net, give the rest:

.. list-table::
   :header-rows: 1

   * - nets crossing y = 1,180 um in the column
     - Metal2
     - Metal4
   * - interpolator, all pins within 250 um
     - 291
     - 119
   * - other units, all pins within 250 um
     - 187
     - 207
   * - clock
     - 38
     - 11
   * - nets with pins over 250 um on both sides (band to band)
     - 21
     - 73

The interpolator sits in the column at 75.6% cell density, and its local nets take more of the vertical tracks than any other group. The nets from band to band, which have no other short way across the macro rows, get what is left. The clock trunk and the SRAM read buses take little here.

Variants
--------

.. list-table::
   :header-rows: 1

   * - variant
     - nets over 2x their half perimeter (of 2,532 to 2,679 over 200 um)
     - length beyond half perimeter (um)
     - over 3x
     - overflow passes
     - setup after the tree (ns)
     - setup at global route, before repair (ns)
   * - base (``route-5`` tree)
     - 145
     - 112,376
     - 47
     - 21
     - -0.07
     - -4.17
   * - TopMetal1 pitch 151.2 um (was 75.6)
     - 109
     - 66,482
     - 21
     - 8
     - -0.07
     - -3.09
   * - column cap 85% for the global placer
     - 103
     - 67,695
     - 3
     - 9
     - -0.09
     - -2.05
   * - both (kept)
     - 84
     - 52,192
     - 3
     - 7
     - -0.09
     - -2.18
   * - TopMetal1 151.2 um and column cap 70%
     - 101
     - 61,919
     - 8
     - 6
     - -0.07
     - -1.41

With both changes, the table address, channel count and step scheduler nets of ``route-5`` no longer appear among the nets routed over three times their half perimeter. The column's cell density falls from 75.6% to 64.9%, Metal2 use in it from 92.0% to 87.6%, and the band-to-band crossings of y = 1,180 um rise from 94 to 100, more of them on Metal4 (92 against 73). Of the nets still over twice their half perimeter, 32 are interpolator nets of about 250 um and the rest top-level nets at 2.2 to 3.2 times. The 70% cap routed worse than 85%, so 85% was kept.

.. list-table::
   :header-rows: 1

   * - base
     - both changes
   * - .. image:: grt-1-base.png
     - .. image:: grt-1-kept.png

The pictures show the usage of Metal2 and Metal4 together, from blue (under half) through yellow to red (full); white is over capacity.

Failed first try
----------------

The first cap, 55%, gave -9.19 ns at placement, and 70% gave -14.0 ns: the legalizer takes a partial blockage as a full one, moved every cell out of the column and added 55% of wire. The flow now removes the cap after global placement, before any legalization, and the placed setup of the kept variant is -0.754 ns against -0.721 ns for the base (ideal clocks).

What was not done
-----------------

The TopMetal1 change halves the via stacks over the whole core, not only in the column, and the static drop and current density with it are judged only in the next sign-off run. The router's Metal2 adjustment of 0.5 was not changed: a region adjustment only lowers capacity further, and a lower global figure slowed detailed routing before. The variants were judged at global route only; the routed result is that of the next routing run.
