grade-3: interpolator pipeline registers beside their input logic
=================================================================

What was run
------------

``make eco_clock-gds`` on the flow of ``grade-2`` (commit ``aefacb0``), in a separate work tree and build folder at twelve threads, stopped during detailed routing once its global-route reading was known; then the flow with the change below from placement to the tree, judged the same way as ``grade-2``.

The miss at global route
------------------------

At global route the flow's setup repair (two corners in one session, the global router's parasitics) ended at -0.335 ns on ``u_interpolator/held_4[31]``, and after the second electrical repair and legalization the stage read -1.00 ns. The database written at that point (``mangabey_global.odb``), timed with the placement estimate at the slow corner, gave:

- ``held_4[29]`` -0.66, ``held_4[26]`` -0.57, ``held_4[27]`` -0.39, ``held_4[30]`` -0.12, ``held_4[25]`` -0.07, ``held_4[28]`` -0.03 ns; every other endpoint +0.24 ns or better.
- The ``held_4[29]`` path ends in ``sg13g2_xor2_1`` (``_18878_``) driving 0.104 pF of wire (1.11 ns) and a repair buffer beside the register (0.53 ns): the register sat 300 to 600 um from the gate that computes it (at y = 525 um against 835 um), next to the accumulators that read it.
- Paths out of the ``held_4`` registers had +1.17 ns; paths into ``operand_4a`` and ``operand_4b``, which start the failing paths, +2.2 ns.

Change and reading
------------------

``flow/place.tcl`` now puts each register that ``place_driver_patterns`` names (``u_core.u_interpolator/held_4*``, 32 registers) beside the driver of its data input after global placement, as it does with the read registers beside their SRAM pins; the legalizer then places them, and the repairs buffer the longer nets they drive, which have the slack. No clock arrives earlier or later than before.

- Placed: -0.318 ns with the forwarded clock counted, as in ``grade-2`` (the worst placed path is in the solver), TNS -2.83 against -3.40 ns.
- Tree stage: setup +0.03 ns and hold +0.04 ns in the flow's two-corner session, against -0.16 and +0.04 ns in ``grade-2``; 3 rebuffer chains and 70 buffers removed. The same figures came out at three and at twelve threads.
