place-8: placed timing with the forwarded clock counted
=======================================================

``make ci-place-timing`` (``scripts/place_record_timing.tcl``) on the placed database of the current flow, which the rebuild of ``route-5`` made from the committed files and which gives the figures of ``place-7`` (``build/flow/place/summary.rpt``: setup WNS -0.721 ns, TNS -5.851 ns). 41 s for both sessions of the step.

Why
---

The placement stage judges every clock as ideal. The record outputs are timed against ``evt_out_clk`` at its pad, which the falling-edge divider, its buffer and the output pad drive from ``clk``. With ideal clocks that path counts for nothing, so in ``place-7`` the record outputs read -0.721 ns against the placement target of -0.43 ns, while every ``clk`` path met it (-0.201 ns). From the tree on, the sign-off run times the forwarded clock through that path, and the outputs meet (``signoff-2`` to ``signoff-5``).

What the script does
--------------------

It reads the placed database with the placement stage's own parasitics (the kit's wire figures, slow corner, one corner in the session) and the func constraints. It takes the worst setup slack once with ideal clocks, as the placement stage does. It then takes it again with only the two generated clocks of the forwarded path (``evt_out_clk_divided`` and ``evt_out_clk``) propagated. The core clock stays ideal, at the launching registers and at the divider alike. The capture side then counts the buffer after the divider, its placed wire and the pad into 10 pF. The divider's own clock-to-output delay is not counted (the clock source latency reads 0), which leaves this reading pessimistic by that delay. The step fails when a reading is missing, or when the design's worst slack with the forwarded clock counted is below the target. It is then run once with a target of 0 ns, which it must fail, and it does (FLW-0132).

Result
------

::

    placed setup, ideal clocks: record outputs -0.720 ns, design -0.721 ns
    placed setup, forwarded clock propagated: record outputs 3.330 ns, design -0.201 ns
    PASS placed setup slack -0.201 ns, with the forwarded clock counted, against the target of -0.430 ns
    place timing: a target of 0 ns failed on the slack as it must

The worst record output path (``evt_out_data[3]``) arrives at 5.731 ns, of which 4.898 ns is the output pad into 10 pF. The capture edge at the pad is at 16.814 ns, of which 4.049 ns is the same kind of pad on ``evt_out_clk``. The worst hold at the record outputs in this reading is +3.145 ns. With the forwarded clock counted, the placed design meets the placement target: its worst path is a ``clk`` path at -0.201 ns. The pending row ``place_timing`` was removed. The step runs in CI as ``ci-place-timing``.
