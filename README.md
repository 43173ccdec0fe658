# Tania-XEQ

Tania-XEQ is the spatial crosstalk equalizer of a sequencing base-call chip.
Each of its two lanes takes a raster of wells (two 12-bit dye intensities and
a subtile number each) on an AXI4-Stream input, keeps two rows in SRAM line
buffers, filters each dye channel over the seven-well hexagonal neighbourhood
with 14 adaptive taps, calls a base, and sends the base and both corrected
channels out on its own AXI4-Stream output. A sign-error LMS loop adapts one
coefficient set for each of 64 subtiles. The block is hardened flat on ASAP7
at 909 ps (1.1 GHz, releases 1.0 and 1.1) and at 800 ps (1.25 GHz, releases
2.0 and 2.1) with clock gating, operand isolation and full scan: eight SRAM macros
and about 50,000 placed cells.

![Routed layout](doc/pictures/final.png)

*Routed design of runs `final-1` and `release-2` (the same layout), fill cells hidden: lane 0 south, lane 1
north, each with its three line buffers and its coefficient store along the
outer edge. Made by `make picture-final` from `flow/picture.tcl`. Release 1.1
changes a few dozen cells of this layout and would look the same at this scale.*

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

**Release 1.1** is release 1.0 with each SRAM macro's clock gated by its chip
enable, made as an ECO on the routed release 1.0 database: the RTL change is a
patch (`eco/sram_clock_gating/`) that `make` applies to a copy of the frozen
sources, and `flow/eco_sram_clock_gating.tcl` replaces the eight SRAM clock
buffers by clock gates at their places (`runs/eco_sram_clock_gating.rst`).
Its own sign-off configuration, `signoff/tania_xeq_sram_clock_gating.toml`,
includes the same locked limits and holds ports, pins and placement to
release 1.0 in a `[frozen]` table. It gave `SIGNOFF PASS` with every own check
passing (run `eco-1`, commit `ce9ea22`). The release run, `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of commit `f5ed228` with an empty
home folder, rebuilt release 1.0 and then the ECO from its database, and both
configurations gave `SIGNOFF PASS` with `--release` and nothing open; every
own check and hand-off check passed, and the views of both releases equal the
committed ones (run `release-4`, `runs/release_4.rst`, 1 hour 44 minutes).
Release 1.1's figures below come from `eco-1` and equal those of
`release-4`.

**Release 2.0** is the 1.25 GHz grade: release 1.1's function at 800 ps in
release 1.x's outline, pins and pin order, so that it takes release 1.1's
place on the chip, built anew from synthesis with constraints of its own
(`constraints/tania_xeq_1250mhz.*.sdc`) in `build/grade/1250mhz/`. Its
sign-off configuration, `signoff/tania_xeq_1250mhz.toml`, includes the
grade's locked limits and holds ports, pins, pin order and outline to release
1.0's final DEF in a `[frozen]` table. Release 1.1's RTL met 800 ps unchanged,
so `grades/1250mhz/` holds no applied patch; a restructured filter and L8
term that were tried at placement stay there as a trial. The layout built at
commit `e696c45` gave `SIGNOFF PASS` with every own check passing (run
`grade-1`, `runs/grade_1250mhz.rst`), and its figures are those below. The
release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an
empty home folder, rebuilt releases 1.0, 1.1 and 2.0, and all three gave
`SIGNOFF PASS` with `--release` and nothing open, with every own and hand-off
check passing and the views of all three equal to the committed ones (run
`release-5`, `runs/release_5.rst`, 3 hours 18 minutes). Its clone was made at
`89aa6d5` and fast-forwarded to `7aef2ec` during release 1.1's sign-off, to
give the grade's record check the figures that `grade-1` had recorded; the
run record lists what those commits changed.

![Release 2.0 layout](doc/pictures/release_2.0.png)

*Release 2.0, run `grade-1`, fill cells hidden, the same floorplan as release
1.0. Drawn with `flow/picture.tcl` (`make grade-picture`).*

**Release 2.1** is the 1.25 GHz grade with its power and hold cells cut and
spare cells added, under release 2.0's clock, constraints, locked limits,
outline, pins and pin order, built anew from synthesis in
`build/grade/1250mhz_low_power/` (`make lp-<stage>`, the grade's targets with
the variant's settings). Its RTL is release 2.0's with one patch,
`grades/1250mhz_low_power/operand_delay.patch`: the operand delay's stages 2
to 6 become five write-once entries behind their own gates, proved equal to
the released unit from reset (`make operand-delay-proof`). The flow adds one
delay buffer on each of stage 1's branches to the entries, 504 spare cells,
clock gate groups on one tree buffer, the SRAM gates a level higher behind a
shared buffer, delay cells for the hold repair at global routing, and tree
settings of its own (`flow/grade_1250mhz_low_power.mk`). The layout built at
commit `afe7acd` gave `SIGNOFF PASS` with
`signoff/tania_xeq_1250mhz_low_power.toml`, every goal and every own,
spare cell and hand-off check passing (run `lp-1`,
`runs/grade_low_power.rst`): standard-cell power 33.39 mW at full load
(release 2.0: 38.43), clock 6.04 mW (7.96), 2,387 hold cells (3,582), 53,340
placed cells with the spares apart (53,704), hold +8.3 ps at FF (+6.7) and
setup +19.4 ps at SS (+16.7). The release run, `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of commit `18dafbc` with an empty
home folder, rebuilt releases 1.0, 1.1 and 2.1, and all three gave `SIGNOFF
PASS` with `--release` and nothing open. Every own, hand-off and spare cell
check passed, and the views of all three and release 2.0's rebuilt views
equal the committed ones. The run took 1 hour 37 minutes (run `release-6`,
`runs/release_6.rst`), and release 2.1's figures equal `lp-1`'s. A first
attempt at `d586e8f` stopped in release 2.1's sign-off, whose make rebuilt
release 1.0's stages; the record gives the cause and the two fixes.

