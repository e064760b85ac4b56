place-5: registered products in the interpolator, parallel divider steps
========================================================================

Flow through global placement at commit ``7ffb5da``. The interpolator registers every product of its four shared multipliers before the saturation of t, gxs and gys and before the sums, so the dependent products move to the third and fourth cycle of each channel (latency 13). Its multipliers and the solver's 18 x 18 multiplier take signed operands in place of unsigned arrays with corrections, and each divider forms r - d, 2r + q - d and 2r + q - 3d at once. Synthesis gives 45,472 cells and 650,272 um2 of cells. The floorplan script still rounded the core side up, so the core grew to 1,935.36 um and starting utilization fell to 50.6%, which the floorplan check rejects (it allows one point around 52%).

.. list-table::
   :header-rows: 1

   * - figure
     - place-4
     - place-5
   * - setup WNS, clk paths
     - -1.532 ns
     - -0.344 ns
   * - setup WNS, all groups
     - -1.532 ns
     - -0.987 ns (record output ports, ideal clocks)
   * - setup TNS
     - -49.5 ns
     - -6.2 ns
   * - hold WNS (before any hold repair)
     - -0.713 ns
     - -0.703 ns

Failing endpoints by register, worst first: the solver's quotient registers (-0.344 ns), its divider remainders (-0.118 ns) and two of its operand registers. The interpolator has none. The record output ports miss because the forwarded clock is ideal before the tree and its path through the divider is not counted, while the data path carries its pad.
