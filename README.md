# Mangabey-POS

Mangabey-POS is a 16-channel gamma-camera event positioner on IHP SG13G2. It receives each event's 16 SiPM channel integrals on a source-synchronous byte bus, seeds the position at the centroid, refines it by maximum-likelihood Newton steps against per-channel response tables held in eight 512x64 SRAMs, and sends a 64-bit record (x, y, energy, tag, flags) on a forwarded-clock output bus. The core runs at 117.5 MHz and completes one event every 128 cycles (0.92 M events/s). A register ring on its own 10 MHz clock loads the tables, sets the step count and runs the on-chip temperature sensor, which is a black box with its own supply pads. The chip is one flat level, `mangabey`, with 48 pads.

![Routed layout](doc/layout.png)

The specification is in `doc/`: the interface (`doc/interface.rst`), the plan with the arithmetic, schedule, clocking, floorplan and budgets (`doc/plan.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`, listed in `runs/index.rst`.

**Signed off, release 1.0.** `signoff-10`, one `make signoff` run at commit `593a687` from an empty build folder, built every stage from that commit's files and ended SIGNOFF PASS with 28 checks passed (the `lock` check is not applicable in a clone outside the project folder; it passed in `signoff-9` and `release-1`), with the own checks passing in the same run (`runs/signoff-10.rst`). Its databases of routing, the repair round and the clock ECO are equal bit for bit to those of the earlier build that `signoff-9` (at `c540e1d`) judged, and the release run `release-1` (`signoff run --release`, at `f3d0c2f`) passed the release bars on that same database with 30 checks passed. The figures below are those of `release-1`; `signoff-9` and `signoff-10` gave the same figures. Later commits change the README and run records only. The two sign-off runs before, `signoff-7` and `signoff-8`, failed on one clock pin at 199 ps and then on the fanout of two clock leaf buffers, both caused by registers that the tree builder hung on branch nets; the clock ECO stage now gives those registers a leaf within the fanout limit.

## Targets

The measured figures are those of the release run `release-1`; `signoff-9` and `signoff-10`, on the same database, gave the same figures. The own checks' figures come from `make checks` in `signoff-9` and are equal in `signoff-10`.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 128 core cycles per event | 128.00 | testbench `+test=workload`, `release-1` |
| cells | about 32,000 in the first estimate; the sign-off size check's planned count is 64,000, twice that estimate | 45,574 after synthesis at 3 contexts, the smallest count that meets the update window; the interpolator maps to about 18,000 cells, which the estimate did not foresee | `release-1` |
| die area | at most 6,921,600 um2 (2,630.88 um square) | 6,921,530 um2 | `release-1` |
| starting utilization | 52% | 52.2% | `place-7` |
| setup, slow corner, 5% OCV, placed | slack at least -0.43 ns at placement | -0.201 ns with the forwarded clock's path counted (`place-8`); -0.754 ns with every clock ideal on the floorplan of `grt-1` | `place-8`, `route-7` |
| setup, routed and extracted, every mode and corner | slack at least 0 | +0.288 ns, met in every mode and at every corner; +0.03 ns straight after routing, before the repair round (`route-7`; -1.41 ns in `route-5`) | `release-1` |
| hold, routed and extracted, every mode and corner | slack at least 0 | +0.048 ns, met in every mode and at every corner, removal from `rst_n` included | `release-1` |
| slew, capacitance and fanout | Liberty's limits | met, 28 of 28 items in every mode and at every corner (`signoff-8`: fanout 9 of 8 at two clock leaf buffers) | `release-1` |
| clock pin slew | at most 150 ps | met, at most 70.8 ps, 21 of 21 items (`signoff-7`: one register on a branch net at 199 ps) | `release-1` |
| routing layers | every signal and clock wire on Metal1 to Metal5 | every routed wire on Metal2 to Metal5 (`make check-routing-layers`, in `make signoff`) | `signoff-9` |
| routing | no overflow, no violation | 0 overflow, 0 detailed-route markers after routing and after each ECO; no open or short | `route-7`, `eco-7`, `eco_clock-2`, `release-1` |
| detours round the macro rows | nets cross the rows on a short path | 41 routed nets over twice their half perimeter and 1 over three times (`route-5`: 107 and 17); `table_addr[4]` at 1.20 times (was 4.00) | `route-7` |
| clock insertion from the `clk` pad | at most 3.5 ns | 1.92 ns at the falling-edge divider (slow, routed and extracted) | `make check-clock` (`signoff-9`) |
| clock skew | at most 0.6 ns | 0.26 ns (slow), 0.30 ns (typical and fast) | `make check-clock` (`signoff-9`) |
| static IR drop | at most 3% per rail | 0.47% on VDD, 0.35% on VSS | `release-1` |
| power, sustained workload | | 64.03 mW (typical corner) | `release-1` |
| DRC, LVS, seal ring and fill | clean | DRC clean, density windows included; LVS clean (26 of 26); extra rule decks not run | `release-1` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | `release-1` |
| RTL coverage | 90% of lines and branches | 100%, 100% | `release-1` |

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
| `ci-pinout` | `scripts/pinout.tcl` on the placed database against the committed pinout (`doc/pinout.rst`), then once on a copy with two signal pads swapped, which it must fail |
| `ci-formal` | `scripts/prove_mutants.sh`: the three mutants that the testbench leaves, proved equivalent to the RTL on their units by k-induction (SymbiYosys), one of them under an update-timing assumption; each unit also has a control mutation that must give a counterexample |
| `ci-place-timing` | `scripts/place_record_timing.tcl` on the placed database: worst setup slack at the slow corner with the forwarded clock's own path counted, against the placement target of -0.43 ns, then once against 0 ns, which it must fail |

A clean clone with an empty HOME passed all seven steps of the time at `a4a301a` (14 minutes). With the eighth, `ci-pinout`, all eight passed at `a2ea479` (17 minutes) and at `593a687` (14 minutes, on three cores) and `cf97f37` (13 minutes, on 15 cores).

`make signoff` rebuilds to GDS, runs the whole sign-off and then the project's own scripts (`make checks`), and writes the hand-off views (`make views`) once both pass. It judges the stage `eco_clock`: routing and finishing (`final`, 62 minutes on twelve threads), one repair round on the routed database (`eco`, 28 minutes), the clock ECO (`eco_clock`, 8 minutes), then the GDS (20 minutes on one core). From an empty build folder the whole command takes about three hours on twelve cores (`signoff-10`), outside CI. `make signoff SIGNOFF_STAGE=final` or `=eco` judges an earlier stage, and `eco2` and `eco3` are further repair rounds of the same script. `make timing-excerpt` writes the timing excerpt of a sign-off run, and `make picture` the die picture above.

| own check | what it judges | seen to fail on |
|---|---|---|
| `check-scan` | shift through all four chains, bit-exact, and one capture with no unknown bit outside the SRAM read registers, on the placed and on the judged stage's routed netlist; the routed capture must equal the placed one bit for bit (`scan-2`) | one flop's D input left open (`SCAN_PLANT=1`); one flop's D tied against its expected capture in the routed netlist (`SCAN_PLANT=tie`) |
| `check-four-state` | no control output unknown after reset, idle and active | a planted fault, when the script was written (`4925bf6`) |
| `check-clock` | clock insertion from the pad and skew, every corner, registers and SRAM clock pins | a planted fault, when the script was written (`4925bf6`) |
| `check-current-density` | DC current density of every supply segment against the technology LEF | a planted fault, when the script was written (`4925bf6`) |
| `check-routing-layers` | every routed signal and clock wire on Metal2 to Metal5 | the same DEF against Metal2 to Metal4 |
| `check-stranded-diodes` | no net with an antenna diode over 100 um beyond its farthest logic load | the database of `eco-6` (29 nets) |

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

- RTL of every unit, bit-exact with the Python reference model (`model/`), which also writes the test cases. RTL freeze at `7ffb5da`; the one change since, the context store's counts as a packed array in `7b69796`, answers the sign-off `rtl` check of `signoff-1`.
- Self-checking top-level testbench of ten runs, all passing, with mutants and coverage above their bars. Constraints for the modes `func`, `shift` and `capture`.
- Flow from synthesis to GDS: scan chains stitched by location, the designed clock trunk and H-tree with shift-mode hold repair, electrical and timing repair at global route, routing on Metal2 to Metal5 with antenna repair, one repair round on the routed database, a clock ECO, fill cells, seal ring and fill in the GDS.
- The detours round the macro rows are treated at their cause (`grt-1`, design review R12). The centre column's vertical tracks went to the interpolator's own nets and to the via stacks under every TopMetal1 strap. TopMetal1 straps at twice the pitch and an 85% cap for the global placer in the column cut the routed detours from 107 to 41 nets (17 to 1 over three times). Setup after routing went from -1.41 ns to +0.03 ns before any repair, so one repair round (`eco-7`) replaces the three of `eco-4` to `eco-6`. The IR drop rose from 0.30% to 0.47%, against 3%.
- The repair round takes the antenna diodes off every net that it repairs and deletes them after its last antenna round; `make check-stranded-diodes` finds no net with a far diode on `eco` (`eco-6` had 29).
- Placed timing meets its target once the forwarded clock's own path is counted (`place-8`, CI step `ci-place-timing`).
- The clock ECO (`flow/eco_clock.tcl`, `eco_clock-2`) gives each register that the tree builder hung on a branch net a leaf within Liberty's fanout limit of 8: the nearest leaf if it drives fewer than 8 clock pins, else a leaf buffer of its own beside the register.
- Release 1.0: `signoff run signoff/mangabey.toml --release` passed on the signed-off database (`release-1`, `runs/release-1.rst`, timing excerpt `runs/release-1-timing.txt`).
- Hand-off: `make views` (GDS, LEF, Liberty at three corners, both netlists, SPEF at three corners, SDC of every mode, the sensor's views), the pinout of all 48 pads (`doc/pinout.rst`, checked in CI), the timing excerpt script and the integration notes (`doc/integration.rst`).

Open:

- The surviving mutants and the other weaknesses below.

Known weaknesses:

- The scan capture check takes its expected values from the placed netlist (`scan-2`), so a fault in both netlists passes. It simulates one load pattern and one capture edge without timing.
- The 512 flops fed by SRAM read data are masked in the capture comparison.
- There are no ATPG patterns and no fault coverage figure.
- Three mutants survive the testbench. Two are proved equivalent to the RTL; the third (the context store's `waiting` flag) only under an update-timing assumption that is not proved (`formal-1`, CI step `ci-formal`).
- The sign-off `rtl` check leaves 255 of 20,683 compare points to 20,000 random cycles.
- The kit's extra DRC rule decks are not run (the sign-off leaves them out above 10,000 cells). Nothing has been measured on silicon.
- The sensor's views are written from the analog team's interface figures, not extracted from its layout (`doc/integration.rst`).