![Release 2.1 layout](doc/pictures/release_2.1.png)

*Release 2.1, run `lp-1`, fill cells hidden, the same floorplan as release
1.0. Drawn with `flow/picture.tcl` (`make lp-picture`).*

## Targets

| Target | Limit | Release 1.0 | Release 1.1 | Release 2.0 (800 ps) | Release 2.1 (800 ps) | Runs |
|---|---|---|---|---|---|---|
| Clock | 909 ps, 800 ps for releases 2.0 and 2.1; setup at SS, hold at SS and FF, 5% OCV | setup +37.3 ps (SS), hold +7.9 ps (FF), +27.4 ps (SS) | setup +37.3 ps, hold +8.1 ps (FF), +27.1 ps (SS) | setup +16.7 ps (SS), hold +6.7 ps (FF), +25.4 ps (SS); input delay 321.6 ps, output delay 410 ps | setup +19.4 ps (SS), hold +8.3 ps (FF), +25.3 ps (SS); the same port delays | sign-off, `release-2`, `eco-1`, `grade-1`, `lp-1`; paths through SRAMs are estimates |
| Shift mode | 5 ns | setup +2,507.6 ps, hold +7.9 ps | setup +2,507.3 ps, hold +8.1 ps | setup +2,542.6 ps, hold +6.7 ps | setup +2,502.6 ps, hold +8.3 ps | sign-off |
| Throughput | 940 wells per 1,000 cycles | 957 | 957 | 957 | 957 | bench `test=workload` in sign-off |
| Size | about 50,000 placed cells | 51,265 placed, 45,300 synthesized | 51,286 placed, 45,308 in the ECO netlist | 53,704 placed, 46,962 synthesized | 53,844 placed (53,340 with the 504 spares apart), 47,016 synthesized | sign-off |
| Outline | 3:2 at 52% starting utilization, fixed at RTL freeze | die 217.728 x 145.260 um (31,627 um2, the limits' goal), core 211.248 x 140.940 um, 51.95% | the same, held by `[frozen]` | the same, held by `[frozen]` and the layout check; starting utilization 52.45% (at most 58%) | the same, held by `[frozen]` and the layout check; starting utilization 52.88% | layout check, sign-off goals and `[frozen]` |
| Pin edges | inputs west, outputs east, clock and reset north | met | the same pins, held by `[frozen]` | the same pins, held by `[frozen]` and the layout check | the same pins, held by `[frozen]` and the layout check | layout check, sign-off `[frozen]` |
| Signal layers | M1 to M7, a third of M7 reserved, M8 and M9 power | M2 to M7; 1,134 of 3,402 M7 tracks blocked and open in the abstract; no signal above M7 | the same | the same | the same | layout and abstract checks, sign-off routing |
| SLVT share | under 32% of cells | 3.6% | 3.6% | 6.0% | 9.0% | own check |
| Static IR drop | 3% per rail | 1.62% (estimate) | 1.53% (estimate) | 1.48% (estimate, 2.85 and 4.55 mW a macro) | 1.32% (estimate) | sign-off |
| Flops behind clock gates | at least 90% | 96.0% | 96.0%, and all eight SRAM macros gated | 96.0%, and all eight SRAM macros gated | 95.9% (84 spare flops apart), and all eight SRAM macros gated | own check |
| Idle power | at most 15% of full load (standard cells) | 7.7% (2.44 of 31.89 mW) | 7.3% (2.34 of 31.85 mW) | 7.8% (3.00 of 38.43 mW) | 7.5% (2.50 of 33.39 mW) | own check |
| Partial-load power | at most 40% of full load (standard cells) | 28.6% (9.12 of 31.89 mW) | 28.4% (9.03 of 31.85 mW) | 28.8% (11.07 of 38.43 mW) | 28.2% (9.40 of 33.39 mW) | own check |
| Scan | eight chains, every flop | 12,297 flops in 8 chains of 1,537 and 1,538, shifted in simulation | the same | the same chains, shifted in simulation | 12,307 flops in 8 chains of 1,538 and 1,539, shifted in simulation (spare flops apart) | own check |
| Reset | no control output unknown after reset | clean on RTL and synthesized netlist, four states | clean on the patched RTL and the ECO netlist | clean on the RTL and the grade's netlist | clean on the RTL and the variant's netlist | own check |
| DRC | no class of error beyond a stock block's | 0 violations in each of 27 draws of 66 of 330 windows; 249 windows (75.5%) checked at least once, 81 never | 0 violations in the default draw and 45 seeded draws; all 24 windows that hold an ECO change checked, 291 of 330 in all, the 39 others listed | 0 violations in the default draw and 4 seeded draws; 167 of 330 windows checked | 0 violations in the default draw and 47 seeded draws; 287 of 330 windows checked, the 43 others listed | sign-off, `drc-draws-2` (`runs/drc_draws.rst`), `eco-1`, `eco-drc-draws-1` to `-3` (`runs/eco_drc_draws.rst`), `grade-1`, `grade-drc-draws-1`, `lp-1`, `lp-drc-draws-1` and `-2` (`runs/grade_low_power.rst`) |

Release 1.1's own targets (run `eco-1`; power per block at TT with the
sign-off parasitics, `make eco-power-figures`):

