grade-5: useful skew on the held_4 registers, within the skew cap
================================================================

What was run
------------

The clock ECO stage of ``a88a695`` (``flow/eco_clock.tcl``) on the repair round's database of ``grade-4``, at three threads on cores 12 to 14, into a scratch folder, with ``eco_clock_skew_patterns`` set to ``u_core.u_interpolator/held_4*`` and ``eco_clock_skew_cell`` to ``sg13g2_dlygate4sd1_1`` by a wrapper script (not committed; the committed settings name no register). Then ``scripts/check_clock.tcl`` with the 130 MHz SDC on its database. Nothing of this run went into the signed-off database.

Change
------

The 32 ``held_4`` registers sit on 8 leaf nets. Each leaf got one ``sg13g2_dlygate4sd1_1`` ahead of the ``held_4`` clock pins on it, placed at their centre, legalized with every other cell locked and routed with the clock nets it touched: 0 router markers, 0 antenna violations.

Readings
--------

- The ``held_4`` registers' clock arrives at up to 1.946 ns at the slow corner, 0.29 ns later than before (1.656 ns).
- Setup (the stage's extracted two-corner report, 130 MHz SDC): -0.27 ns at ``held_4[30]``, then -0.20, -0.09, -0.08 and -0.02 ns; before the change -0.60 ns.
- Hold at the fast corner: -0.04 ns on the scan inputs (``SCD``) of ``held_4[22]``, ``[25]``, ``[26]`` and ``[27]``, which take the previous flop of their scan chain; they had 0.16 to 0.17 ns before.
- Clock check: skew 0.493 ns at the slow corner (cap 0.6 ns), 0.424 typical, 0.381 fast; insertion at most 1.946 ns.

So the skew cap leaves about 0.1 ns more delay for these registers, which would end near -0.17 ns, and the delay already spends the scan-shift hold margin of their chain inputs. Useful skew on the capture side cannot close the 0.6 ns of the multiply into ``held_4``.
