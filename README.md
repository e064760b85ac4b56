# Mangabey-POS

Mangabey-POS is a 16-channel gamma-camera event positioner on IHP SG13G2. It receives each event's 16 SiPM channel integrals on a source-synchronous byte bus, seeds the position at the centroid, refines it by maximum-likelihood Newton steps against per-channel response tables held in eight 512x64 SRAMs, and sends a 64-bit record (x, y, energy, tag, flags) on a forwarded-clock output bus. The core runs at 117.5 MHz and completes one event every 128 cycles (0.92 M events/s). A register ring on its own 10 MHz clock loads the tables, sets the step count and runs the on-chip temperature sensor, which is a black box with its own supply pads. The chip is one flat level, `mangabey`, with 48 pads.

![Routed layout](doc/layout.png)

The specification is in `doc/`: the interface (`doc/interface.rst`), the plan with the arithmetic, schedule, clocking, floorplan and budgets (`doc/plan.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`, listed in `runs/index.rst`.

**The design is not signed off.** The whole sign-off has run once on the routed chip (`signoff-1`, SIGNOFF_RESULT). The figures below come from commit FIGURE_COMMIT and the runs named beside them. The RTL is frozen at commit `7ffb5da`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 128 core cycles per event | 128.00 | testbench `+test=workload` |
| cells | about 32,000 | 45,472 after synthesis, 3 contexts | `place-6` |
| starting utilization | 52% | 52.2% | `place-6` |
| setup, slow corner, 5% OCV, placed | slack at least -0.43 ns at placement | -0.226 ns on clk paths; -0.734 ns at the record outputs, whose forwarded clock is ideal before the tree | `place-6` |
| setup, routed and extracted, every mode and corner | slack at least 0 | SETUP_FIGURE | `signoff-1` |
| hold, routed and extracted, every mode and corner | slack at least 0 | HOLD_FIGURE | `signoff-1` |
| slew, capacitance and fanout | Liberty's limits | ELECTRICAL_FIGURE | `signoff-1` |
| routing | no overflow, no violation | 0 overflow, 0 detailed-route markers; no open or short | `route-2`, `signoff-1` |
| clock insertion from the `clk` pad | at most 3.5 ns | CLOCK_INSERTION | CLOCK_RUN |
| clock skew | at most 0.6 ns | CLOCK_SKEW | CLOCK_RUN |
| static IR drop | at most 3% per rail | IR_FIGURE | `signoff-1` |
| power, sustained workload | | POWER_FIGURE | `signoff-1` |
| DRC, LVS, seal ring and fill | clean | DECKS_FIGURE | `signoff-1` |
| mutants caught | 85% of 30, 70% of 20 in control | 90.0%, 95.0% | CI `ci-function` at `634e78f` |
| RTL coverage | 90% of lines and branches | 100%, 100% | CI `ci-function` at `634e78f` |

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

At `634e78f` a clean clone passed all five steps in 16 minutes.

`make signoff` rebuilds to GDS, runs the whole sign-off and then the project's own scripts (`make checks`). It takes about three hours on 15 cores and runs outside CI. `make views` writes the hand-off views.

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

OPEN_LIST
