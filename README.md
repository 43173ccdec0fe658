# Tania-XEQ

Tania-XEQ is the spatial crosstalk equalizer of a sequencing base-call chip.
Each of its two lanes takes a raster of wells on an AXI4-Stream input, filters
both dye channels over the seven-well hexagonal neighbourhood with 14 taps that
a sign-error LMS loop adapts for each of 64 subtiles, calls a base and sends it
out with the corrected channels. The block is hardened flat on ASAP7 with
eight SRAM macros and about 50,000 placed cells, at 909 ps (1.1 GHz) in
releases 1.0 and 1.1 and at 800 ps (1.25 GHz) in releases 2.x.

![Release 2.1 layout](doc/pictures/release_2.1.png)

*Release 2.1 (run `lp-1`) without fill cells, drawn by `make lp-picture`.
Release 2.2 keeps every cell in its place, so its cells draw the same picture;
its flag wiring lies over the spares at the east edge of each lane. Lane 0 is
in the south half and lane 1 in the north, each with its line buffers and
coefficient store on the outer edge.*

## Releases

| Release | Clock | Content | Records |
|---|---|---|---|
| 1.0 | 909 ps | the frozen RTL | [sign-off](runs/signoff_final.rst), [release run](runs/release_2.rst) |
| 1.1 | 909 ps | 1.0 with each SRAM clock gated by its chip enable, an ECO on 1.0's routed database | [ECO](runs/eco_sram_clock_gating.rst), [release run](runs/release_4.rst) |
| 2.0 | 800 ps | 1.1's function, outline and pins, built anew from synthesis | [grade](runs/grade_1250mhz.rst), [release run](runs/release_5.rst) |
| 2.1 | 800 ps | 2.0 with less power, fewer hold cells and 504 spare cells, the chip's block at 1.25 GHz | [variant](runs/grade_low_power.rst), [release run](runs/release_6.rst) |
| 2.2 | 800 ps | 2.1 with two limit flags in bits 31:30 of result beats, a metal-only ECO on 2.1's routed database from its spare cells | [ECO](runs/eco_limit_flags.rst), [release run](runs/release_7.rst) |

The RTL is frozen at commit `0888f00` ([RTL freeze](runs/rtl_freeze.rst)).
The [integration notes][i] give what the chip sees of each release, and
[Runs](runs/index.rst) lists every run.

## Targets and results

| Target | Limit | 1.0 | 1.1 | 2.0 | 2.1 | 2.2 |
|---|---|---|---|---|---|---|
| Setup, `func`, SS (ps) | 0 at 909 or 800 ps | +37.3 | +37.3 | +16.7 | +19.4 | +3.7 |
| Hold, `func`, FF / SS (ps) | 0 | +7.9 / +27.4 | +8.1 / +27.1 | +6.7 / +25.4 | +8.3 / +25.3 | +8.3 / +25.3 |
| Setup / hold, `shift`, 5 ns (ps) | 0 | +2,507.6 / +7.9 | +2,507.3 / +8.1 | +2,542.6 / +6.7 | +2,502.6 / +8.3 | +2,503.6 / +8.3 |
| Wells per 1,000 cycles | 940 | 957 | 957 | 957 | 957 | 957 |
| Placed cells | about 50,000 | 51,265 | 51,286 | 53,704 | 53,844 (53,340 without spares) | 53,844, as 2.1 |
| Starting utilization | 52%, at most 58% in 2.x | 51.95% | as 1.0 | 52.45% | 52.88% | as 2.1 |
| SLVT share | under 32% | 3.6% | 3.6% | 6.0% | 9.0% | 9.0% |
| Static IR drop (estimate) | 3% | 1.62% | 1.53% | 1.48% | 1.32% | 1.32% |
| Flops behind clock gates | 90% | 96.0% | 96.0% | 96.0% | 95.9% | 95.9% |
| Standard cells, full load (mW) | 34.59 in 2.1 | 31.89 | 31.85 | 38.43 | 33.39 | 33.52 |
| Their clock power (mW) | not above the last, in 1.1 and 2.1 | 6.22 | 6.17 | 7.96 | 6.04 | 6.05 |
| Idle / partial, of full load | 15% / 40% | 7.7% / 28.6% | 7.3% / 28.4% | 7.8% / 28.8% | 7.5% / 28.2% | 7.5% / 28.2% |
| Total, full / idle / partial (mW, estimate) | 45 / 5 / 15 in 1.1 | 56.70 / 27.15 / 33.85 | 41.15 / 3.62 / 12.37 | 48.85 / 4.32 / 14.72 | 43.82 / 3.82 / 13.06 | 43.94 / 3.82 / 13.11 |
| Hold cells | 2,686 in 2.1 | 3,292 | 21 added | 3,582 | 2,387 | 2,387, as 2.1 |
| Cells added, removed, resized, moved | 0 in 2.2 | - | - | - | - | 0, 0, 0, 0 (204 nets rerouted) |
| Port budget margin, Liberty, from the mean arrival (ps) | not below 3.3 in 2.2 | - | - | 7.0 | 3.3 | 4.0 |
| Scan flops in 8 chains, reset | every flop, no unknown output | 12,297, clean | 12,297, clean | 12,297, clean | 12,307, clean | 12,307, clean |
| DRC windows checked, violations | 330, 0 | 249, 0 | 291, 0 | 167, 0 | 287, 0 | the 53 it changed, 0; the rest as 2.1 |

