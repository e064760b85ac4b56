place-9: placement of the mended ring RTL, and the setup repair's pass bound
============================================================================

``make build/flow/eco_clock/mangabey.gds`` from an empty build folder at ``1de3c7f`` (RTL of the ring and FIFO mends, new sensor LEF), stopped after placement, then the placement stage alone at ``47a5856``. Synthesis gives 45,575 cells (45,592 at ``c34c836``). The stage ran at its pinned 8 threads, beside another build on other cores, in 109 s.

A crash with the first form of the mend
---------------------------------------

The first form of the ring mend, with the ``REG_WRITE CONTROL = 1`` decode written out again in the command toggle's branch, synthesized to 45,563 cells. On that netlist ``repair_timing`` aborted in its first pass in each of four runs, one of them with one thread::

    stl_vector.h:1130: ... operator[] ... [with _Tp = sta::Delay ...]: Assertion '__n < this->size()' failed.
     6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    10# rsz::RepairSetup::repairSetup_Legacy(float, int, int, int, bool, int&, float, float&, char)

Each mend alone (the ring one with the FIFO of ``c34c836``, and the reverse) placed without a fault. The committed form declares the decode once and uses it in the three registers that need it. The function is the same (locked bench 15 of 15, ring unit bench), the netlist differs (45,575 cells), and it places. The fault is the tool's. It was not reduced further, and it may return with another netlist.

The pass bound
--------------

The stage's setup repair is bounded to the worst path and, until ``47a5856``, to 100 passes. On this netlist it reached that bound still improving, and the placed slack missed the placement target of 5% of the 7.69 ns period (``ci-place-timing``). Two trial stages on a copy of the same power-grid database gave the new bound:

.. list-table::
   :header-rows: 1

   * - bound
     - passes run
     - repair's final WNS (ns)
     - stage report WNS / TNS (ns)
     - ``ci-place-timing`` (target -0.385 ns)
   * - 100
     - 100
     - -0.672
     - -0.672 / -7.342
     - fail
   * - 300
     - 300
     - -0.244
     - -0.247 / -2.441
     -
   * - 1000 (committed)
     - 393, stops by itself
     - -0.164
     - -0.203 / -0.658
     - pass, -0.203 ns

With 100 passes the worst path was the solver's ``product[32]`` multiply, through an ``xor2_1`` and a ``nand2_1`` with a fanout of 8 each and 0.74 ns and 0.60 ns of slew. The longer repair sizes them up. The committed stage gives::

    setup WNS -0.203 ns, TNS -0.658 ns
    hold WNS -0.706 ns, TNS -353.315 ns
    placed setup, forwarded clock propagated: record outputs 1.470 ns, design -0.203 ns
    PASS placed setup slack -0.203 ns, with the forwarded clock counted, against the target of -0.385 ns

The first global routing pass of the stage's probe has 20,208 overflow, where ``c34c836``'s placement had 19,244. Both are the probe's first pass; the route stage then decides.
