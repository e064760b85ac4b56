eco_clock-2: registers on branch nets get a leaf within the fanout limit
=======================================================================

``flow/eco_clock.tcl`` at commit ``c540e1d`` on the database of ``eco-7``, run by ``make eco_clock`` on twelve threads (490 s). ``signoff-8`` failed ``electrical`` on fanout: ``eco_clock-1`` had moved two registers onto leaf buffers that already drove 8 clock pins, the Liberty fanout limit. A query of the database of ``eco-7`` showed that every leaf buffer on the two branch nets concerned drives 8 clock pins, and that on the third branch the nearest leaf drives 3. The stage now counts the loads of the nearest leaf buffer: below the limit, the register moves to it as before; at the limit, the register gets a leaf buffer of its own, of the same cell (``sg13g2_buf_16``), placed beside it by ``insert_buffer`` and legalized with every other cell locked, and the fill is placed again after routing::

    eco_clock: u_core.u_interpolator/held_4\[31\]$_DFF_PN0_ on clknet_4_0__leaf_clk_tap_south_west_net gets its own leaf u_core.u_interpolator/eco_clock_leaf_07541 (sg13g2_buf_16; the nearest leaf clkbuf_leaf_94_clk_tap_south_west_net, 146 um away, has 8 loads)
    eco_clock: u_core.u_interpolator/sum_sx\[6\]$_DFFE_PN0P_ on clknet_4_1__leaf_clk_tap_south_west_net gets its own leaf u_core.u_interpolator/eco_clock_leaf_17542 (sg13g2_buf_16; the nearest leaf clkbuf_leaf_88_clk_tap_south_west_net, 40 um away, has 8 loads)
    eco_clock: u_core.u_interpolator/operand_3b\[15\]$_DFFE_PN0P_ moved from clknet_4_2__leaf_clk_tap_south_west_net to clknet_leaf_1_clk_tap_south_west_net (64 um away, 3 loads before)
    eco_clock: 1 registers moved to a leaf, 2 given a leaf of their own, 2834 nets to route again

The legalizer moved the two new buffers by at most 2.6 um. Each branch net keeps its count of loads, since a buffer takes the place of the register. The stage now stops with an error when a clock net that it touched drives more clock pins than the limit. Detailed routing ended with 0 markers and 0 antenna violations. On the stage's own extraction setup is +0.29 ns (slow) and hold +0.08 ns (fast); ``eco_clock-1`` gave +0.26 ns and +0.08 ns. The whole sign-off on this database is ``signoff-9``.

The first try of this change stopped with the stage's own error FLW-0706: ``insert_buffer`` puts the instance under the register's module and adds a number to the name that it is given, so a look-up by the given name found nothing. The stage now finds the new buffer as the driver of the register's clock pin.