| ECO target | Release 1.0 | Release 1.1 |
|---|---|---|
| Full load, total (estimate) | 56.70 mW | 41.15 mW, target at most 45: met |
| Idle, total (estimate) | 27.15 mW | 3.62 mW, target at most 5: met |
| Partial load, total (estimate) | 33.85 mW | 12.37 mW, target at most 15: met |
| Standard-cell clock power, full load | 6.22 mW | 6.17 mW, lower (sign-off goal `clock_power_mw` at most 6.22) |
| Each macro's clock arrival, SS and FF | measured | within 3 ps of its own release 1.0 arrival (-2.9 to +2.6 ps; `make sram-clock-reports`) |
| Cells changed | | 8 gates for the 8 buffers, 21 hold cells, one tree buffer a size up, 17 logic cells moved aside (sign-off goals and `[frozen]`) |
| Every target of the specification, same limits | met | met (table above) |

The totals rest on the SRAM models, which charge 1.345 pJ on every clock edge
that reaches a macro, so their saving (15.5, 23.4 and 21.4 mW) is what the
models charge. The standard cells' own clock saving is only 0.05 mW at full
load and 0.10 mW idle. The tree buffer and the hold cells are beyond the
plan's list: six of the eight gates hang on one tree net, whose buffer had to
grow to carry their clock pins, and the hold cells restore the hold margin
that this cost (the run record gives the figures).

