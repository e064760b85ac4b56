grade-2: the flow aimed at 130 MHz, judged at placement and after the clock tree
===============================================================================

What was run
------------

The flow from synthesis to the clock tree, in a separate work tree and build folder (``make cts``, twelve threads for the tree stage, eight for placement), each time with the changes below, and the placed and tree databases timed against ``constraints/mangabey_func_130.sdc`` at the slow corner: ``scripts/place_record_timing.tcl`` for the placed target (the forwarded clock's path counted, target 5% of 7.69 ns, -0.38 ns) and the flow's own reports for the tree. The baseline is the placed database of ``route-7`` (the flow of ``release-1``), read the same way.

Steps and readings
------------------

.. list-table::
   :header-rows: 1

   * - step
     - change
     - reading
   * - baseline
     - placed database of the 117.5 MHz flow, timed at 7.69 ns
     - placed -1.087 ns; endpoints below -0.2 ns: 156 SRAM read, 141 interpolator, 126 interpolator to solver, 109 solver, 43 step scheduler to context store
   * - a
     - the flow's SDC is the 130 MHz one (synthesis at 7,690 ps gave the same netlist, byte for byte); each SRAM's 64 read registers go beside their data-out pins after global placement (``flow/place.tcl``); the SRAM clock pins balanced 0.25 ns ahead of the registers (``cts_sram_advance``)
     - placed -0.539 ns; no SRAM read endpoint below -0.2 ns; read registers a median of 20 um and at most 35 um from their pins after the tree (217 um and 1.1 mm in ``release-1``)
   * - b
     - the record outputs, which read about 2 ns short with the ideal forwarded clock, left out of the placement repair, which had spent all its 20 passes on them; 100 passes (19 s)
     - placed -0.318 ns: the placed target of -0.38 ns is met
   * - c
     - tree stage as it was
     - after the setup repair -1.18 ns at the record outputs (both corners mix the forwarded clock's latency in one session) and, after hold repair, -1.32 ns on ``u_divider_x.divisor_3[7]`` behind 51 ``rebuffer`` cells of ``sg13g2_buf_1`` in a row
   * - d
     - record outputs out of the tree's repairs too (``flow/record_timing.tcl`` judges them one corner at a time, as on the routed database); chains of four or more one-load ``rebuffer`` cells removed after each setup repair and the repair run again without new buffers (``remove_rebuffer_chains`` in ``flow/settings.tcl``, also used by ``flow/route.tcl`` and ``flow/eco.tcl``); after hold repair and legalization one more setup repair by sizing alone
     - tree stage: 6 chains and 103 buffers removed; setup -0.16 ns and hold +0.04 ns in the flow's two-corner session (the 117.5 MHz flow ended its tree stage at -0.09 ns against 8.51 ns); record outputs +1.40 ns setup and +0.80 ns hold at the slow corner, +1.79 and +2.22 ns at the fast one; area 2,102,767 um2 (58%) against 2,107,508 um2
