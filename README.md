# Tania-XEQ

Tania-XEQ is the spatial crosstalk equalizer of a sequencing base-call chip.
Each of its two lanes takes a raster of wells (two 12-bit dye intensities and
a subtile number each) on an AXI4-Stream input, keeps two rows in SRAM line
buffers, filters each dye channel over the seven-well hexagonal neighbourhood
with 14 adaptive taps, calls a base, and sends the base and both corrected
channels out on its own AXI4-Stream output. A sign-error LMS loop adapts one
coefficient set for each of 64 subtiles. The block is hardened flat on ASAP7
at 909 ps (1.1 GHz) with clock gating, operand isolation and full scan: eight
SRAM macros and about 50,000 placed cells.

![Routed layout](doc/pictures/final.png)

*Routed design of runs `final-1` and `release-2` (the same layout), fill cells hidden: lane 0 south, lane 1
north, each with its three line buffers and its coefficient store along the
outer edge. Made by `make picture-final` from `flow/picture.tcl`.*

**Release 1.0.** `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of
commit `e94edaf`, with an empty home folder, rebuilt the block from the RTL to
GDS and the hand-off views, and `signoff run signoff/tania_xeq.toml --release`
gave `SIGNOFF PASS` with nothing open; every own check, every bad case and the
hand-off checks passed (run `release-2`, `runs/release_2.rst`). The figures
below come from that run unless another is named; they equal those of the
first signed-off layout (`final-1`, RTL frozen at `0888f00`). Figures that
rest on the SRAMs' typical-only models are marked (estimate). The same
release run, repeated on a replaced build machine from a fresh clone of
commit `6f08eb3`, rebuilt the same block with the recorded figures and the views
unchanged (run `release-3`, `runs/release_3.rst`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 909 ps; setup at SS, hold at SS and FF, 5% OCV | setup +37.3 ps (SS), hold +7.9 ps (FF), +27.4 ps (SS); paths through SRAMs are estimates | sign-off, `release-2` |
| Shift mode | 5 ns | setup +2,507.6 ps, hold +7.9 ps | sign-off, `release-2` |
| Throughput | 940 wells per 1,000 cycles | 957 | bench `test=workload` in sign-off, `release-2` |
| Size | about 50,000 placed cells | 51,265 placed, 45,300 synthesized | sign-off, `release-2` |
| Outline | 3:2 at 52% starting utilization, fixed at RTL freeze | die 217.728 x 145.260 um (31,627 um2, the limits' goal), core 211.248 x 140.940 um, 51.95% | layout check and sign-off goals, `release-2` |
| Pin edges | inputs west, outputs east, clock and reset north | met | layout check, `release-2` |
| Signal layers | M1 to M7, a third of M7 reserved, M8 and M9 power | M2 to M7; 1,134 of 3,402 M7 tracks blocked and open in the abstract; no signal above M7 | layout and abstract checks, sign-off routing, `release-2` |
| SLVT share | under 32% of cells | 3.6% | own check, `release-2` |
| Static IR drop | 3% per rail | 1.62% (estimate) | sign-off, `release-2` |
| Flops behind clock gates | at least 90% | 96.0% | own check, `release-2` |
| Idle power | at most 15% of full load (standard cells) | 7.7% (2.44 of 31.89 mW) | own check, `release-2` |
| Partial-load power | at most 40% of full load (standard cells) | 28.6% (9.12 of 31.89 mW) | own check, `release-2` |
| Scan | eight chains, every flop | 12,297 flops in 8 chains of 1,537 and 1,538, shifted in simulation | own check, `release-2` |
| Reset | no control output unknown after reset | clean on RTL and synthesized netlist, four states | own check, `release-2` |
| DRC | no class of error beyond a stock block's | 0 violations in each of 27 draws of 66 of 330 windows; 249 windows (75.5%) checked at least once, 81 never | sign-off, `release-3` and `drc-draws-2` (`runs/drc_draws.rst`) |

## Power

At TT with the sign-off parasitics and each bench run's activity on the final
netlist (`make power-figures`, run `release-2`), in mW for one block:

| Load | Total (estimate) | SRAMs (estimate) | Standard cells | Clock | Internal | Switching | Leakage |
|---|---|---|---|---|---|---|---|
| Full, `test=workload` | 56.70 | 24.81 | 31.89 | 6.22 | 20.03 | 11.78 | 0.08 |
| Idle, `test=idle` | 27.15 | 24.71 | 2.44 | 1.32 | 1.49 | 0.85 | 0.11 |
| Partial, `test=partial` | 33.85 | 24.74 | 9.12 | 2.49 | 5.75 | 3.28 | 0.09 |

The chip's four blocks draw four times as much: 226.8, 108.6 and 135.4 mW.
Sign-off's own power figure (79.87 mW) adds the drop analysis's assumed
2.5 and 4 mW per macro to the SRAM models' power, so it counts the macros
twice; `doc/integration.rst` explains the SRAM figures.

## Hand-off views

| View | Where | Target |
|---|---|---|
| GDS | `build/views/tania_xeq.gds` | `make views` |
| LEF abstract, reserved M7 tracks open | `views/tania_xeq.lef` (committed) | `make views`, checked by `make check-abstract` |
| Liberty, SS and FF, mode `func` | `views/tania_xeq_ss.lib`, `views/tania_xeq_ff.lib` (committed) | `make views`, checked by `make check-liberty` |
| Scan netlist | `build/views/tania_xeq.v` | `make views` |
| SPEF (one extraction serves every corner) | `build/views/tania_xeq.spef` | `make views` |
| SDC, modes `func` and `shift` | `build/views/tania_xeq.func.sdc`, `.shift.sdc` | `make views` |
| Scan chain description | `build/views/tania_xeq.scan_chains.txt` | `make views` |

Sign-off holds the committed LEF and Liberty models equal to the rebuilt ones
(`[[rebuilt]]`); `make update-views` copies them after a change.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through placement with a gate on the placed
stage (a constraint that matches nothing, an unconstrained endpoint, an
illegal macro or a supply pin on no net stops it), the floorplan and scan
check and that check on its bad case in `tests/cases/`, the Liberty check and
the DRC window coverage script on their bad cases, equivalence of the
placed netlist with the RTL, and the sign-off command's early check on the
placed DEF. It ends with a line `N passed, N failed`.

`make signoff` rebuilds from a clean checkout to GDS and the views, runs the
whole `signoff run signoff/tania_xeq.toml`, then the project's own checks and
their bad cases (`make own-checks`, `own-checks-cases`), the power figures
(`make power-figures`, `power-figures-cases`) and the checks of the hand-off
views (`make handoff-checks`: abstract, Liberty, scan chains, each with its
bad cases). `make signoff SIGNOFF_FLAGS=--release` is the release run, in
which nothing may be open. Single stages: `make synth`, `floorplan`, `place`,
`place-gate`, `cts`, `grt`, `route`, `final`, `views`, `equiv`, `early`,
`check-layout`, `clock-tree-report`, `picture-final`; seeded DRC draws and
the share of the die they checked: `make -j 2 drc-draws DRC_SEEDS="..."`,
`make drc-coverage`. A stage runs again when
the content of its inputs changes. `build/` may be a link to a cache folder;
a clean checkout builds it from scratch.

## Tools

The project needs the installed sign-off command `signoff`; only its
`SIGNOFF PASS` counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst), which also holds everything
that names them. OpenROAD runs the placed-stage gate and draws the pictures,
and KLayout merges the GDS.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, beats, packets, status and outcomes
- [doc/integration.rst](doc/integration.rst): what the chip provides and gets
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/verification.rst](doc/verification.rst): bench runs, coverage, mutants, weaknesses
- [runs/index.rst](runs/index.rst): the run table and records; `runs/signoff.csv` is written by `signoff run --record`

## Status

The RTL is frozen at commit `0888f00` (see `runs/rtl_freeze.rst`), and the
outline with it. The outline is set as numbers in the flow, and the limits
hold the die area as a goal.

Closed: specification, reference model, RTL of both lanes with all eight
macros, testbench (12 runs, unknown-command packets cut by wells among them),
coverage and mutants in CI, constraints for both modes, floorplan, power grid,
placement, clock tree, routing, GDS, the hand-off views and their checks, the
whole sign-off run with `--release` (`SIGNOFF PASS`), the own checks of scan
shift, four-state reset, gating share, SLVT share and power ratios, the three
power figures, and records of the worst paths (`runs/worst_paths.rst`) and
the clock tree (`runs/clock_tree.rst`).

Open or not done:

- The SRAMs have typical timing and power views only, so their paths, the
  drop and every power figure that includes them are estimates. Their models
  charge the same power on every clock edge, enabled or not.
- The kit has no GDS for the fakeram macros, so they stand in the GDS as
  empty cells taken by their LEF pins.
- DRC checks 66 of 330 windows a run. 27 draws passed on the final layout
  and together checked 249 windows (75.5%, read from each run's window
  clips by `make drc-coverage`); 81 were never drawn, 41 of them at least
  half under an SRAM macro and most of the rest on the die's edge rows and
  columns (`runs/drc_draws.rst`). `make drc-coverage` fails on that.
- OpenROAD's global router does not use the open strips of the abstract over
  reserved M7 tracks; a chip routed with it needs route guides there
  (`runs/abstract_lef.rst`).
- One mutant survives that we read as changing no output
  (`doc/verification.rst`).
- No ECO has been asked for. Flat timing across a hierarchy does not apply,
  since the block is hardened flat and the sign-off command times it whole.