Release 2.0's own targets (run `grade-1`):

| Grade target | Limit | Release 2.0 |
|---|---|---|
| Setup, `func`, SS, 5% OCV | at least 0 ps at 800 ps | +16.7 ps (L2 filter products) |
| Hold, `func`, SS and FF | at least 0 ps | +25.4 ps (SS), +6.7 ps (FF) |
| Shift | 5 ns, setup and hold met | +2,542.6 ps, +6.7 ps |
| Throughput | at least 940 wells per 1,000 cycles, same bench | 957 |
| Outline, pins, pin order | release 1.x's | held by `[frozen]`, the die area goal and `make grade-check-layout` |
| Starting utilization | at most 58% | 52.45% |
| SLVT share | under 32% of cells | 6.0% |
| Flops behind clock gates | at least 90%, and the eight SRAM macros gated | 96.0%; every macro behind its own gate (`make grade-sram-clocks`) |
| Idle / partial standard-cell power | at most 15% / 40% of full load | 7.8% / 28.8% |
| Static IR drop | within 3% per rail | 1.48% (estimate) |
| Layers | M1 to M7 with a third of M7 reserved, M8 and M9 power | the same as release 1.x |
| Placed cells | reported beside release 1.0's 51,265 | 53,704 |
| Hold cells | reported beside release 1.0's 3,292 | 3,582 |

Release 2.1's own targets (run `lp-1`; power at TT with the sign-off
parasitics, `make lp-power-figures`; each figure beside release 2.0's
`grade-1`):

| Target | Release 2.0 | Release 2.1 |
|---|---|---|
| Every target of the grade, same limits | met, `SIGNOFF PASS` | met, `SIGNOFF PASS` (tables above) |
| Standard-cell power, full load | 38.43 mW | 33.39 mW, target at most 34.59: met (13.1% less); sign-off goal `stdcell_power_mw` 33.41 |
| Standard-cell power, idle and partial | 3.00 and 11.07 mW (7.8%, 28.8%) | 2.50 and 9.40 mW (7.5%, 28.2%): not above release 2.0's and within 15% and 40%: met |
| Standard-cell clock power, full load | 7.96 mW | 6.04 mW, not above release 2.0's: met (sign-off goal `clock_power_mw`) |
| Sign-off power figure `power_mw` (counts the macros twice) | 75.11 mW | 70.06 mW, goal at most 71.27: met |
| Hold cells, with the operand delay's 358 branch buffers | 3,582 | 2,387, target at most 2,686: met; by cause in `runs/grade_low_power.rst` |
| Placed cells, spares apart | 53,704 | 53,340: met |
| Hold slack at FF | +6.7 ps | +8.3 ps, target at least +6 ps: met |
| Spare cells | none | 504 in 42 clusters of 12 (0.94% of placed cells), by kind in `runs/grade_low_power.rst` (`make lp-spare-cells`) |

## Power

At TT with the sign-off parasitics and each bench run's activity on the final
netlist (`make power-figures` for release 1.0, run `release-2`; `make
eco-power-figures` for release 1.1, run `eco-1`; `make grade-power-figures`
for release 2.0 at 1.25 GHz, run `grade-1`; `make lp-power-figures` for
release 2.1, run `lp-1`), in mW for one block:

