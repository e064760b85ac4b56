# Mangabey-POS

Mangabey-POS is a 16-channel gamma-camera event positioner on IHP SG13G2. It receives each event's 16 SiPM channel integrals on a source-synchronous byte bus, seeds the position at the centroid, refines it by maximum-likelihood Newton steps against per-channel response tables held in eight 512x64 SRAMs, and sends a 64-bit record (x, y, energy, tag, flags) on a forwarded-clock output bus. The core runs at 117.5 MHz and completes one event every 128 cycles (0.92 M events/s). A register ring on its own 10 MHz clock loads the tables, sets the step count and runs the on-chip temperature sensor, which is a black box with its own supply pads. The chip is one flat level, `mangabey`, with 48 pads.

![Routed layout](doc/layout.png)

The specification is in `doc/`: the interface (`doc/interface.rst`), the plan with the arithmetic, schedule, clocking, floorplan and budgets (`doc/plan.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`, listed in `runs/index.rst`.

**The design is not signed off.** The whole sign-off has run six times on the routed chip. The latest full run (`signoff-6`, on the database of the third repair round `eco-6`) passed 28 checks and ended SIGNOFF OPEN: timing, electrical, DRC, LVS, IR drop, power, mutants and coverage all pass, and only the `routing` check's `top_layer` item stays open, on a `tool:` row in `signoff/pending` (the check counts the 30 bond pads on TopMetal2 as signal routing). The figures below come from commit `0ea0cca` (flow of `eco-6`) and the runs named beside them, unless a row names another. The RTL was frozen at `7ffb5da`; one later change, named by the sign-off `rtl` check, is in `7b69796`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 128 core cycles per event | 128.00 | testbench `+test=workload` |
| cells | about 32,000 in the first estimate; the sign-off size check's planned count is 64,000, twice that estimate | 45,574 after synthesis at 3 contexts, the smallest count that meets the update window; the interpolator maps to about 18,000 cells, which the estimate did not foresee | `signoff-6` |
| starting utilization | 52% | 52.2% | `place-7` |
| setup, slow corner, 5% OCV, placed | slack at least -0.43 ns at placement | -0.201 ns, with the forwarded clock's path counted (record outputs +3.330 ns); with every clock ideal the record outputs read -0.721 ns | `place-8` (`place-7`) |
| setup, routed and extracted, every mode and corner | slack at least 0 | +0.291 ns, met in every mode and at every corner (-1.41 ns on the routed database before the repair rounds, `signoff-3`; -0.515 ns after the first, `signoff-4`; +0.021 ns after the second, `signoff-5`) | `signoff-6` |
| hold, routed and extracted, every mode and corner | slack at least 0 | +0.066 ns, met in every mode and at every corner, removal from `rst_n` included | `signoff-6` |
| slew, capacitance and fanout | Liberty's limits | met in every mode and at every corner (28 of 28 items); `signoff-5` had 2 slew pins and 1 capacitance pin over at the slow corner | `signoff-6` |
| routing layers | every signal and clock wire on Metal1 to Metal5 | met: every routed wire on Metal2 to Metal5 (`make check-routing-layers`, in `make signoff`) | `signoff-6` |
| routing | no overflow, no violation | 0 overflow, 0 detailed-route markers after routing and after each repair round; no open or short | `route-5`, `eco-6`, `signoff-6` |
| clock insertion from the `clk` pad | at most 3.5 ns | 1.92 ns at the falling-edge divider, 1.89 ns over rising-edge sinks (slow, routed and extracted) | `make check-clock` on `eco-6` (`signoff-6`) |
| clock skew | at most 0.6 ns | 0.26 ns (slow), 0.30 ns (typical and fast), the falling-edge divider counted | `make check-clock` on `eco-6` (`signoff-6`) |
| static IR drop | at most 3% per rail | 0.30% on the worst rail (VDD) | `signoff-6` |
| power, sustained workload | | 63.76 mW (typical corner) | `signoff-6` |
| DRC, LVS, seal ring and fill | clean | DRC clean, density windows included; LVS clean (26 of 26); extra rule decks not run | `signoff-6` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | `signoff-6`, CI `ci-function` at `b66686d` |
| RTL coverage | 90% of lines and branches | 100%, 100% | `signoff-6`, CI `ci-function` at `b66686d` |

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
| `ci-formal` | `scripts/prove_mutants.sh`: the three mutants that the testbench leaves, proved equivalent to the RTL on their units by k-induction (SymbiYosys), one of them under an update-timing assumption; each unit also has a control mutation that must give a counterexample |
| `ci-place-timing` | `scripts/place_record_timing.tcl` on the placed database: worst setup slack at the slow corner with the forwarded clock's own path counted, against the placement target of -0.43 ns, then once against 0 ns, which it must fail |

A clean clone with an empty HOME passed all the steps of the time at `7b69796` and `2d4dca9` (16 and 13 minutes), at `2a51efe` (17 minutes, beside a routing run), at `109a897` (16 minutes), and on a new machine at `5ebbac5` (11 minutes), `b66686d` (12 minutes) and `6c788a6` (11 minutes). With the sixth step, `ci-place-timing`, all six passed at `3dbeb77` (13 minutes), and with the seventh, `ci-formal`, all seven at `a4a301a` (14 minutes).

`make signoff` rebuilds to GDS, runs the whole sign-off and then the project's own scripts (`make checks`). It judges the stage `eco3`: routing and finishing (`final`), then three repair rounds on the routed database (`eco` and `eco2`, about an hour each, and `eco3`, 24 minutes), then the GDS. From a clean build that takes about five and a half hours on 15 cores (`route-5`, `eco-4`, `eco-5`, `eco-6`, `signoff-6`), outside CI. `make signoff SIGNOFF_STAGE=final`, `=eco` or `=eco2` judges an earlier stage. `make views` writes the hand-off views.

| own check | what it judges | seen to fail on |
|---|---|---|
| `check-scan` | shift through all four chains, bit-exact, and one capture with no unknown bit outside the SRAM read registers, on the placed and on the judged stage's routed netlist; the routed capture must equal the placed one bit for bit (`scan-2`) | one flop's D input left open (`SCAN_PLANT=1`); one flop's D tied against its expected capture in the routed netlist (`SCAN_PLANT=tie`) |
| `check-four-state` | no control output unknown after reset, idle and active | a planted fault, when the script was written (`4925bf6`) |
| `check-clock` | clock insertion from the pad and skew, every corner, registers and SRAM clock pins | a planted fault, when the script was written (`4925bf6`) |
| `check-current-density` | DC current density of every supply segment against the technology LEF | a planted fault, when the script was written (`4925bf6`) |
| `check-routing-layers` | every routed signal and clock wire on Metal2 to Metal5 | the same DEF against Metal2 to Metal4 |

## Tools

| tool | use |
|---|---|
| `signoff` (installed command) | the project's sign-off |
| Yosys with `read_slang` | synthesis |
| SymbiYosys with Yices | equivalence proofs of the surviving mutants |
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
- Placed timing meets its target (-0.201 ns against -0.43 ns) once the forwarded clock's own path is counted at placement (`place-8`, CI step `ci-place-timing`); with every clock ideal, the record outputs read -0.721 ns (`place-7`).
- DC current density passes on `signoff-6` (`make check-current-density`): worst 19.0% of the limit over 622,400 wires and vias; the segments inside cells' and macros' own supply pins are left out with their count, because the IR model feeds that metal at the pins' centres.
- The record outputs and the `evt_out_clk` port meet setup and hold in every mode and at every corner (`signoff-2`, `signoff-3`).
- Hold is met in every mode and at every corner, the SRAM inputs and the scan input hops included (`signoff-3`), with a 0.1 ns hold margin at global route and the tester's inputs repaired 0.3 ns early in shift (`cts-5`, `route-4`).
- The slow corner's wire estimates per layer come from a fit of the sign-off extraction (`scripts/fit_wire_cap.py`): Metal5 carries 2.24 times the kit's figure (`cts-5`).
- The ECO stage finishes a round on the routed database (`eco-3`, 62 minutes, 0 router markers, 0 antenna violations). It reads the finishing stage's parasitics, because an extraction in its own session drops the router's patches.
- Routed timing: setup, hold and removal meet in every mode and at every corner after the repair rounds (`signoff-5`, and `signoff-6` with setup +0.291 ns and hold +0.066 ns). The first round (`eco-4`) puts a delay cell ahead of the ring reset synchronizer's reset pins, which closed the removal miss of `signoff-3`. It also repairs the `scan_en` and `test_mode` trees with case analysis lifted. The second round (`eco-5`) repairs on the first round's extraction, with a placement estimate for the nets it changes.
- The long step scheduler and table address nets of `route-4` are the global router's detours round the SRAM rows, which the detailed router followed (`route-5`, `scripts/net_detours.tcl`). `route-4` had put them down to the detailed router.
- Slew, capacitance and fanout meet in every mode and at every corner (`signoff-6`). The third repair round (`eco-6`, `flow/eco3.tcl`) puts a buffer beside each core cell whose net misses a limit in the extraction, because the repairs judge each net by its placement and did not see the two detoured nets that `signoff-5` left.

Open (the sign-off items stand in `signoff/pending` with their figures):

- The global router sends some nets round the SRAM rows. No floorplan or routing change against it was tried, so the routed database still has them, and the repair rounds buffer around them.
- Antenna diodes that an earlier repair placed along a net's old route stay on the net when a later repair splits it, so some of the repair rounds' buffers drive wires 600 um out to diodes alone (`eco-6`, `scripts/net_pins.tcl`). These nets pass the electrical check; removing such diodes before a round routes again was not tried.
- The scan capture check takes its expected values from the placed netlist (`scan-2`), so a fault in both netlists passes. It simulates one load pattern and one capture edge without timing (no ATPG patterns), and the 512 flops fed by SRAM read data are masked.
- Three mutants survive the testbench. Two are proved equivalent to the RTL, and the third (the context store's `waiting` flag) only under an update-timing assumption that is not proved (`formal-1`, CI step `ci-formal`).
