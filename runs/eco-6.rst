eco-6: third repair round, extracted violators buffered first
=============================================================

``flow/eco3.tcl`` (which sources ``flow/eco_targets.tcl`` and ``flow/eco.tcl``) at commit ``0ea0cca`` on the database of ``eco-5``, with the parasitics that ``eco-5`` extracted after writing it, by ``make eco3``: eight threads on cores 0 to 7, 1,456 s.

.. image:: eco-6.png
   :width: 600

Picture of ``build/flow/eco3/mangabey.def``, drawn by ``flow/picture.py``.

Why
---

``signoff-5`` left 3 pins at the slow corner: the two-pin net of ``u_interpolator/_25421_`` (``xnor2_1``) at 2.88 ns against the 2.51 ns slew limit, and the ``table_addr[4]`` register output at 651 fF against 600 fF. Both misses were already in the session's own extraction before the second round (``build/flow/eco2/electrical_before.rpt`` has the capacitance pin), and that round's electrical repair found 9 slew and 18 capacitance misses yet left these two. ``repair_design`` estimates each net again from its placement before judging it, so a net whose global route goes far round the SRAM rows shows no miss to it. A probe on the database of ``eco-5`` with its extraction (``report_check_types -max_count 60``) found only these three core pins over a limit; the next worst slew was 2.36 ns.

What the round does
-------------------

Before the round's first electrical repair, and after incremental global routing has started, each core cell that drives a net with a slew or capacitance violation in the extraction read at the time gets an ``sg13g2_buf_4`` beside it (``flow/eco_targets.tcl``). The buffer then drives the whole net. Pins of pads and macros are left alone; the session reports the 13 pads with board loads, and the sign-off command judges those by its macro pin entries. The rest of the round is that of ``eco-5``, with up to six antenna rounds in place of four::

    eco: sg13g2_buf_4 at (1566.24, 1706.67) after u_core.u_interpolator/_25421_/Y, on net u_core.u_interpolator/_00688_
    eco: sg13g2_buf_4 at (1632.48, 1185.03) after u_core.table_addr\[4\]$_DFFE_PN0P_/Q, on net u_core.table_addr\[4\]
    eco: 2 extracted violators' nets buffered

The electrical repair then found 1 slew, 6 fanout and 11 capacitance misses on its estimates (pads with board loads among them): 10 buffers in 17 nets and 5 cells resized. Setup repair found 2 endpoints inside the 0.3 ns margin (WNS +0.021 ns) and sized up 3 cells, with one pin swap, to +0.30 ns in the session. The freed repair of ``scan_en`` and ``test_mode`` changed nothing, and there was no hold miss. In all, 14 new or resized cells, the largest legalizer move 93.4 um, and 2,854 nets routed again. The detailed route went from 1,958 markers to 0 in four passes. One antenna round (4 nets, 11 diodes) ended at 0 violations, with 0 router markers.

Result
------

After the round, the session's own extraction reads setup +0.29 ns and hold +0.07 ns, with no negative slack. No core pin misses the slew or capacitance limit. The fanout counts of 9 to 16 on three buffers stay, since the session counts antenna diodes as loads, and the sign-off command does not. The two new buffers stand beside their drivers, at (1632.48, 1190.70) and (1557.12, 1708.56).

``signoff run signoff/mangabey.toml -D stage=eco3 --only slack,electrical -j 6 --out build/signoff/eco3-pre`` (``signoff-6a``, 151 s, not recorded) on this database passed slack 63 of 63 items (setup +0.291 ns, hold +0.066 ns). Electrical passed 28 of its 29 items. The one failed item was the pending row for electrical, which had nothing left to hold::

    fail pending/*: nothing fails under the pending row mangabey:electrical: remove the row

The row was removed.

The long nets of the round's buffers, traced
--------------------------------------------

``eco-5`` left open what the round's buffers with pins 1.5 to 1.9 mm apart feed. On this database, ``net7649`` and ``net7650`` each have one logic load, a ``buf_2`` within 10 um of its driver near (1430, 1530) um. The other loads are antenna diodes (``sg13g2_antennanp``) at x = 826 to 880 um, 600 um away. The same holds one level up, on the nets ``net2664`` and ``net2660`` from the ``max_cap`` buffers. The diodes were placed by an earlier antenna repair along the old route of the net, and a later repair that split the net kept them on it, so the new net is routed out to them. The span is made of diodes, not logic, and the sign-off electrical check passes on these nets. Removing such diodes before a round routes again was not tried. (``NET_PINS_NETS="net7649 net7650" openroad -no_init -exit scripts/net_pins.tcl`` on ``build/flow/eco3/mangabey.odb``, which lists the pins of a net and those of its driver's input net.)