| Load | Release | Total (estimate) | SRAMs (estimate) | Standard cells | Clock | Internal | Switching | Leakage |
|---|---|---|---|---|---|---|---|---|
| Full, `test=workload` | 1.0 | 56.70 | 24.81 | 31.89 | 6.22 | 20.03 | 11.78 | 0.08 |
| | 1.1 | 41.15 | 9.30 | 31.85 | 6.17 | 20.03 | 11.74 | 0.08 |
| | 2.0, 800 ps | 48.85 | 10.43 | 38.43 | 7.96 | 24.42 | 13.90 | 0.10 |
| | 2.1, 800 ps | 43.82 | 10.43 | 33.39 | 6.04 | 20.44 | 12.83 | 0.12 |
| Idle, `test=idle` | 1.0 | 27.15 | 24.71 | 2.44 | 1.32 | 1.49 | 0.85 | 0.11 |
| | 1.1 | 3.62 | 1.28 | 2.34 | 1.22 | 1.47 | 0.76 | 0.11 |
| | 2.0, 800 ps | 4.32 | 1.32 | 3.00 | 1.69 | 1.96 | 0.90 | 0.14 |
| | 2.1, 800 ps | 3.82 | 1.32 | 2.50 | 1.21 | 1.50 | 0.84 | 0.15 |
| Partial, `test=partial` | 1.0 | 33.85 | 24.74 | 9.12 | 2.49 | 5.75 | 3.28 | 0.09 |
| | 1.1 | 12.37 | 3.34 | 9.03 | 2.40 | 5.74 | 3.20 | 0.09 |
| | 2.0, 800 ps | 14.72 | 3.66 | 11.07 | 3.17 | 7.14 | 3.82 | 0.11 |
| | 2.1, 800 ps | 13.06 | 3.66 | 9.40 | 2.34 | 5.78 | 3.50 | 0.13 |

The chip's four blocks draw four times as much: 226.8, 108.6 and 135.4 mW
in release 1.0, 164.6, 14.5 and 49.5 mW in release 1.1, 195.4, 17.3 and
58.9 mW in release 2.0, and 175.3, 15.3 and 52.2 mW in release 2.1.
Sign-off's own power figure (79.87, 64.20, 75.11 and 70.06 mW) adds the drop analysis's assumed power per macro (2.5 and 4 mW,
2.85 and 4.55 mW at 1.25 GHz) to the SRAM models' power, so it counts the
macros twice;
`doc/integration.rst` explains the SRAM figures.

## Hand-off views

| View | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Target |
|---|---|---|---|---|---|
| GDS | `build/views/tania_xeq.gds` | `build/eco/sram_clock_gating/views/tania_xeq.gds` | `build/grade/1250mhz/views/tania_xeq.gds` | `build/grade/1250mhz_low_power/views/tania_xeq.gds` | `make views`, `make eco-views`, `make grade-views`, `make lp-views` |
| LEF abstract, reserved M7 tracks open | `views/tania_xeq.lef` (committed) | `views/release_1.1/tania_xeq.lef` (committed) | `views/release_2.0/tania_xeq.lef` (committed) | `views/release_2.1/tania_xeq.lef` (committed) | checked by `make check-abstract`, `make eco-handoff-checks`, `make grade-handoff-checks`, `make lp-handoff-checks` |
| Liberty, SS and FF, mode `func` | `views/tania_xeq_ss.lib`, `_ff.lib` (committed) | `views/release_1.1/tania_xeq_ss.lib`, `_ff.lib` (committed) | `views/release_2.0/tania_xeq_ss.lib`, `_ff.lib` (committed, 800 ps) | `views/release_2.1/tania_xeq_ss.lib`, `_ff.lib` (committed, 800 ps) | checked by `make check-liberty`, `make eco-handoff-checks`, `make grade-handoff-checks`, `make lp-handoff-checks` |
| Scan netlist | `build/views/tania_xeq.v` | `build/eco/sram_clock_gating/views/tania_xeq.v` | `build/grade/1250mhz/views/tania_xeq.v` | `build/grade/1250mhz_low_power/views/tania_xeq.v` | |
| SPEF (one extraction serves every corner) | `build/views/tania_xeq.spef` | `build/eco/sram_clock_gating/views/tania_xeq.spef` | `build/grade/1250mhz/views/tania_xeq.spef` | `build/grade/1250mhz_low_power/views/tania_xeq.spef` | |
| SDC, modes `func` and `shift` | `build/views/tania_xeq.func.sdc`, `.shift.sdc` | `build/eco/sram_clock_gating/views/` | `build/grade/1250mhz/views/` | `build/grade/1250mhz_low_power/views/` | |
| Scan chain description | `build/views/tania_xeq.scan_chains.txt` | `build/eco/sram_clock_gating/views/` | `build/grade/1250mhz/views/` | `build/grade/1250mhz_low_power/views/` | |

