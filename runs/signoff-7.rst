signoff-7: whole sign-off on the one repair round, from an empty build folder
============================================================================

``make signoff`` at commit ``44f1bdb``: ``route-7`` (built by the same command at ``4c8f645`` from an empty build folder, with the same files for those stages), ``eco-7``, the GDS of ``eco`` (1,315 s on one core), then ``signoff run signoff/mangabey.toml -D stage=eco -j 12 --record`` (signoff 1.6d, 2,168 s, DRC the longest check) and ``make checks``. The first start of the same command, at ``39d53ad``, stopped in the repair round (``runs/eco-7.rst``).

::

    FAIL  clocks       18 of 21 items passed, 320 s
            fail slew/func/typ_1p20V_25C: 199.01 ps (at most 150), u_core.u_interpolator/held_4[31]$_DFF_PN0_/CLK; 1 of 6092 pins over
    figures: ... cell_area_um2=8.8129e+05 wire_length_um=3.1138e+06 power_mw=63.992 period_ns=8.51 setup_slack_ns=0.28537 hold_slack_ns=0.047978 ...
    SIGNOFF FAIL mangabey (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: slack (63 items, setup +0.285 ns and hold +0.048 ns in every mode and at every corner), electrical (28 items, worst fanout 5 of 8), routing (0 opens, shorts or rule violations), antenna, DRC (591 rules with density), LVS (26 items), IR drop 0.47% on VDD and 0.35% on VSS (``signoff-6``: 0.30% and 0.24%, with twice as many TopMetal1 straps), power 63.99 mW at the typical corner on the workload run, mutants 93.3% and 95.0%, coverage 100% of lines and branches, and both goals (128 cycles per event, die 6,921,530 um2). The own checks all passed on ``eco``: scan shift on the placed and routed netlists (231 s and 264 s) with 5,579 capture bits equal and 512 SRAM read flops masked, four-state, clock insertion 1.920 ns and skew 0.261 ns at the slow corner, current density 22.3% of the DC limit, routing layers (and the bad input caught, 1,694 nets), and no stranded diode.

The clock pin that failed belongs to one of three registers that the tree builder hung on a branch net among six ``buf_16`` leaf buffers. The branch net's driver stands 280 um from its loads, and this register lies another 150 um beyond them, so its clock pin sees the whole wire and one buffer less than its neighbours. The stage ``eco_clock`` (``flow/eco_clock.tcl``) moves each such register to the output of the nearest leaf buffer on its net and routes only the changed nets again; ``signoff-8`` judges it.
