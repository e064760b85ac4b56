cts-3: clock tree on the registered-product netlist, test clocks from the trunk
===============================================================================

Clock tree and repair at commit ``d2f023e`` on the placement of ``place-6``. The tree script is that of ``cts-2`` with two changes taken from the sign-off run on the earlier routed database (``route-1`` netlist, run folder not kept), which showed shift and capture hold misses up to -1.38 ns and a port skew of 1.57 ns in test mode::

    fail hold/shift/slow_1p08V_125C: -1.3797 ns, u_core.g_sram[4].u_sram/read_data[6] to u_core.u_ring_ctrl.data[14]/SCD; 262 of 18421 endpoints miss
    fail port_skew/shift/slow_1p08V_125C/clk: 1.5724 ns (at most 1.2), u_core.u_ring_ctrl.data[41]/CLK at 3.647, mean 2.075

In test mode the event input and ring trees hang below the test clock muxes. These were fed from a leaf of the north-west tap through a mux2_1 that drove 0.22 pF with a 1.4 ns slew, so the ring registers were clocked 2 ns after the core registers. The muxes are now mux2_2 fed from the trunk center. The func constraints hold scan_en and test_mode low, so no scan hop was ever repaired, and a new step repairs hold with the shift constraints after the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-2 (earlier netlist)
     - cts-3
   * - rising-edge sinks, insertion and skew (slow)
     - 2.775 ns, 0.214 ns
     - 2.844 ns, 0.246 ns
   * - falling-edge divider insertion (slow)
     - 3.668 ns
     - 3.692 ns
   * - balance delay cells
     -
     - 34
   * - func setup WNS after repair
     - -0.78 ns
     - +0.08 ns
   * - shift hold WNS before and after its repair
     -
     - -0.071 ns, +0.05 ns (32 buffers)
   * - design area, utilization
     -
     - 2,105,912 um2, 58%

The clock check (``make check-clock``) still misses at every corner for the falling-edge divider alone::

    corner slow: missed, insertion 3.692 ns at u_core.u_record_out.divider/CLK, skew 1.094 ns down to 2.599, 5250 sinks (8 SRAM), rising-edge sinks alone 2.844 ns and 0.246 ns

Moving the divider's clock up the tree would pass the check but takes the same time from the setup margin of the record outputs, which the forwarded clock times, so it was left. The func hold figure of the session (-4.72 ns at the record outputs) mixes the corners in the forwarded clock's latency and is judged by the sign-off run, one corner at a time.
