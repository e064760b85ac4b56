# Mangabey-POS

Mangabey-POS is a 16-channel gamma-camera event positioner on IHP SG13G2. It receives each event's 16 SiPM channel integrals on a source-synchronous byte bus, seeds the position at the centroid, refines it by maximum-likelihood Newton steps against per-channel response tables held in eight 512x64 SRAMs, and sends a 64-bit record (x, y, energy, tag, flags) on a forwarded-clock output bus. The core runs at 117.5 MHz and completes one event every 128 cycles (0.92 M events/s); a 130 MHz speed grade of the same die (1.016 M events/s) is in work. A register ring on its own 10 MHz clock loads the tables, sets the step count and runs the on-chip temperature sensor, which is a black box with its own supply pads. The chip is one flat level, `mangabey`, with 48 pads.

![Routed layout](doc/layout.png)

The specification is in `doc/`: the interface (`doc/interface.rst`), the plan with the arithmetic, schedule, clocking, floorplan and budgets (`doc/plan.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`, listed in `runs/index.rst`.

**117.5 MHz grade: signed off. 130 MHz grade: open, 0.596 ns short. Release 1.0 stays the released part; release 1.1 is not declared.**

- Release 1.0 (117.5 MHz) is the database that `release-1` passed with `signoff run --release` (30 checks). It is rebuilt from commit `593a687`: `git checkout 593a687`, then `make signoff` from an empty build folder, which `signoff-10` did in about three hours, giving routed, repaired and clock-ECO databases equal bit for bit to those of `release-1` (`runs/signoff-10.rst`). The tag `release-1.0` marks that commit.
- Main's flow now aims at the 130 MHz speed grade (core clock 7.69 ns, forwarded clock 15.38 ns, one event per 128 cycles, 1.016 M events/s; `signoff/mangabey-130.toml`). Its database passes the 117.5 MHz sign-off unchanged in limits: `signoff-11` (`make signoff` at `a88a695`) ended SIGNOFF PASS with 29 checks passed and the own checks passing in the same run.
- `signoff130-1` (`make signoff-130`) judged the same database and GDS against the 130 MHz limits and ended SIGNOFF OPEN with 27 checks passed: setup at the slow corner misses by 0.596 ns on 11 of 12,820 endpoints, all of them bits 21 to 31 of the interpolator's `held_4`. That register takes a 16-bit multiply (`operand_4a` times `operand_4b`) in one cycle, 7.25 ns of logic at the slow corner. The item stands in `signoff/pending`.
- Three attempts at 130 MHz missed (`runs/grade-1.rst` to `runs/grade-5.rst`):
  1. The flow aimed at 7.69 ns, with the read registers placed beside their SRAM pins, the SRAM clock pins 0.25 ns ahead and the repairs cleaned up (`grade-2`). The SRAM read paths, 230 of the 299 failing endpoints of the release 1.0 database (`grade-1`), closed. Global route then read -1.00 ns on `held_4`.
  2. The `held_4` registers placed beside their input logic (`grade-3`, `grade-4`): routed, repaired and signed off at -0.596 ns.
  3. Useful skew on `held_4` by a clock ECO (`grade-5`): -0.27 ns, with scan-shift hold at -0.04 ns on four of their scan inputs. The 0.6 ns skew cap leaves about 0.1 ns more.

  Closing the grade needs a pipeline stage in that multiply. The update window allows one (it returns at 33 of 64 cycles), but it is an RTL change, with its model, bench, mutant and review work, and it was not made.

The figures in this README come from the runs named in each row. The runs `signoff-11` and `signoff130-1` are at commit `a88a695`; the later commits add run records and documents only.

## Targets

Figures of the two speed grades on main's database (`signoff-11` and `signoff130-1`, one database and GDS); release 1.0's figures (`release-1`) are in `runs/release-1.rst`.

| target | specification | 117.5 MHz grade (`signoff-11`) | 130 MHz grade (`signoff130-1`) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks passed | OPEN, 27 passed, `slack` open |
| throughput | at most 128 core cycles per event | 128.00 | 128.00 (1.016 M events/s) |
| cells | about 32,000 in the first estimate; the sign-off size check's planned count is 64,000 | 45,574 after synthesis; 54,346 placed | same database |
| die area | at most 6,921,600 um2 (2,630.88 um square) | 6,921,530 um2 | same |
| setup, placed, slow corner | slack not below -5% of the period | -0.318 ns with the forwarded clock's path counted, against -0.38 ns at 7.69 ns (`grade-3`, CI step `ci-place-timing`) | same placement |
| setup, routed and extracted, every mode and corner | slack at least 0 | +0.224 ns | -0.596 ns at the slow corner in func (11 endpoints, `held_4`); +1.669 typical, +2.226 fast; shift and capture +1.381 |
| hold, routed and extracted, every mode and corner | slack at least 0 | +0.006 ns (fast corner, an SRAM data input) | +0.006 ns |
| slew, capacitance and fanout | Liberty's limits | met, 28 of 28 items | met, 28 of 28 |
| clock pin slew | at most 150 ps | at most 40.2 ps | at most 40.2 ps |
| clock insertion from the `clk` pad | at most 3.5 ns | 1.893 ns (slow) | 1.893 ns (slow) |
| clock skew | at most 0.6 ns | 0.440 ns (slow), 0.424 (typical), 0.381 (fast) | the same with its SDC |
| static IR drop | at most 3% per rail | 0.43% on VDD, 0.35% on VSS | 0.47% on VDD, 0.38% on VSS |
| DC current density | within the technology LEF's limits | worst 24.7% of the limit | worst 27.1% |
| power, sustained workload, typical corner | | 63.88 mW | 68.30 mW |
| routing layers | every signal and clock wire on Metal1 to Metal5 | Metal2 to Metal5 (`make check-routing-layers`) | same database |
| routing | no overflow, no violation | 0 overflow; 0 router markers after routing, the repair round and the clock ECO (`grade-4`) | same database |
| DRC, LVS, seal ring and fill | clean | DRC clean with density windows; LVS clean (26 of 26); extra rule decks not run | the same, run again |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95.0% | 93.3%, 95.0% |
| RTL coverage | 90% of lines and branches | 100%, 100% | 100%, 100% |

The own checks (`make checks`) ran in `signoff-11`: scan shift and capture on the placed and routed netlists, four-state, clock, current density, routing layers and stranded diodes all passed. `make checks-130` ran the two that depend on the grade (clock with the 130 MHz SDC, current density at the 130 MHz power) in `signoff130-1`, and both passed.

## Test command

```
make ci
```

`.ci/run` installs what the tests need and runs it. `make ci` runs, and counts, these steps:

| step | what it does |
|---|---|
| `ci-function` | `signoff run signoff/mangabey.toml --only lock,design,bench,coverage,mutants` |
| `ci-grade` | the 130 MHz grade's func SDC and design description equal what `scripts/grade_sdc.py` writes from the 117.5 MHz ones; the generator must stop on a base SDC without the core clock; `signoff validate` and `signoff run signoff/mangabey-130.toml --only lock,design,bench` (the locked bench at 7.69 ns) |
| `ci-flow` | synthesis, floorplan, scan, power grid and global placement, then the flow's checks (unconstrained endpoints, SDC objects that match nothing, illegal macros, unconnected supplies), each also run once on a planted bad input |
| `ci-early` | `signoff run signoff/mangabey.toml --early` on the placed database |
| `ci-model` | the reference model's tests (pytest) |
| `ci-floorplan` | `scripts/check_floorplan.tcl` on the placed database: utilization, keep-outs, pad sides, macro orientation, scan chains, routing layers |
| `ci-pinout` | `scripts/pinout.tcl` on the placed database against the committed pinout (`doc/pinout.rst`), then once on a copy with two signal pads swapped, which it must fail |
| `ci-formal` | `scripts/prove_mutants.sh`: the three mutants that the testbench leaves, proved equivalent to the RTL on their units by k-induction (SymbiYosys), one of them under an update-timing assumption; each unit also has a control mutation that must give a counterexample |
| `ci-place-timing` | `scripts/place_record_timing.tcl` on the placed database: worst setup slack at the slow corner with the forwarded clock's own path counted, against the placement target of 5% of the period in the flow's SDC (-0.38 ns at 7.69 ns), then once against 0 ns, which it must fail |

A clean clone with an empty HOME passed all seven steps of the time at `a4a301a` (14 minutes). With the eighth, `ci-pinout`, all eight passed at `a2ea479` (17 minutes) and at `593a687` (14 minutes, on three cores) and `cf97f37` (13 minutes, on 15 cores). With the ninth, `ci-grade`, all nine passed at `aefacb0` (17 minutes, on three cores beside a routing run) and at `d38c36b` (14 minutes, on seven cores); the later commits change records and documents only.

`make signoff` rebuilds to GDS, runs the whole sign-off of the 117.5 MHz grade and then the project's own scripts (`make checks`), and writes the hand-off views (`make views`) once both pass. `make signoff-130` runs the 130 MHz grade's sign-off on the same database and GDS, then the own checks that depend on the grade (`make checks-130`), and writes that grade's views under `build/views-130` only once it passes. `SIGNOFF_JOBS=6` lets the two run side by side on 15 cores. Both judge the stage `eco_clock`: routing and finishing (`final`, 62 minutes on twelve threads), one repair round on the routed database (`eco`, 39 minutes), the clock ECO (`eco_clock`, 10 minutes), then the GDS (23 minutes on one core) (`grade-4`). From an empty build folder the whole command takes about three hours on twelve cores, outside CI. The flow's constraints are those of the 130 MHz grade (`constraints/mangabey_func_130.sdc`, written with `design-130.json` by `scripts/grade_sdc.py` from the 117.5 MHz ones), so synthesis and every repair aim at 7.69 ns. `make grade-endpoints GRADE_RUN=build/signoff/NAME` lists and sorts a run's failing setup endpoints against the 130 MHz SDC, `make timing-excerpt` writes the timing excerpt of a sign-off run (with `TIMING_SDC` for the 130 MHz grade), and `make picture` the die picture above.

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
- 130 MHz grade, as far as it goes: the locked limits, `signoff/mangabey-130.toml`, the grade's SDC and design description, `make signoff-130`, and a flow aimed at 7.69 ns whose database passes the 117.5 MHz sign-off (`signoff-11`) and misses 130 MHz on one multiply only (`signoff130-1`). Views and the timing excerpt take a grade's SDC; the 117.5 MHz views and both grades' timing excerpts (`runs/signoff-11-timing.txt`, `runs/signoff130-1-timing.txt`) were written.

Open:

- The 130 MHz grade: setup -0.596 ns on `held_4` (`signoff/pending`, row `mangabey-130:slack`). Its views and its `--release` run wait for a passing sign-off, and release 1.1 is not declared.
- No `--release` run was made on main's database at 117.5 MHz; release 1.0 stays the one that `release-1` passed.
- The surviving mutants and the other weaknesses below.

Known weaknesses:

- Hold on main's database is +0.006 ns at the fast corner (an SRAM write-data input), against +0.048 ns in release 1.0.

- The scan capture check takes its expected values from the placed netlist (`scan-2`), so a fault in both netlists passes. It simulates one load pattern and one capture edge without timing.
- The 512 flops fed by SRAM read data are masked in the capture comparison.
- There are no ATPG patterns and no fault coverage figure.
- Three mutants survive the testbench. Two are proved equivalent to the RTL; the third (the context store's `waiting` flag) only under an update-timing assumption that is not proved (`formal-1`, CI step `ci-formal`).
- The sign-off `rtl` check leaves 255 of 20,683 compare points to 20,000 random cycles.
- The kit's extra DRC rule decks are not run (the sign-off leaves them out above 10,000 cells). Nothing has been measured on silicon.
- The sensor's views are written from the analog team's interface figures, not extracted from its layout (`doc/integration.rst`).