Each release's sign-off holds its committed LEF and Liberty models equal to
the rebuilt ones (`[[rebuilt]]`); `make update-views`, `make
eco-update-views`, `make grade-update-views` and `make lp-update-views` copy
them after a change.
Release 2.0's abstract has release 1.0's pins and size, and its Liberty
models are timed at 800 ps. Its arcs start at the clock pin and hold about
290 ps of clock insertion, so the chip must balance that pin as for release
1.x: the port budgets count from the mean register clock arrival
(`doc/integration.rst`). Release 2.1's views have the same pins and size and
are also timed at 800 ps; its tree is deeper (mean register arrival 325.1 ps
at SS against 290.2), so the same balance applies with that insertion, and
counted from the mean the SS model meets every port budget with 3.3 ps left
at `m1_axis_tready` (release 2.0: 7.0 ps at `m0_axis_tready`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) on release 1.0, on the patched sources of release 1.1, on
the grade's sources of release 2.0 and on the variant's of release 2.1, side
by side, the macro clock checks in every bench run of releases 1.1, 2.0 and
2.1 and on their broken copies, the operand delay's sequential proof and the
same proof failing with four and with six entries, the
SRAM clock comparison, the grade's layout check, SRAM clock summary and
abstract pin comparison on their bad inputs, the ECO window script on its
bad inputs, the flow through
placement with a gate on the placed stage (a constraint that matches nothing,
an unconstrained endpoint, an illegal macro or a supply pin on no net stops
it), the floorplan and scan check and that check on its bad case in
`tests/cases/`, the Liberty check, the DRC window coverage scripts, the spare
cell check, the power breakdown and the hold cause scripts on their bad
cases, equivalence of the placed netlist with the RTL, and the sign-off
command's early check on the placed DEF. It ends with a line `N passed, N
failed`.

`make signoff` rebuilds release 1.0 from a clean checkout to GDS and the
views, runs the whole `signoff run signoff/tania_xeq.toml`, then the project's
own checks and their bad cases (`make own-checks`, `own-checks-cases`), the
power figures (`make power-figures`, `power-figures-cases`) and the checks of
the hand-off views (`make handoff-checks`: abstract, Liberty, scan chains,
each with its bad cases). Then it builds release 1.1 from that database (`make
eco-signoff`: the ECO netlist, the ECO layout and its views, `signoff run
signoff/tania_xeq_sram_clock_gating.toml`, the equivalence proof of the
patched RTL, ECO netlist and ECO layout, the SRAM clock comparison, the own
checks, the power figures and the hand-off checks on the ECO layout). Then it
builds release 2.1 from its own synthesis (`make lp-signoff`: the variant's
flow and views, `signoff run signoff/tania_xeq_1250mhz_low_power.toml`, the
grade's layout check, SRAM clock summary, own checks, power figures, hand-off
checks and the spare cell check), and rebuilds release 2.0, which release 2.1
replaces, to its views and compares them with the committed ones (`make
grade-views-check`); `make grade-signoff` still signs off release 2.0 alone.
It fails if anything fails. `make signoff SIGNOFF_FLAGS=--release` is the release run,
in which nothing may be open. Single stages: `make synth`, `floorplan`,
`place`, `place-gate`, `cts`, `grt`, `route`, `final`, `views`, `equiv`,
`early`, `check-layout`, `clock-tree-report`, `picture-final`; for release
1.1 `make eco-sources`, `eco-synth`, `eco-route`, `eco-final`, `eco-views`,
`eco-equiv`, `sram-clock-reports`, `eco-gate-sizes` (the size table's
trials), `eco-bench-checks`, `eco-assertion-cases`; for release 2.0 `make
grade-sources`, `grade-synth`, `grade-floorplan`, `grade-place`, `grade-cts`,
`grade-grt`, `grade-route`, `grade-final`, `grade-views`, `grade-equiv`,
`grade-slack SLACK_STAGE=3_place` (worst slack by class),
`grade-check-layout`, `grade-sram-clocks`, `grade-clock-tree-report`,
`grade-bench-checks`, `grade-picture`, `grade-drc-draws`,
`grade-drc-coverage`, `grade-drc-all-coverage`; for release 2.1 the same targets with the prefix
`lp-` in place of `grade-`, and `make operand-delay-proof`,
`operand-delay-proof-cases`, `power-breakdown` (with
`POWER_BREAKDOWN_NETLIST=...`; `power-breakdown-release-2.0`),
`hold-causes`, `clock-levels` (release 2.0's layout unless told otherwise)
and `spare-cells-check`; seeded DRC draws and the share of the
die they checked: `make -j 2 drc-draws DRC_SEEDS="..."`, `make
drc-coverage`, and on release 1.1 `make -j 2 eco-drc-draws`, `make
eco-drc-coverage`. A stage runs again when the content of its inputs changes.
`build/` may be a link to a cache folder; a clean checkout builds it from
scratch.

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
hold the die area as a goal. Release 1.1 changes the frozen sources only by
its patches in `eco/sram_clock_gating/`, release 2.0 uses release 1.1's
sources as they are, and release 2.1 adds one patch of its own in
`grades/1250mhz_low_power/`.

Closed: specification, reference model, RTL of both lanes with all eight
macros, testbench (12 runs, unknown-command packets cut by wells among them),
coverage and mutants in CI, constraints for both modes, floorplan, power grid,
placement, clock tree, routing, GDS, the hand-off views and their checks, the
whole sign-off run with `--release` (`SIGNOFF PASS`), the own checks of scan
shift, four-state reset, gating share, SLVT share and power ratios, the three
power figures, and records of the worst paths (`runs/worst_paths.rst`) and
the clock tree (`runs/clock_tree.rst`). Release 1.1: the RTL patch, the test
patch with its broken cases, the ECO stage, its sign-off (`SIGNOFF PASS`), the
own and hand-off checks on its layout, every macro's clock within 3 ps, the
three power targets, and its views. Release 2.0: constraints, configuration
and flow of the grade, the trials at placement, the clock hooks that keep
each SRAM's own gate, the grade's layout check (release 1.0's outline and
pins, at most 58%), its sign-off (`SIGNOFF PASS`), the own and hand-off
checks on its layout, the three power figures at 1.25 GHz, and its views.
Release 2.1: the operand delay patch, its sequential proof from reset and the
two bad depths, release 2.0's power by unit and kind and its hold cells by
cause, the branch buffers, clock gate groups, SRAM gate buffer, delay cells
at global routing and tree settings, the spare cells and their check, its
sign-off (`SIGNOFF PASS`, run `lp-1`), the own, spare and hand-off checks on
its layout, every power, hold, cell and spare target of the plan, its views,
and the release run of releases 1.0, 1.1 and 2.1 (`release-6`).

Open or not done:

- The SRAMs have typical timing and power views only, so their paths, the
  drop and every power figure that includes them are estimates. Their models
  charge the same power on every clock edge that reaches them, enabled or
  not, so release 1.1's SRAM saving is what the models charge.
- The kit has no GDS for the fakeram macros, so they stand in the GDS as
  empty cells taken by their LEF pins.
- DRC checks 66 of 330 windows a run. 27 draws passed on the release 1.0
  layout and together checked 249 windows (75.5%, read from each run's window
  clips by `make drc-coverage`); 81 were never drawn, 41 of them at least
  half under an SRAM macro and most of the rest on the die's edge rows and
  columns (`runs/drc_draws.rst`). `make drc-coverage` fails on that.
  Release 1.1's layout was checked in its default draw and 45 seeded draws,
  all clean. Together they checked every window that holds an ECO change
  and 291 of the 330. The 39 others, 17 of them at least half under a
  macro, were drawn by no probe of seeds 1 to 80, and each is listed in
  `runs/eco_drc_draws.rst` (run `eco-drc-draws-3`). Release 2.1's layout
  was checked in the default draw and 47 seeded draws, all clean, 287 of
  the 330. The 43 others, 21 under a macro, were likewise drawn by no probe
  of seeds 1 to 80, and each is listed (`make lp-drc-all-coverage`, run
  `lp-drc-draws-2`). So not every window of releases 1.1 and 2.1 is
  checked, as the plan asks. Each unchecked window is listed with its
  reason, and `make eco-drc-all-coverage` and `make lp-drc-all-coverage`
  fail on them. Release 2.0's layout was checked in sign-off's default
  draw and four seeded draws, all clean, 167 of the 330 windows (`make
  grade-drc-coverage`).
- OpenROAD's global router does not use the open strips of the abstract over
  reserved M7 tracks; a chip routed with it needs route guides there
  (`runs/abstract_lef.rst`).
- One mutant survives that we read as changing no output
  (`doc/verification.rst`).
- The macro clock checks of release 1.1 run in the project's own bench runs
  only: sign-off counts their `bind` as the bench reaching inside the design
  (`doc/verification.rst`).
- Release 1.1 changes more than the plan's eight gates: one tree buffer a
  size up, 21 hold cells and 17 logic cells moved aside, and its standard-cell
  clock saving is 0.05 mW at full load, not a few tenths
  (`runs/eco_sram_clock_gating.rst`).
- Flat timing across a hierarchy does not apply, since the block is hardened
  flat and the sign-off command times it whole.
- Release 2.0 keeps +6.7 ps of hold at FF; flat chip timing may take 4 to 6
  ps of that. Its Liberty arcs, counted from the clock pin, exceed the output
  budget by up to 86 ps, so the chip must balance the block's clock pin by
  its insertion (about 290 ps at SS); counted from the mean register clock
  arrival, as the constraints do, every port is within budget.
- The restructured filter and L8 term of release 2.0's placement trial
  (`grades/1250mhz/trials/`) were not taken past placement.
- Release 2.1's sequential proof compares `window` only from the first
  well's entry on, since stage 1 is reset in neither unit; the equivalence
  tool stopped undecided on this change.
- Release 2.1's placement left the L2 and L8 classes short with ideal clocks
  (-21.9 and -49.8 ps); the repair after the tree closed them.
- Release 2.1's Liberty model meets the port budgets, counted from the mean
  clock arrival, with 3.3 ps left at `m1_axis_tready`, less than release
  2.0's 7.0 ps.
- Release 2.0's and 2.1's power breakdowns split the power of cells that
  serve several units evenly among them, and the timer adds both supply
  groups of the kit's clock-pin tables; both are read as they are.
- Release 2.0's bench runs clock at the locked design description's 909 ps,
  but the power runs, which use 800 ps; timing at 800 ps is sign-off's.