Slack, wells and gated flops have minimum limits, the rest maxima or goals.
The five columns come from runs `release-2` (commit `e94edaf`), `eco-1`
(`ce9ea22`), `grade-1` (`e696c45`), `lp-1` (`afe7acd`) and `lf-1`
(`ff59e2e`). The release run
`release-6` at `18dafbc` rebuilt 1.0, 1.1 and 2.1 with the same figures, as
`release-5` did for 2.0. Power is for one block at TT. Figures marked
(estimate) rest on the SRAMs' typical-only models, and so does the timing of
paths through the SRAMs.

Only `SIGNOFF PASS` from the installed `signoff` command counts as signed
off. Releases 1.0, 1.1, 2.0 and 2.1 have it with `--release` and nothing open
in release runs from a fresh clone. Release 2.2 has it with `--release` from release 2.1's database (run
`lf-release-1`); the whole release run `release-7-stopped` signed off 1.0,
1.1 and 2.1 with `--release` but stopped before release 2.2 on a make
ordering fault, fixed since ([release run](runs/release_7.rst)).

## Open

- The SRAMs' views are typical only, so their paths, the drop and power totals are estimates ([integration notes][i], Power figures).
- The SRAM macros are empty cells in the GDS, since the kit has none ([integration notes][i], Views).
- No release has every DRC window checked ([integration notes][i], DRC).
- OpenROAD's global router would need route guides over the block ([integration notes][i], Routing over the block).
- Flat chip timing may take 4 to 6 ps of hold at FF, and the chip must balance the clock insertion ([integration notes][i], Port budgets and the release sections).
- Release 2.1's Liberty model keeps 3.3 ps at `m1_axis_tready` ([integration notes][i], Release 2.1).
- Flat timing across a hierarchy does not apply to a block hardened flat.
- One mutant survives, read as changing no output ([verification][v], Coverage and mutants).
- Release 1.1's macro clock checks run in the project's bench runs only ([verification][v], Release 1.1).
- Release 2.0's bench clocks at 909 ps but for the power runs ([verification][v], Release 2.0).
- Release 1.1 changes more cells than the plan's eight gates and saves 0.05 mW of standard-cell clock power ([ECO][e], Power).
- Release 2.0's restructured filter and L8 term stopped at placement ([grade][g], What failed or went unchecked).
- Release 2.1's operand delay proof compares `window` from the first well on, and equivalence was undecided ([variant][lp], Sources and proof).
- Release 2.1's placement left L2 and L8 short, closed after the tree ([variant][lp], Placement and the first build).
- The power breakdowns split shared cells evenly among units ([variant][lp], Power by unit and kind).
- No whole release run has signed off release 2.2 beside the others; it has `SIGNOFF PASS` with `--release` from release 2.1's database ([release run](runs/release_7.rst)).
- Release 2.2 keeps +3.7 ps of setup at SS, on its flag paths, the smallest margin of any release; the project's own timing of those paths reads 9 ps lower than sign-off's ([limit flags][lf], The flag path).
- Release 2.2's seven clusters of spares beside each output port are nearly used up ([integration notes][i], Release 2.2).
- No mutant of release 2.2's default draw fell on the flag logic ([verification][v], Release 2.2).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks on every release's sources, the operand
delay proof, the flow to placement, equivalence and the project's scripts on
their bad cases (`tests/cases/`). `scripts/ci.sh` lists the steps, and the
last line reads `N passed, N failed`.

`make signoff` builds release 1.0 to GDS and views, release 1.1 on its
database, release 2.1 from synthesis and release 2.2 on release 2.1's
database, and signs off each with the project's own, power and hand-off
checks. It rebuilds release 2.0's views to
compare them with the committed ones (`make grade-signoff` signs off 2.0
alone), and fails if anything fails. `make signoff SIGNOFF_FLAGS=--release`
is the release run, in which nothing may be open.

Stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`
and `views`, with the prefix `grade-` for release 2.0 and `lp-` for 2.1.
Release 1.1 has `make eco-synth`, `eco-route`, `eco-final` and `eco-views`,
and release 2.2 `make lf-route`, `lf-final` and `lf-views` (`make lf-signoff`
signs it off alone).
A stage runs again when its inputs' content changes. `build/` may be a link
to a cache folder, and a clean checkout builds it from scratch.

The sign-off command `signoff` must be installed. The other tools, their
versions and steps are listed in [tools/README.rst](tools/README.rst).
OpenROAD draws the pictures and gates the placed stage, and KLayout merges
the GDS.

## Documents

[Specification](doc/spec.rst), [interface](doc/interface.rst),
[integration notes][i], [design review](doc/design_review.rst),
[verification][v], [runs](runs/index.rst).

[i]: doc/integration.rst
[v]: doc/verification.rst
[e]: runs/eco_sram_clock_gating.rst
[g]: runs/grade_1250mhz.rst
[lp]: runs/grade_low_power.rst
[lf]: runs/eco_limit_flags.rst
