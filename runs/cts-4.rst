cts-4: forwarded clock, divider clock and estimates taken from the sign-off database
===================================================================================

Synthesis, placement (``place-7``) and the clock tree at commit ``7b69796``. The changes come from reading the sign-off run ``signoff-1`` and its database, each by its own report.

The record outputs missed hold at the slow corner by 0.41 ns, and ``evt_out_clk`` missed its tester budget in shift and capture by 0.80 ns. The full clock path of the forwarded clock showed two causes::

    1    0.064    0.275    1.003    5.258 v u_pad_clk/p2c (sg13g2_IOPadIn)
    1    0.200    1.263    1.005    9.383 ^ u_core.u_record_out.u_evt_out_clk_buf/X (sg13g2_buf_1)
    2   10.000    3.749    5.416   14.798 ^ u_pad_evt_out_clk/pad (sg13g2_IOPadOut16mA)

The clk pad's falling edge takes 1.00 ns against 0.17 ns for its rising edge, so the falling-edge divider, hung on a tap like any register, took its clock 0.9 ns after the rising-edge registers (the 1.14 ns skew of ``check-clock``). The RTL's kept buf_1 drove 0.20 pF of wire to the pad, so the pad saw a 1.26 ns slew and took 5.4 ns. The placement script now upsizes the kept buffer to buf_16, and the tree script hangs the divider's clock inverter on the feed of the nearest arm node, where the balance treats it as a group of its own with its rising edge taken from the falling edge of clk.

The slow corner's setup misses after extraction sat on nets that the estimate had made too light. Over every net above 20 fF of the signoff-1 database, the extracted slow wire capacitance was 1.23 times the placement estimate (median about 1.2, a tail up to 4.8 on detoured nets). The tree and routing stages now raise the slow corner's layer and wire capacitance by 1.25 (``read_estimate_rc`` in ``flow/settings.tcl``). Placement keeps the kit's figures, so its timing stays comparable with the placement target.

The tree builder left the root buffer of SRAM 7's capture clock at 16 loads (SRAM 3 in ``signoff-1``), over the Liberty limit of 8. Loads beyond the limit now go to copies of the buffer. The rtl check could not pair 96 count registers of the context store, because synthesis named the words of the unpacked array differently from the RTL. The array is now packed, which gives the registers the same bit names in both (``counts[0]`` to ``counts[255]``); the ten bench runs pass on the changed RTL (``signoff run --only lock,design,bench``, 128 cycles per event).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - this run
   * - placement, clk setup WNS at the slow corner
     - -0.226 ns (``place-6``)
     - -0.201 ns
   * - placement, record outputs with the forwarded clock ideal
     - -0.734 ns
     - -0.721 ns
   * - tree stage setup WNS before and after repair (slow estimates scaled)
     - +0.08 ns after repair, unscaled (``cts-3``)
     - -1.33 ns, -0.02 ns
   * - hold buffers, func and shift repair
     - 32 in shift
     - 1,160 in func (SRAM data and address pins), 26 in shift
   * - delay cells of the balance
     -
     - 35, the divider's group within 0.094 ns of the latest
   * - record outputs at the slow corner, one corner loaded (``flow/record_timing.tcl``)
     - hold -1.02 ns, setup +6.86 ns (signoff-1 database, same estimate)
     - hold +1.75 ns, setup +4.23 ns
   * - record outputs at the fast corner
     - hold +1.14 ns, setup +5.85 ns
     - hold +2.21 ns, setup +4.82 ns
   * - ``check-clock`` on the tree database, slow corner
     - skew 1.14 ns routed (``signoff-1``)
     - met, insertion 2.91 ns, skew 0.30 ns (typical 0.28, fast 0.32)

The record-output figures of the tree stage come from placement estimates and are judged again on the routed database by the sign-off run. The flow's two-corner sessions no longer repair hold at the record outputs, where a mixed-corner forwarded clock showed misses of -4.7 ns that no single corner has.
