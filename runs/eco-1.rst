eco-1: repair round on a routed database (not finished)
=======================================================

The ECO stage (``flow/eco.tcl`` at the commit that adds this record) was tried on the routed and finished database of the earlier netlist (``route-1`` RTL, routed again with the flow of ``dfa2230``), with parasitics from the sign-off run on that database. That database misses setup at the slow corner by 1.21 ns (``u_core.u_interpolator/column_b[12]``, an xor2_1 driving 0.30 pF of wire) and hold at the fast corner only at the record outputs.

The first attempt stopped in detailed routing with DRT-1010 (non-orthogonal wire) on 63 nets. The routed database holds no non-orthogonal segment, but 2,828 nets end in a truncated point (an extension of zero) at off-grid pins: 2,776 at the SRAM pins, the rest at the sensor, the pads and a few clock nets. A router session started from the database turns some of these ends into diagonal segments. The stage now routes again every net with such an end whenever it routes at all, and it stops on router markers after the round (FLW 602), on unrouted nets (FLW 601) and on more antenna violations than before the round (FLW 603). These three stops have not yet been seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (SRAM nets only)
     - run 2 (every truncated end)
   * - nets routed again
     - 3,172
     - 3,214
   * - DRT-1010
     - none
     - none
   * - first detailed route
     - 0 markers, about 30 minutes
     - 0 markers, about 30 minutes
   * - antennas after it
     - 23, cleared by 42 diodes
     - 23, cleared by diodes
   * - end
     - stopped after 30 minutes in the reroute after the diodes
     - stopped after 54 minutes, 1,619 markers after iteration 0 of that reroute

Setup repair in the round reached -0.50 ns before routing. The session holds both corners, so its hold repair spent 69 buffers on the record outputs, whose hold relation mixes the corners in the forwarded clock's latency; sign-off, one corner at a time, does not see those misses. No round ran to the end, so there is no timing after a round. About 6 minutes of each detailed route is pin access, and each antenna round repeats the whole call, so a round takes 45 minutes or more. The stage is therefore not part of this sign-off run, which judges the finished database (``SIGNOFF_STAGE=final``).

A second round (``eco-2``) on the routed database of ``route-2`` repaired design rules and setup in the session (73 buffers and 7 resized cells for 34 slew, 38 fanout and 46 capacitance violations, then 23 cells resized and pins swapped, setup +0.059 ns at the slow corner on the session's own extraction), with hold repair off. It marked 103 cells new or resized and 3,042 nets to route again, the truncated ends included. The first iteration of detailed routing then ended with 521,352 markers, mostly shorts on Metal3 and Metal4 and Metal2 minimum area, so the router did not keep the unchanged wires in place. The round was stopped there, after 20 minutes, and the sign-off run judges the finished database.
