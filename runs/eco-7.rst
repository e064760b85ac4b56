eco-7: the one repair round on the routed database of route-7
=============================================================

``flow/eco.tcl`` on the finished database of ``route-7``, inside the same ``make signoff`` at commit ``44f1bdb`` (twelve threads, 1,675 s). The round now does in one pass what ``eco-4`` to ``eco-6`` did in three: the nets that it changes are estimated from their placement under the extraction of the finishing stage, each core cell that drives an extracted slew or capacitance violator gets a buffer first, and the antenna diodes of every repaired net are taken off before routing again.

.. list-table::
   :header-rows: 1

   * - figure
     - before the round (finishing stage)
     - after the round (own extraction)
   * - setup, slow corner
     - +0.03 ns
     - +0.29 ns
   * - hold
     - -2.14 ns at the record outputs only, where the session mixes the corners
     - +0.08 ns
   * - antenna violations
     - 1
     - 0
   * - router markers
     -
     - 0

The round buffered one extracted violator (an interpolator ``xnor`` output), put the delay cell ahead of the ring reset synchronizer, repaired 51 nets for slew and capacitance with 82 buffers, sized 49 cells for setup to the 0.3 ns margin and added one hold buffer: 131 new or resized cells, and 3,016 nets routed again. It took 253 antenna diodes off 201 repaired nets. Two antenna rounds (42 and 3 nets) then placed the diodes the new routes needed, and the loose diodes were deleted after the last round. ``make check-stranded-diodes`` on the result finds 335 diodes on 171 nets and no net with a diode over 100 um beyond its farthest logic load (``eco-6`` had 29 such nets).

First try
---------

The first run of the round, at ``39d53ad``, deleted the diodes at once. Its first antenna round then crashed in ``repair_antennas`` (segmentation fault in ``dbInst::getBBox`` under ``RepairAntennas::setDiodeLoc``), and the same script on the database of ``route-5`` crashed at the same point. Since ``44f1bdb`` the diodes are only disconnected there and deleted after the last antenna round.

The flow's own electrical report still lists the 13 output pads with board loads, which the sign-off judges by their delay tables, and seven fanout buffers whose fanout counts antenna diodes as loads. The sign-off counts diodes as capacitance only.
