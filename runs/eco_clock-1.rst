eco_clock-1: three registers moved off branch nets of the clock tree
====================================================================

``flow/eco_clock.tcl`` on the database of ``eco-7``, in ``make signoff`` at commit ``a2ea479`` (twelve threads, 621 s). ``signoff-7`` failed only on the clock slew of ``u_interpolator/held_4[31]`` (199 ps against 150 ps at the typical corner). The tree builder had hung that register, and two others, on branch nets whose other loads are six ``buf_16`` leaf buffers. The stage moves each to the output of the nearest leaf buffer on its net, which also gives it the same buffer depth as its neighbours::

    eco_clock: u_core.u_interpolator/held_4\[31\]$_DFF_PN0_ moved from clknet_4_0__leaf_clk_tap_south_west_net to clknet_leaf_94_clk_tap_south_west_net (146 um away)
    eco_clock: u_core.u_interpolator/sum_sx\[6\]$_DFFE_PN0P_ moved from clknet_4_1__leaf_clk_tap_south_west_net to clknet_leaf_88_clk_tap_south_west_net (40 um away)
    eco_clock: u_core.u_interpolator/operand_3b\[15\]$_DFFE_PN0P_ moved from clknet_4_2__leaf_clk_tap_south_west_net to clknet_leaf_1_clk_tap_south_west_net (64 um away)
    eco_clock: 3 registers moved, 2834 nets to route again

No cell is added or moved, so the fill stays. Besides the six changed clock nets, the nets with a truncated end at an off-grid macro or pad pin are routed again, as in every repair round, because a new router session misreads those ends (DRT-1010). Detailed routing took 5 minutes to 0 markers with 0 antenna violations. On the stage's own extraction setup is +0.26 ns and hold +0.08 ns (``eco-7``: +0.29 ns and +0.08 ns). The stage stops with an error when it finds no register on a branch net, and on any router marker or antenna violation.
