grade-4: the flow of grade-3 routed, repaired and clock-ECO'd
=============================================================

What was run
------------

``make eco_clock-gds`` at the flow of ``6d7232c`` (with the clock ECO stage of ``a88a695``, which only reports, instead of stopping, when no register sits on a branch net of the tree), in a separate work tree and build folder at twelve threads on cores 0 to 11, from the tree stage of ``grade-3``. Stage times: tree 273 s, routing 3,620 s, finishing 67 s, repair round 2,331 s, clock ECO 573 s, GDS about 23 minutes. ``make signoff`` and ``make signoff-130`` at ``a88a695`` then judged this database (``signoff-11`` and ``signoff130-1``).

Readings of the flow's own reports
----------------------------------

The stages time both corners in one session with the 130 MHz SDC; the record outputs are left to ``flow/record_timing.tcl``.

- Global route: after its repairs the stage read -0.82 ns (two-corner GR estimate), TNS -3.20 ns, hold +0.09 ns, no overflow; 2 rebuffer chains with 19 buffers removed. The same database with the placement estimate gave -0.09 ns at ``held_4[28]`` and +0.03 ns or better elsewhere.
- Detailed routing: 0 violations; record outputs +1.40 ns setup, +0.79 ns hold (slow) and +1.79 and +2.21 ns (fast).
- Finishing (extracted): setup -0.63 ns at ``held_4[30]``, the other failing endpoints all ``held_4``.
- Repair round: its repair read +0.26 ns before routing; extracted again afterwards, setup -0.60 ns (``held_4[26]``), TNS -4.09 ns, hold +0.01 ns (``g_sram[0]`` ``A_DIN[0]``, fast); 0 router markers, 0 antenna violations.
- Clock ECO: no register on a branch net of the tree; 0 router markers, 0 antenna violations; setup -0.60 ns and hold +0.01 ns, as before it.

What limits the grade
---------------------

On the clock ECO's database with its slow-corner SPEF and the 130 MHz SDC (one corner, as sign-off times it), setup is -0.596 ns and every failing endpoint is a ``held_4`` register, bits 21 to 31:

- ``held_4[26]`` -0.596, ``[30]`` -0.578, ``[24]`` -0.573, ``[28]`` -0.496, ``[25]`` -0.383, ``[23]`` -0.314, ``[29]`` -0.309, ``[22]`` -0.301, ``[27]`` -0.178, ``[21]`` -0.171, ``[31]`` -0.152 ns.
- The worst path is the 16-bit multiply ``product_4 = operand_4a * operand_4b`` in one cycle: 0.43 ns clock to output, 0.9 ns of fanout buffers on the operands, then about 25 gates (7.25 ns from clock to data in all), and it is captured 0.21 ns earlier than launched. No wire over 0.04 pF is left on it.
- The outputs of those registers keep 2.77 to 3.51 ns, and their hold margin is 0.52 to 0.99 ns in func and 0.16 to 0.44 ns in scan shift (fast corner).
- The twin multiply into ``held_3`` has +0.66 ns; the paths into ``operand_4a`` and ``operand_4b`` have +2.73 ns.
- Clock check on this database (``scripts/check_clock.tcl``, 130 MHz SDC): skew 0.440 ns at the slow corner (0.424 typical) against the 0.6 ns cap, the SRAM clock pins lowest at 1.453 ns and the ``held_4`` registers at 1.650 to 1.656 ns, so those registers may be clocked at most about 0.4 ns later before the cap is reached.

Everything else meets 7.69 ns here: the SRAM read paths, the solver, the ports and the record outputs.
