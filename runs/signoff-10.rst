signoff-10: one make signoff run at one commit from an empty build folder
=========================================================================

``make signoff`` at commit ``593a687`` in a fresh clone of the repository, with ``build/`` linked to an empty folder, on cores 0 to 11 (``taskset -c 0-11``; the flow's thread counts are fixed at twelve), from 16:36 to about 19:38 (3 hours), beside a CI run on cores 12 to 14. Every stage was built from that commit's files::

    synth took 37 s
    place took 82 s
    cts took 131 s
    route took 3608 s
    finish took 67 s
    eco took 1740 s
    eco_clock took 552 s
    gds took 1362 s
    PASS  lvs          26 of 26 items passed, 1987 s
    PASS  drc          3 of 3 items passed, 2471 s
    SIGNOFF PASS mangabey: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``lock`` check is not applicable in a clone outside the project's own folder, since the locked files it compares against are not beside it there. It passed in ``signoff-9`` and ``release-1``, and CI judges it. The other 28 checks passed, and the figures of the report equal those of ``signoff-9`` except the RTL simulation's run time (14.5 s against 13.9 s). The clone's ``runs/signoff.csv``, written by ``--record``, equals the committed one.

The databases of routing, finishing, the repair round and the clock ECO have the same SHA-256 as those of the earlier build that ``signoff-9`` judged (``route-7``, ``eco-7``, ``eco_clock-2``): for instance ``865e8b29441f6311`` after routing and ``bbd576402748`` after the clock ECO. The GDS has the same length (148,425,800 bytes) and differs only inside its BGNLIB record and 287 BGNSTR records, which hold the date stamps. So the stages repeat exactly at twelve threads, and ``release-1`` judged this same database.

The own checks passed in the same run:

- Scan shift on the placed and routed netlists (341 s and 382 s), 5,579 capture bits equal and 512 SRAM read flops masked.
- Four-state.
- Clock insertion and skew within 3.5 and 0.6 ns at every corner.
- Current density at worst 22.0% of the DC limit.
- Routing layers on Metal2 to Metal5.
- No stranded diode.

``make views`` then wrote the hand-off views.
