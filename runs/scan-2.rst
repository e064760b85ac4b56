scan-2: capture of the routed netlist judged against the placed one
====================================================================

``scripts/scan_shift_sim.sh`` on the placed database (``build/flow/place/mangabey.odb``) and on the routed database that sign-off judges (``build/flow/eco3/mangabey.odb``), both with the placed chain report, then ``scripts/scan_capture_compare.py`` on the two capture files. The two simulations ran side by side on four cores, 290 s for the placed netlist and 307 s for the routed one, and again as ``make -j2 check-scan`` on cores 8 to 14 (323 s and 360 s, the same result lines). The comparison takes under a second.

Why
---

The scan check ran on the placed netlist only and judged the capture edge by its unknown bits alone. A routed netlist whose capture took a wrong but known value passed it. The check could not read the routed netlist either, because hold repair puts delay cells (``sg13g2_dlygate4sd3_1``) on scan paths and the tracer followed only ``sg13g2_buf`` cells. On ``eco-6`` the tracer of the previous version stops at the first of them on every chain:

::

    error: chain 0: 0 scan successors after \u_core.g_sram[1].u_sram/write_data_q[14]$_DFF_P_:
    error: chain 1: 0 scan successors after u_pad_evt_in_data_1:
    error: 6092 scan flops on no chain, for example \alert_core$_DFF_PN0_

What changed
------------

The tracer follows buffers and delay cells, forward on the scan path and backward from a clock pin to the inverter of a falling-edge flop, and counts those cells per chain. A chain that does not reach its scan output fails the run with the flop where it stops. The testbench writes one line per unloaded flop (name, chain, bit, loaded value, captured value, and ``masked`` for the 512 flops that take SRAM read data) and a closing ``end`` line with the count. The comparison takes the placed capture as expected, because that netlist was written before the clock tree and the repairs. It requires the same flops at the same chain positions with the same loaded bits, and every unmasked bit equal and known. A missing or unfinished capture file, a failed or timed-out simulation, or a run without a verdict fails.

``check-scan`` now depends on ``check-scan-placed`` and ``check-scan-routed``, one per database, with the routed one taken from ``$(BUILD)/$(SIGNOFF_STAGE)/mangabey.odb``, and then runs the comparison. With ``make -j2`` the two simulations run side by side.

Result
------

::

    chain 0: 156 buffers and delay cells on the scan path
    chain 1: 260 buffers and delay cells on the scan path
    chain 2: 163 buffers and delay cells on the scan path
    chain 3: 192 buffers and delay cells on the scan path
    capture: 6091 bits unloaded, 3002 changed by the capture edge, 0 unknown
    PASS scan shift: 4 chains of 1522 to 1523 shifts, every bit through, no unknown after capture outside 0 SRAM read bits (307 s)
    PASS scan capture: 5579 flops equal to the expected capture and known, 512 SRAM read flops masked

The placed run gives the same shift and capture lines in 290 s, with 48, 96, 113 and 173 buffers on the four scan paths. Both netlists trace to the chains of the report (1,523 flops each, the falling-edge divider first on chain 0). The two capture files are identical, the masked SRAM read flops included.

.. list-table::
   :header-rows: 1

   * - netlist
     - before
     - after
   * - placed
     - shift and unknown check pass (285 s)
     - shift and unknown check pass, capture file written (290 s)
   * - routed (``eco-6``)
     - not run, and the chains do not trace
     - shift and unknown check pass (307 s), capture equal to the placed one in 5,579 unmasked bits

Planted fault
-------------

``SCAN_PLANT=tie`` with ``SCAN_EXPECTED`` set to the placed capture ties the D input of one flop in a copy of the routed netlist to the opposite of its expected capture. It picks the first flop whose expected capture differs from its loaded bit. The shift and unknown checks pass on it as they must, and the comparison fails on the flop (378 s):

::

    planted: D of u_core.u_context_store/g_context[2].counts[122]$_DFF_P_ tied to 1'b1, expected capture 0
    capture: 6091 bits unloaded, 3001 changed by the capture edge, 0 unknown
    PASS scan shift: 4 chains of 1522 to 1523 shifts, every bit through, no unknown after capture outside 0 SRAM read bits (378 s)
    capture: u_core.u_context_store/g_context[2].counts[122]$_DFF_P_ (chain 0 bit 1521, loaded 1) expected 0, got 1
    FAIL scan capture: 1 of 5579 bits differ, first u_core.u_context_store/g_context[2].counts[122]$_DFF_P_

A copy of the routed netlist in which one delay cell on chain 0 was turned into an inverter fails before simulation:

::

    FAIL scan shift: the chains do not trace (error: chain 0 does not trace: 0 scan successors after \u_core.u_context_store/g_context[0].counts[3]$_DFF_P_), see .../chains.log

Not checked
-----------

The SRAM read flops stay masked, although every one of them was known and equal in both runs. The falling-edge divider is not in the capture file, because it is observed at ``evt_out_clk`` during shift and not through the unload. Only one load pattern and one capture edge are simulated, without timing, so a fault that this pattern does not excite, or a timing fault in capture, passes. The placed capture is the reference, and a fault present in both netlists passes the comparison. The backward trace through the clock tree was not exercised, because the inverter still drives the divider's clock pin directly on ``eco-6``. The time-out and crash paths were checked by reading the script, not by a run. The make targets were checked with a dry run only.
