# Mangabey-POS

Mangabey-POS is a 16-channel gamma-camera event positioner on IHP SG13G2. It receives each event's 16 SiPM channel integrals on a source-synchronous byte bus, seeds the position at the centroid, refines it by maximum-likelihood Newton steps against per-channel response tables held in eight 512x64 SRAMs, and sends a 64-bit record (x, y, energy, tag, flags) on a forwarded-clock output bus. The core runs at 117.5 MHz and completes one event every 128 cycles (0.92 M events/s); a 130 MHz speed grade of the same die (1.016 M events/s) is in work. A register ring on its own 10 MHz clock loads the tables, sets the step count and runs the on-chip temperature sensor, which is a black box with its own supply pads. The chip is one flat level, `mangabey`, with 48 pads.

![Routed layout](doc/layout.png)

The specification is in `doc/`: the interface (`doc/interface.rst`), the plan with the arithmetic, schedule, clocking, floorplan and budgets (`doc/plan.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`, listed in `runs/index.rst`.

**117.5 MHz grade: signed off (`signoff-15`). 130 MHz grade: open, 0.154 ns short (`signoff130-3`). Release 1.0.2 is this database (`release-3`); it replaces release 1.0.1.**

- Release 1.0.2 (117.5 MHz) is the database that `release-3` passed with `signoff run --release`. It is rebuilt from commit `db009d4` or any later commit of main with the same flow inputs: `make signoff` from an empty build folder.
- Main's database has the core ring's VDD and VSS sides 5 um apart on TopMetal2, as the kit's rule TM2.bR asks beside lines wider than 5 um (they were 4 um apart, three markers); the own check `make check-tm2-wide-space` judges the rule on the GDS. It carries the mends of release 1.0.1 too: the ring registers (PENDING after ENGINE_RESET, SENSOR_DATA after `rst_n`), the sensor abstract closed over Metal2 to Metal5, and the FIFO write-pointer crossing with a reason that holds and an assertion that checks it. It was laid out from an empty build folder (synthesis to finishing at `139a67e`, the repair round at `fcdc914`, the clock ECO and GDS at `748ec26`, whose stage inputs equal those of `db009d4`; 70 minutes of stage time on twelve threads, `runs/signoff-15.rst`).
- `signoff-15` (`make signoff` at `db009d4`) ended SIGNOFF PASS with 29 checks passed; all own checks passed and `make views` wrote the hand-off views. Two sign-offs of the same rebuild failed before it: `signoff-13` on one capacitance pin, mended by the clock ECO stage's buffering of extracted violators (`748ec26`), and `signoff-14` on a GDS that make had not streamed again, mended by the GDS rules (`db009d4`).
- `signoff130-3` (`make signoff-130`, same database and GDS) ended SIGNOFF OPEN with 28 checks passed: setup at the slow corner misses the 7.69 ns period by 0.154 ns on 4 of 12,815 endpoints, bits of the interpolator's `held_3` and `held_4`, the registers of the one-cycle 16-bit multiplies (`operand_3a` and `operand_4a` by their `b` operands). The item stands in `signoff/pending`. Closing the grade needs a pipeline stage in those multiplies. The update window allows one (it returns at 33 of 64 cycles), but that RTL change, with its model, bench, mutant and review work, was not made. Earlier attempts at 130 MHz by the flow alone are in `runs/grade-1.rst` to `runs/grade-5.rst`.
- Release 1.0.1, the database that `release-2` passed, is superseded: its ring sides are 4 um apart. It is rebuilt from commit `47a5856` (`make signoff` from an empty build folder, `runs/signoff-12.rst`). Release 1.0 (`release-1`, commit `593a687`) is superseded too; it has the ring register faults and the open sensor band that release 1.0.1 mends.

The figures in this README come from the runs named in each row, at the commits named above; later commits add run records and documents only.

## Targets

Figures of the two speed grades on main's database (`signoff-15` and `signoff130-3`, one database and GDS). Earlier releases' figures are in `runs/release-1.rst` and `runs/release-2.rst`.

| target | specification | 117.5 MHz grade (`signoff-15`) | 130 MHz grade (`signoff130-3`) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks passed | OPEN, 28 passed, `slack` open |
| throughput | at most 128 core cycles per event | 128.00 | 128.00 (1.016 M events/s) |
| cells | about 32,000 in the first estimate; the sign-off size check's planned count is 64,000 | 45,548 after synthesis; 54,768 placed | same database |
| die area | at most 6,921,600 um2 (2,630.88 um square) | 6,921,530 um2 | same |
| setup, placed, slow corner | slack not below -5% of the period | -0.203 ns with the forwarded clock's path counted, against -0.385 ns at 7.69 ns (`place-9`, CI step `ci-place-timing`) | same placement |
| setup, routed and extracted, every mode and corner | slack at least 0 | +0.580 ns (slow, func, output `evt_in_busy`), +0.666 ns register to register (`held_3[29]`); +1.900 typical, +2.540 fast; shift and capture +1.774 | -0.154 ns at the slow corner in func (4 endpoints, `held_3` and `held_4`); +1.490 typical, +2.130 fast; shift and capture +1.774 |
| hold, routed and extracted, every mode and corner | slack at least 0 | +0.045 ns (fast, shift and capture, into the scan input of `u_ring_ctrl.data[34]`); +0.055 ns in func | +0.045 ns |
| slew, capacitance and fanout | Liberty's limits | met, 28 of 28 items | met, 28 of 28 |
| clock pin slew | at most 150 ps | at most 33.45 ps | at most 33.45 ps |
| clock insertion from the `clk` pad | at most 3.5 ns | 1.893 ns (slow) | 1.893 ns (slow) |
| clock skew | at most 0.6 ns | 0.440 ns (slow), 0.423 (typical), 0.380 (fast) | the same with its SDC |
| static IR drop | at most 3% per rail | 0.40% on VDD, 0.35% on VSS | 0.44% on VDD, 0.38% on VSS |
| DC current density | within the technology LEF's limits | worst 27.2% of the limit | worst 29.9% |
| power, sustained workload, typical corner | | 64.47 mW | 68.96 mW |
| routing layers | every signal and clock wire on Metal1 to Metal5 | Metal2 to Metal5 (`make check-routing-layers`) | same database |
| sensor blockage | the sensor blocks Metal1 to Metal5 | only its own nets' Metal2 pin stubs over it, no via, no other net (`make check-sensor-band`, `sensor-1`) | same database |
| routing | no overflow, no violation | 0 overflow; 0 router markers after routing, the repair round and the clock ECO | same database |
| DRC, LVS, seal ring and fill | clean | DRC clean with density windows; LVS clean (26 of 26); extra rule decks not run; TM2.bR clean (`make check-tm2-wide-space`); the kit's Pad.fR recommendation flagged at the bond pads (below) | the same, run again |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | 93.3%, 95.0% |
| RTL coverage | 90% of lines and branches | 100%, 100% | 100%, 100% |

The own checks (`make checks`) ran on the database of `signoff-15`: scan shift and capture on the placed and routed netlists, four-state, clock, current density, routing layers, stranded diodes, the sensor band and TM2.bR all passed. `make checks-130` ran the two that depend on the grade (clock with the 130 MHz SDC, current density at the 130 MHz power) in `signoff130-3`: both passed (insertion 1.893 ns and skew 0.440 ns at the slow corner; current density at most 29.9% of the limit).

## Test command

```
make ci
```

`.ci/run` installs what the tests need and runs it. `make ci` runs, and counts, these steps:

| step | what it does |
|---|---|
| `ci-function` | `signoff run signoff/mangabey.toml --only lock,design,bench,coverage,mutants` |
| `ci-grade` | the 130 MHz grade's func SDC and design description equal what `scripts/grade_sdc.py` writes from the 117.5 MHz ones; the generator must stop on a base SDC without the core clock; `signoff validate` and `signoff run signoff/mangabey-130.toml --only lock,design,bench` (the locked bench at 7.69 ns) |
| `ci-unit` | the periphery unit benches (`tests/unit/periphery/run.sh`): lint, the `evt_rx`, `ring_ctrl` and `record_out` benches with assertions, each once with a wrong expectation that must fail, the FIFO assertion forced to fire once, and the sensor's Liberty views |
| `ci-four-state` | the four-state simulation of the RTL in Icarus (`scripts/four_state_sim.sh`), idle and active |
| `ci-sensor-band` | the sensor abstract routed alone in a small die (`tests/sensor_band/route.tcl`): no router violation and nothing over the outline but the pins' own Metal2 stubs, then a copy of its DEF with a Metal3 wire across the north band, which must fail |
| `ci-flow` | synthesis, floorplan, scan, power grid and global placement, then the flow's checks (unconstrained endpoints, SDC objects that match nothing, illegal macros, unconnected supplies), each also run once on a planted bad input |
| `ci-early` | `signoff run signoff/mangabey.toml --early` on the placed database |
| `ci-model` | the reference model's tests (pytest) |
| `ci-floorplan` | `scripts/check_floorplan.tcl` on the placed database: utilization, keep-outs, pad sides, macro orientation, scan chains, routing layers |
| `ci-pinout` | `scripts/pinout.tcl` on the placed database against the committed pinout (`doc/pinout.rst`), then once on a copy with two signal pads swapped, which it must fail |
| `ci-formal` | `scripts/prove_mutants.sh`: the three mutants that the testbench leaves, proved equivalent to the RTL on their units by k-induction (SymbiYosys), one of them under an update-timing assumption; each unit also has a control mutation that must give a counterexample |
| `ci-place-timing` | `scripts/place_record_timing.tcl` on the placed database: worst setup slack at the slow corner with the forwarded clock's own path counted, against the placement target of 5% of the period in the flow's SDC (-0.385 ns at 7.69 ns), then once against 0 ns, which it must fail |

A clean clone with an empty HOME passed all eleven steps of the time at `7b13de2` (10 minutes, on ten cores beside a sign-off run), and all twelve, with `ci-four-state`, at `7743f55` (10 minutes, on 15 cores), at `bbc1e76` (9.5 minutes, on 15 cores) at `db009d4` (13 minutes, on three cores beside a sign-off run) and at `3b126d6` (9 minutes, on 15 cores); the later commits change the README only.

`make signoff` rebuilds to GDS, runs the whole sign-off of the 117.5 MHz grade and then the project's own scripts (`make checks`), and writes the hand-off views (`make views`) once both pass. `make signoff-130` runs the 130 MHz grade's sign-off on the same database and GDS, then the own checks that depend on the grade (`make checks-130`), and writes that grade's views under `build/views-130` only once it passes. `SIGNOFF_JOBS=6` lets the two run side by side on 15 cores. Both judge the stage `eco_clock`: routing and finishing (`final`, 33 minutes on twelve threads), one repair round on the routed database (`eco`, 15 minutes), the clock ECO with the buffering of the round's extracted electrical violators (`eco_clock`, 8 minutes), then the GDS (9 minutes on one core) (`signoff-15`). From an empty build folder the stages take about 70 minutes and the sign-off about 35 more, outside CI. The flow's constraints are those of the 130 MHz grade (`constraints/mangabey_func_130.sdc`, written with `design-130.json` by `scripts/grade_sdc.py` from the 117.5 MHz ones), so synthesis and every repair aim at 7.69 ns. `make grade-endpoints GRADE_RUN=build/signoff/NAME` lists and sorts a run's failing setup endpoints against the 130 MHz SDC, `make timing-excerpt` writes the timing excerpt of a sign-off run (with `TIMING_SDC` for the 130 MHz grade), and `make picture` the die picture above.

| own check | what it judges | seen to fail on |
|---|---|---|
| `check-scan` | shift through all four chains, bit-exact, and one capture with no unknown bit outside the SRAM read registers, on the placed and on the judged stage's routed netlist; the routed capture must equal the placed one bit for bit (`scan-2`) | one flop's D input left open (`SCAN_PLANT=1`); one flop's D tied against its expected capture in the routed netlist (`SCAN_PLANT=tie`) |
| `check-four-state` | no control output unknown after reset, idle and active | a planted fault, when the script was written (`4925bf6`) |
| `check-clock` | clock insertion from the pad and skew, every corner, registers and SRAM clock pins | a planted fault, when the script was written (`4925bf6`) |
| `check-current-density` | DC current density of every supply segment against the technology LEF | a planted fault, when the script was written (`4925bf6`) |
| `check-routing-layers` | every routed signal and clock wire on Metal2 to Metal5 | the same DEF against Metal2 to Metal4 |
| `check-stranded-diodes` | no net with an antenna diode over 100 um beyond its farthest logic load | the database of `eco-6` (29 nets) |
| `check-sensor-band` | nothing over the sensor outline on Metal2 to Metal5 but its own nets' Metal2 wires, no via (`scripts/sensor_band.py`) | a copy of the DEF with one Metal3 wire across the north band; the rebuild of `c34c836` with the earlier abstract (`sensor-1`) |
| `check-tm2-wide-space` | the kit's rule TM2.bR on the GDS: 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um (`scripts/tm2_wide_space.py`), which the sign-off DRC does not report | a planted layout, which must give its five markers; the power grid of the earlier ring spacing (three markers, `signoff-15`) |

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

- RTL of every unit, bit-exact with the Python reference model (`model/`), which also writes the test cases. RTL freeze at `7ffb5da`. Two changes since: the context store's counts as a packed array in `7b69796` (the sign-off `rtl` check of `signoff-1`), and the ring and FIFO mends of `1de3c7f`.
- Self-checking top-level testbench of ten runs, all passing, with mutants and coverage above their bars. Constraints for the modes `func`, `shift` and `capture`.
- Ring registers: the command toggle clears on the edge that sets ENGINE_RESET, so PENDING reads 0 from that edge on, and a sensor `done` held high through `rst_n` no longer refills SENSOR_DATA. The ring unit bench has a test for each (`engine_reset_after_table_read`, `sensor_done_held_through_reset`); both fail on the `ring_ctrl` of `c34c836` and pass now (CI step `ci-unit`).
- The sensor abstract obstructs Metal1 to Metal5 over its whole outline but for its Metal2 pins, reached from the north edge (`sensor-1`, `make check-sensor-band`, CI step `ci-sensor-band`).
- The FIFO write pointer's crossing entry and SDC comment give the argument that holds (it moves a frame at a time, so several Gray bits change together), and the simulation assertion `read_below_published` checks that no pop takes an unpublished word. It holds in the core bench at 3, 4 and 5 contexts and in the event-input bench, and fires in the event-input bench when its synchronized write pointer is forced ahead.
- Flow from synthesis to GDS: scan chains stitched by location, the designed clock trunk and H-tree with shift-mode hold repair, electrical and timing repair at global route, routing on Metal2 to Metal5 with antenna repair, one repair round on the routed database, a clock ECO, fill cells, seal ring and fill in the GDS.
- The detours round the macro rows are treated at their cause (`grt-1`, design review R12). The centre column's vertical tracks went to the interpolator's own nets and to the via stacks under every TopMetal1 strap. TopMetal1 straps at twice the pitch and an 85% cap for the global placer in the column cut the routed detours from 107 to 41 nets (17 to 1 over three times). Setup after routing went from -1.41 ns to +0.03 ns before any repair, so one repair round (`eco-7`) replaces the three of `eco-4` to `eco-6`. The IR drop rose from 0.30% to 0.47%, against 3%.
- The repair round takes the antenna diodes off every net that it repairs and deletes them after its last antenna round; `make check-stranded-diodes` finds no net with a far diode on `eco` (`eco-6` had 29).
- Placed timing meets its target once the forwarded clock's own path is counted (`place-8`, CI step `ci-place-timing`), with the placement's setup repair bounded at 1,000 passes (`place-9`).
- The clock ECO (`flow/eco_clock.tcl`, `eco_clock-2`) gives each register that the tree builder hung on a branch net a leaf within Liberty's fanout limit of 8: the nearest leaf if it drives fewer than 8 clock pins, else a leaf buffer of its own beside the register. It also gives each core driver that the repair round left over a slew or capacitance limit in its extracted parasitics a buffer of its own, and runs diode antenna rounds (`signoff-15`).
- The core ring's VDD and VSS sides stand 5 um apart on TopMetal2, so the ring keeps the kit's rule TM2.bR; `make check-tm2-wide-space` judges the rule on the GDS and found the three markers of the earlier spacing on its power grid (`signoff-15`).
- Release 1.0.2: `signoff run signoff/mangabey.toml --release` passed on main's database (`release-3`, `runs/release-3.rst`, timing excerpt `runs/release-3-timing.txt`). Release 1.0.1 (`release-2`) was the database before the ring's spacing changed. Release 1.0 (`release-1`) is superseded.
- Hand-off: `make views` (GDS, LEF, Liberty at three corners, both netlists, SPEF at three corners, SDC of every mode, the sensor's views), the pinout of all 48 pads (`doc/pinout.rst`, checked in CI), the timing excerpt script and the integration notes (`doc/integration.rst`).
- 130 MHz grade, as far as it goes: the locked limits, `signoff/mangabey-130.toml`, the grade's SDC and design description, `make signoff-130`, and a flow aimed at 7.69 ns whose database passes the 117.5 MHz sign-off (`signoff-15`) and misses 130 MHz on two one-cycle multiplies only (`signoff130-3`). Views and the timing excerpt take a grade's SDC; the 117.5 MHz views and both grades' timing excerpts (`runs/release-3-timing.txt`, `runs/signoff130-3-timing.txt`) were written.
- Scripts that the signed-off flow no longer runs stay in the tree, outside `make signoff` and CI: the further repair rounds `flow/eco2.tcl` and `flow/eco3.tcl` (`make eco2`, `make eco3`), which ran at `0ea0cca` (`eco-5`, `eco-6`), and the useful-skew option of `flow/eco_clock.tcl` (`eco_clock_skew_patterns`, empty by default), which ran at `a88a695` (`grade-5`).

Open:

- The 130 MHz grade: setup -0.154 ns on `held_3` and `held_4` (`signoff/pending`, row `mangabey-130:slack`). Its views and its `--release` run wait for a passing sign-off, and release 1.1 is not declared.
- The surviving mutants and the other weaknesses below.

Known weaknesses:

- Hold on main's database is +0.045 ns at the fast corner in shift and capture (into a scan input of the ring's data register) and +0.055 ns in func; the margin is small at every corner.
- No bench runs a sensor conversion through `rst_n` whose `done` rises near the release, so the limit in the interface's Resets table (keeps column for `rst_n`) is not tested.
- The four-state simulation runs without the FIFO assertion, which Icarus cannot read; the Verilator benches run it.
- The repair round leaves in place the chain buffers that the routed database already held: removing one of them (`rebuffer6499`) stopped OpenROAD with GRT-0703 in its global-route merge, a fault of the tool (`signoff-15`). Two such buffers stay at the ends of chains of the round's buffers, which the round removed.
- The kit's deck with its recommended rules on flags Pad.fR (metal leaving a pad opening should run at least 7 um) 633 times, in the 4 um band where each bond pad meets its I/O cell, both the kit's cells; the sign-off DRC notes them as inside black boxes and does not count them, and the band was not changed (`signoff-15`, a hand run of the deck's pad, TopMetal2, MIM and npn tables; the other three tables gave no marker). The kit's TopMetal2 table does not flag two lines wider than 5 um side by side, so TM2.bR is judged by the project's own script.
- OpenROAD's `repair_timing` aborted (`sta::RequiredCmp::requiredsSave`) on the netlist of the first form of the ring mend; the committed form places, but the fault is the tool's and can return with another netlist (`place-9`).
- The sensor band is judged on the abstract only; the analog layout's own metal under the pins is not known (`sensor-1`).
- The scan capture check takes its expected values from the placed netlist (`scan-2`), so a fault in both netlists passes. It simulates one load pattern and one capture edge without timing.
- The 512 flops fed by SRAM read data are masked in the capture comparison.
- There are no ATPG patterns and no fault coverage figure.
- Three mutants survive the testbench. Two are proved equivalent to the RTL; the third (the context store's `waiting` flag) only under an update-timing assumption that is not proved (`formal-1`, CI step `ci-formal`).
- The sign-off `rtl` check leaves 255 of 20,683 compare points to 20,000 random cycles.
- The kit's extra DRC rule decks are not run (the sign-off leaves them out above 10,000 cells). Nothing has been measured on silicon.
- The sensor's views are written from the analog team's interface figures, not extracted from its layout (`doc/integration.rst`).
