route-7: routing on the floorplan of grt-1
==========================================

The first stages of ``make signoff`` from an empty build folder at commit ``4c8f645`` (flow of ``41a9075``), twelve threads on cores 0 to 11. Synthesis took 46 s, placement 141 s, the tree 204 s with 28 s of shift-mode hold repair, routing 3,743 s and finishing 55 s. The floorplan is that of the kept variant of ``grt-1``: TopMetal1 straps at 151.2 um and an 85% cap for the global placer in the centre column.

Global routing took 46 s with 7 overflow passes and ended with no overflow (``route-5``: 3 min 5 s, 18 passes). Its repair left setup at +0.009 ns and hold at +0.100 ns on the global-route estimate. Detailed routing took 25 minutes to 0 markers (``route-5``: 36 minutes at eight threads), and three antenna rounds of 58, 5 and 4 nets followed. One net still broke the antenna rule after the third round, and the repair round after routing takes it.

The finishing session extracts the routed database with the kit's rules. There, setup at the slow corner is +0.03 ns with no negative slack, against -1.41 ns (TNS -11.19 ns) on the database of ``route-5``. The worst paths end at the SRAM read registers (+0.19 ns). Hold reads -2.14 ns only at the record outputs, where this session mixes the corners of the forwarded clock, as before.

Detours
-------

``scripts/net_detours.tcl`` on the finished database, over every net with more than 200 um of wire:

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-5``
     - ``route-7``
   * - nets over 200 um of wire
     - 3,185
     - 3,032
   * - nets routed over twice their half perimeter
     - 107
     - 41
   * - wire beyond their half perimeter
     - 79,739 um
     - 23,858 um
   * - nets routed over three times their half perimeter
     - 17
     - 1
   * - worst ratio
     - 4.62
     - 3.06
   * - total wire
     - 3.19 m
     - 3.10 m

The nets that ``route-5`` named cross the macro rows on short paths now::

    net                                    pins   hpwl_um   wire_um  ratio   route-5 ratio
    u_core.table_addr\[4\]                    5     902.1    1079.3   1.20   4.00
    u_core.u_step_scheduler/lane_a\[5\]       4     207.8     215.1   1.03   4.62
    u_core.u_step_scheduler/lane_c\[26\]      3     503.8     992.9   1.97   3.81
    u_core.chan_count\[4\]                    3     607.1     928.5   1.53   3.72

The worst net is now ``evt_in_busy_core`` (3.06, 262 um apart), from the pad to the event receiver. Net names differ between the two runs where a repair named the net.
