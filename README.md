# Mangabey-POS

Mangabey-POS is a 16-channel gamma-camera event positioner on IHP SG13G2. It receives each event's 16 SiPM channel integrals on a source-synchronous byte bus, seeds the position at the centroid, refines it by maximum-likelihood Newton steps against per-channel response tables held in eight 512x64 SRAMs, and sends a 64-bit record (x, y, energy, tag, flags) on a forwarded-clock output bus. The core runs at 117.5 MHz and completes one event every 128 cycles (0.92 M events/s). A register ring on its own 10 MHz clock loads the tables, sets the step count and runs the on-chip temperature sensor, which is a black box with its own supply pads. The chip is one flat level, `mangabey`, with 48 pads.

![Routed layout](doc/layout.png)

The specification is in `doc/`: the interface (`doc/interface.rst`), the plan with the arithmetic, schedule, clocking, floorplan and budgets (`doc/plan.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`, listed in `runs/index.rst`.

**The design is not signed off.** The whole sign-off has run once on the routed chip (`signoff-1`, SIGNOFF FAIL on rtl, routing, drc, slack and electrical; each miss now stands in `signoff/pending`). The figures below come from commit `ea8ac12` (design of run `route-2`) and the runs named beside them. The RTL is frozen at commit `7ffb5da`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 128 core cycles per event | 128.00 | testbench `+test=workload` |
| cells | about 32,000 | 45,472 after synthesis, 3 contexts | `place-6` |
| starting utilization | 52% | 52.2% | `place-6` |
| setup, slow corner, 5% OCV, placed | slack at least -0.43 ns at placement | -0.226 ns on clk paths; -0.734 ns at the record outputs, whose forwarded clock is ideal before the tree | `place-6` |
| setup, routed and extracted, every mode and corner | slack at least 0 | -0.92 ns in `func` at the slow corner (58 of 12,815 endpoints, TNS -31.1 ns); -0.80 ns at the `evt_out_clk` port in `shift` and `capture` at the slow corner; every other mode and corner met | `signoff-1` |
| hold, routed and extracted, every mode and corner | slack at least 0 | -0.41 ns at the record outputs in `func` at the slow corner (9 of 12 ports); every register and macro pin met at every corner | `signoff-1` |
| slew, capacitance and fanout | Liberty's limits | at the slow corner 118 pins over the slew limit (worst 4.31 ns against 2.51 ns) and 51 over the capacitance limit (worst 507 fF against 300 fF); one clock buffer over the fanout limit (16 against 8) | `signoff-1` |
| routing | no overflow, no violation | 0 overflow, 0 detailed-route markers; no open or short | `route-2`, `signoff-1` |
| clock insertion from the `clk` pad | at most 3.5 ns | 1.84 ns over rising-edge sinks; 2.78 ns at the falling-edge divider (slow, routed and extracted) | `make check-clock` on `route-2` |
| clock skew | at most 0.6 ns | 0.20 ns over rising-edge sinks (slow); 1.14 ns with the falling-edge divider counted | `make check-clock` on `route-2` |
| static IR drop | at most 3% per rail | 0.29% on VDD, 0.26% on VSS, under 0.01% on AVDD and AVSS | `signoff-1` |
| power, sustained workload | | 63.68 mW (typical corner) | `signoff-1` |
| DRC, LVS, seal ring and fill | clean | LVS clean (26 of 26); DRC clean but one 800 um Metal2 density window at 24.68% against 25%; extra rule decks not run | `signoff-1`, `drc-2` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | CI `ci-function` at `cb3c6e1` |
| RTL coverage | 90% of lines and branches | 100%, 100% | CI `ci-function` at `cb3c6e1` |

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

At `cb3c6e1` a clean clone with an empty HOME passed all five steps in 14 minutes.

`make signoff` rebuilds to GDS, runs the whole sign-off and then the project's own scripts (`make checks`). It takes about two and a half hours on 15 cores and runs outside CI. `make views` writes the hand-off views.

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

- RTL of every unit, bit-exact with the Python reference model (`model/`), which also writes the test cases. RTL freeze at `7ffb5da`: a later RTL change needs a reason from a report, a review or a failing test.
- Self-checking top-level testbench of ten runs, all passing, with mutants and coverage above their bars.
- Constraints for the modes `func`, `shift` and `capture`.
- Flow from synthesis to GDS: scan chains stitched by location, the designed clock trunk and H-tree with shift-mode hold repair, routing on Metal2 to Metal5 with antenna repair, fill cells, seal ring and fill in the GDS.
- Placed timing of the core clock meets its target (`place-6`).

Open (each stands in `signoff/pending` with its figure):

- Routed setup misses by 0.92 ns at the slow corner (58 endpoints), and 118 pins break the slew limit and 51 the capacitance limit: weak cells on nets that detailed routing made longer than estimated. The ECO stage that would repair them on the routed database did not finish a round (`eco-1`): the router, started from the database, either stops on the truncated wire ends at off-grid pins or, once those nets are routed again, leaves hundreds of thousands of markers.
- The record outputs miss hold by 0.41 ns at the slow corner, and in the test modes the `evt_out_clk` port misses its tester setup by 0.80 ns (`signoff-1`).
- Clock skew with the falling-edge divider counted is 1.14 ns at the slow corner; the rising-edge sinks alone have 0.20 ns (`make check-clock`).
- One 800 um Metal2 density window is at 24.68% against 25% (`drc-2`, with the denser gap fill of `cb3c6e1` that brought the Metal1 window of `signoff-1` above the limit).
- The `rtl` check cannot pair the context store's count registers, whose words synthesis names as one vector; `equiv` and the gate-level bench pass.
- The `routing` check counts the bond pads on TopMetal2 as signal routing (a `tool:` row); `make check-routing-layers` stands in and passes.
- The current density check judges every matched segment (worst 20.8% of the limit) but fails on 958 segments that match no database shape.
- The synthesized size, 45,472 cells, is above the planned 32,000, and the locked size limit of 64,000 misstates the plan (row `spec:cells`).
- The scan capture check counts unknown bits only; it has no expected capture values (no ATPG patterns), and the 512 flops fed by SRAM read data are not judged after capture.
