# Mangabey-POS

Mangabey-POS is a 16-channel gamma-camera event positioner on IHP SG13G2. It receives each event's 16 SiPM channel integrals on a source-synchronous byte bus, seeds the position at the centroid, refines it by maximum-likelihood Newton steps against per-channel response tables held in eight 512x64 SRAMs, and sends a 64-bit record (x, y, energy, tag, flags) on a forwarded-clock output bus. The core runs at 117.5 MHz and completes one event every 128 cycles (0.92 M events/s). A register ring on its own 10 MHz clock loads the tables, sets the step count and runs the on-chip temperature sensor, which is a black box with its own supply pads. The chip is one flat level, `mangabey`, with 48 pads.

![Routed layout](doc/layout.png)

The specification is in `doc/`: the interface (`doc/interface.rst`), the plan with the arithmetic, schedule, clocking, floorplan and budgets (`doc/plan.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`, listed in `runs/index.rst`.

**The design is not signed off.** The whole sign-off has run three times on the routed chip. The latest full run (`signoff-3`, design of `route-4`) ended SIGNOFF OPEN, 26 checks passed, open on routing (a `tool:` row), slack and electrical; each miss stands in `signoff/pending` with its figure. The figures below come from commit `a7ba017` (design of `route-4`) and the runs named beside them, unless a row names another. The RTL was frozen at `7ffb5da`; one later change, named by the sign-off `rtl` check, is in `7b69796`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 128 core cycles per event | 128.00 | testbench `+test=workload` |
| cells | about 32,000 | 45,574 after synthesis, 3 contexts | `signoff-3` |
| starting utilization | 52% | 52.2% | `place-7` |
| setup, slow corner, 5% OCV, placed | slack at least -0.43 ns at placement | -0.201 ns on clk paths; -0.721 ns at the record outputs, whose forwarded clock is ideal before the tree | `place-7` |
| setup, routed and extracted, every mode and corner | slack at least 0 | -1.41 ns in `func` at the slow corner (22 of 12,815 endpoints, TNS -11.19 ns), all behind step scheduler and table address nets that the router took around the SRAM rows; every other mode and corner met, the record outputs and the `evt_out_clk` port included | `signoff-3` |
| hold, routed and extracted, every mode and corner | slack at least 0 | hold met in every mode and corner; removal -0.09 ns from `rst_n` to the ring reset synchronizer in `shift` and `capture` at the slow corner (2 endpoints) | `signoff-3` |
| slew, capacitance and fanout | Liberty's limits | at the slow corner 29 pins over the slew limit (worst 4.40 ns against 2.51 ns) and 6 over the capacitance limit (worst 671 fF against 300 fF), on the same detoured nets; the `test_mode` net and the SRAM data outputs met; no fanout miss | `signoff-3` |
| routing | no overflow, no violation | 0 overflow, 0 detailed-route markers; no open or short | `route-4`, `signoff-3` |
| clock insertion from the `clk` pad | at most 3.5 ns | 1.92 ns at the falling-edge divider, 1.89 ns over rising-edge sinks (slow, routed and extracted) | `make check-clock` on `route-4` |
| clock skew | at most 0.6 ns | 0.26 ns (slow), 0.30 ns (typical and fast), the falling-edge divider counted | `make check-clock` on `route-4` |
| static IR drop | at most 3% per rail | 0.30% on the worst rail | `signoff-3` |
| power, sustained workload | | 63.75 mW (typical corner) | `signoff-3` |
| DRC, LVS, seal ring and fill | clean | DRC clean, density windows included; LVS clean (26 of 26); extra rule decks not run | `signoff-3` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | `signoff-3`, CI `ci-function` at `2a51efe` |
| RTL coverage | 90% of lines and branches | 100%, 100% | `signoff-3`, CI `ci-function` at `2a51efe` |

## Test command

```
make ci
```

`.ci/run` installs what the tests need and runs it. `make ci` runs, and counts, these steps:

| step | what it does |
|---|---|
| `ci-function` | `signoff run signoff/mangabey.toml --only lock,design,bench,coverage,mutants` |
| `ci-flow` | synthesis, floorplan, scan, power grid and global placement, then the flow's checks (unconstrained endpoints, SDC objects that match nothing, illegal macros, unconnected supplies), each also run once on a planted bad input |
| `ci-early` | `signoff run signoff/mangabey.toml --early` on the placed database |
| `ci-model` | the reference model's tests (pytest) |
| `ci-floorplan` | `scripts/check_floorplan.tcl` on the placed database: utilization, keep-outs, pad sides, macro orientation, scan chains, routing layers |

A clean clone with an empty HOME passed all five steps at `7b69796` and `2d4dca9` (16 and 13 minutes), at `2a51efe` (17 minutes, beside a routing run) and at `109a897` (16 minutes).

`make signoff` rebuilds to GDS, runs the whole sign-off and then the project's own scripts (`make checks`). It takes about three hours on 15 cores and runs outside CI. The ECO stage (`make eco`, then `make signoff SIGNOFF_STAGE=eco`) repairs the routed database, in about an hour a round. `make views` writes the hand-off views.

| own check | what it judges | seen to fail on |
|---|---|---|
| `check-scan` | shift through all four chains, bit-exact, and one capture with no unknown bit outside the SRAM read registers | one flop's D input left open (`SCAN_PLANT=1`) |
| `check-four-state` | no control output unknown after reset, idle and active | a planted fault, when the script was written (`4925bf6`) |
| `check-clock` | clock insertion from the pad and skew, every corner, registers and SRAM clock pins | a planted fault, when the script was written (`4925bf6`) |
| `check-current-density` | DC current density of every supply segment against the technology LEF | a planted fault, when the script was written (`4925bf6`) |
| `check-routing-layers` | every routed signal and clock wire on Metal2 to Metal5 | the same DEF against Metal2 to Metal4 |

## Tools

| tool | use |
|---|---|
| `signoff` (installed command) | the project's sign-off |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan to routing |
| Verilator, Icarus Verilog | testbench, unit benches, gate-level and four-state simulation |
| KLayout with its Python module (`$PYTHON_EXE`) | pictures, GDS, seal ring and fill |
| Python 3 with pytest, make, jq, Tcl | model, generator, scripts |
| IHP SG13G2 kit in `$PDK_ROOT`, its flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2` | cells, pads, SRAMs, technology |

`make` rebuilds every result from the committed files into `build/`.

## Status

Closed:

- RTL of every unit, bit-exact with the Python reference model (`model/`), which also writes the test cases. RTL freeze at `7ffb5da`: a later RTL change needs a reason from a report, a review or a failing test. The one change since, the context store's counts as a packed array in `7b69796`, answers the sign-off `rtl` check of `signoff-1`, which now passes.
- Self-checking top-level testbench of ten runs, all passing, with mutants and coverage above their bars.
- Constraints for the modes `func`, `shift` and `capture`.
- Flow from synthesis to GDS: scan chains stitched by location, the designed clock trunk and H-tree with shift-mode hold repair, electrical and timing repair at global route, routing on Metal2 to Metal5 with antenna repair, fill cells, seal ring and fill in the GDS.
- Placed timing of the core clock meets its target (`place-7`).
- DC current density passes on `signoff-3`: worst 19.0% of the limit over 621,728 wires and vias; the segments inside cells' and macros' own supply pins are left out with their count, because the IR model feeds that metal at the pins' centres.
- The record outputs and the `evt_out_clk` port meet setup and hold in every mode and at every corner (`signoff-2`, `signoff-3`).
- Hold is met in every mode and at every corner, the SRAM inputs and the scan input hops included (`signoff-3`), with a 0.1 ns hold margin at global route and the tester's inputs repaired 0.3 ns early in shift (`cts-5`, `route-4`).
- The slow corner's wire estimates per layer come from a fit of the sign-off extraction (`scripts/fit_wire_cap.py`): Metal5 carries 2.24 times the kit's figure (`cts-5`).
- The ECO stage finishes a round on the routed database (`eco-3`, 62 minutes, 0 router markers, 0 antenna violations). It reads the finishing stage's parasitics, because an extraction in its own session drops the router's patches.

Open (each stands in `signoff/pending` with its figure):

- Routed setup misses by 1.41 ns at the slow corner on 22 endpoints (`signoff-3`). The detailed router took a few step scheduler and table address nets far around the SRAM rows (one of 750 um bounding box is 3.2 mm long), which no estimate before routing sees. Removal misses by 0.09 ns from `rst_n` to the ring reset synchronizer in the test modes at the slow corner.
- At the slow corner 29 pins break the slew limit (worst 4.40 ns) and 6 the capacitance limit (worst 671 fF), on the same nets (`signoff-3`).
- The repair round `eco-3` on that database brought setup to -0.23 ns on 5 endpoints, the worst slew to 2.94 ns (the `scan_en` tree, which the round leaves under case analysis) and 10 capacitance pins (worst 430 fF on a buffer it added), as judged by the sign-off's slack and electrical checks alone. Its database has no GDS yet and the whole sign-off has not run on it, so `make signoff` still judges the stage `final`; `make signoff SIGNOFF_STAGE=eco` would judge it.
- The `routing` check counts the bond pads on TopMetal2 as signal routing (a `tool:` row); `make check-routing-layers` stands in and passes.
- At placement the record output ports read -0.721 ns, because the forwarded clock is ideal before the tree (row `place_timing`); after the tree they meet.
- The synthesized size, 45,574 cells, is above the planned 32,000, and the locked size limit of 64,000 misstates the plan (row `spec:cells`).
- The scan capture check counts unknown bits only; it has no expected capture values (no ATPG patterns), and the 512 flops fed by SRAM read data are not judged after capture.
