eco-5: second repair round, with an estimate for the nets it changes
====================================================================

``flow/eco2.tcl`` (which sources ``flow/eco.tcl``) at commit ``e18390c`` on the database of ``eco-4``, with the parasitics that ``eco-4`` extracted after writing it, by ``make build/flow/eco2/mangabey.odb``: eight threads on cores 0 to 7, 4,171 s.

.. image:: eco-5.png
   :width: 600

Picture of ``build/flow/eco2/mangabey.def``, drawn by ``flow/picture.py``.

The first round had no estimate for the nets it changed (EST-0027). Here the fitted placement estimate is made the source of parasitics once the fillers are out, and the extracted files are read again over it, so unchanged nets keep their extracted parasitics. Two starts stopped before any edit: one killed by hand 7 minutes in, while it still ran without the estimate, and one that set the estimate before the fillers were removed, where the first repair stopped with ``EST-0104 inconsistent parasitics state``.

The round's edits: 23 buffers in 28 nets and 9 cells resized by the electrical repair (9 slew, 8 fanout and 18 capacitance misses found, pads with board loads among them); setup repair found 13 endpoints inside the 0.3 ns margin, at a WNS of -0.027 ns after the electrical repair, and sized up 5 cells with one pin swap to +0.30 ns in the session; the freed repair of ``scan_en`` and ``test_mode`` changed nothing; no hold miss. 31 new or resized cells, 2,885 nets routed again. The detailed route started at 2,593 markers and ended at 0; antenna rounds of 13, 5, 2 and 1 nets ended at 0 violations, the last one in the fourth and last round the stage allows.

After the round the own extraction read setup +0.02 ns and hold +0.06 ns at the slow and fast corners respectively, with no negative slack. Two electrical misses stay in the session's report: the two-pin net of ``u_interpolator/_25421_`` (``xnor2_1``, no larger cell), whose global route is 1,062 um for pins 414 um apart, at 2.88 ns; and fanout counts of 9 to 16 on buffers this round added, where the session counts antenna diodes as loads. The round's own buffers still drive long nets: ``scripts/net_detours.tcl`` finds nets of the round with pins 1.5 to 1.9 mm apart (``net7649``, ``net7650``, wires of 2.37 and 2.44 mm); what they feed was not traced.

Sign-off on this database (signoff-5)
-------------------------------------

The whole sign-off ran on this database as ``signoff-5`` (``runs/signoff-5.rst``): setup +0.021 ns and hold +0.065 ns, met in every mode and at every corner, and 26 checks passed. Electrical keeps 2 slew pins (the ``_25421_`` net above) and 1 capacitance pin (``table_addr[4]``, 651 fF against 600 fF) at the slow corner. Routing keeps its ``tool:`` row.
