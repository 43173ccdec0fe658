# Tania-XEQ

Tania-XEQ is the spatial crosstalk equalizer of a sequencing base-call chip.
Each of its two lanes takes a raster of wells on an AXI4-Stream input, filters
both dye channels over the seven-well hexagonal neighbourhood with 14 taps that
a sign-error LMS loop adapts for each of 64 subtiles, calls a base and sends it
out with the corrected channels. The block is hardened flat on ASAP7 with
eight SRAM macros and about 50,000 placed cells. The chip takes release 1.2 at
909 ps (1.1 GHz) and release 2.3 at 800 ps (1.25 GHz).

![Release 2.3 layout](doc/pictures/release_2.3.png)

*Release 2.3 (run `r23-3`) without fill cells, drawn by `make r23-picture`.
Lane 0 is in the south half and lane 1 in the north, each with its line
buffers and coefficient store on the outer edge.*

## Releases

| Release | Clock | Content | Status | Records |
|---|---|---|---|---|
| 1.0 | 909 ps | the frozen RTL | withdrawn | [sign-off](runs/signoff_final.rst) |
| 1.1 | 909 ps | 1.0 with each SRAM clock gated by its chip enable, an ECO on 1.0's routed database | withdrawn | [ECO](runs/eco_sram_clock_gating.rst) |
| 1.2 | 909 ps | 1.1 with the ports held in reset until the lane's reset has acted, an ECO on 1.1's routed database | **taken by the chip** | [ECO](runs/eco_reset_hold.rst), [release run](runs/release_8.rst) |
| 2.0 | 800 ps | 1.1's function, built anew | withdrawn | [grade](runs/grade_1250mhz.rst) |
| 2.1 | 800 ps | 2.0 with less power, fewer hold cells and 504 spare cells | withdrawn | [variant](runs/grade_low_power.rst) |
| 2.2 | 800 ps | 2.1 with limit flags in bits 31:30 of result beats, a metal-only ECO | withdrawn | [ECO](runs/eco_limit_flags.rst) |
| 2.3 | 800 ps | 2.2's function with 1.2's port reset and `m<L>_axis_tready` at 365 ps, built anew on 2.1's flow | **taken by the chip** | [release](runs/release_2_3.rst), [release run](runs/release_8.rst) |

Releases 1.0 to 2.2 are withdrawn. After a reset of one cycle their ports
raised both handshakes at edge `k+3`, took an input beat during the preset
and could send a result beat from before the reset. Releases 2.0 to 2.2 also
left `m<L>_axis_tready` 321.6 ps outside the block where the quality scorer's
channel needs 365 ps. Their scripts, sign-off configurations and views stay
in the tree, outside `make signoff` and CI. They build and sign off at commit
`b376452`, whose constraints and locked limits they were made for.

The RTL is frozen at commit `0888f00` ([RTL freeze](runs/rtl_freeze.rst));
every later change is a patch on it (`eco/`, `grades/`). The
[integration notes][i] give what the chip sees of each release, and
[Runs](runs/index.rst) lists every run.

## Targets and results

| Target | Limit | 1.2 | 2.3 |
|---|---|---|---|
| Setup, `func`, SS (ps) | 0 at 909 or 800 ps | +37.3 | +15.8 |
| Hold, `func`, FF / SS (ps) | 0 | +8.1 / +27.1 | +9.4 / +23.0 |
| Setup / hold, `shift`, 5 ns (ps) | 0 | +2,506.0 / +8.1 | +2,540.4 / +9.4 |
| `m<L>_axis_tready` input delay, 800 ps | 365 ps | - | 365 ps, +49.4 ps of slack |
| Port budget margin, Liberty, from the mean arrival (ps) | 0 | - | 23.5, at `m0_axis_tready` |
| Wells per 1,000 cycles | 940 | 957 | 957 |
| Placed cells | about 50,000 | 51,292 | 53,654 (53,162 without spares) |
| Starting utilization | 52%, at most 58% in 2.x | 51.95% | 52.73% |
| SLVT share | under 32% | 3.6% | 9.0% |
| Static IR drop (estimate) | 3% | 1.53% | 1.44% |
| Flops behind clock gates | 90% | 96.0% | 95.9% |
| Standard cells, full load (mW) | 34.59 in 2.3 | 31.85 | 33.57 |
| Idle / partial, of full load | 15% / 40% | 7.3% / 28.4% | 7.6% / 28.1% |
| Total, full / idle / partial (mW, estimate) | 45 / 5 / 15 in 1.x | 41.15 / 3.62 / 12.37 | 44.00 / 3.85 / 13.10 |
| Cells added, removed, resized, moved by the ECO | - | 6, 0, 0, 0 | - |
| Scan flops in 8 chains, reset | every flop, no unknown output | 12,297, clean | 12,307, clean |
| DRC windows checked, violations | 330, 0 | the 5 with new gates, 0; the rest as 1.1 (291) | 167, 0 (run `r23-drc-1`) |

Slack, wells and gated flops have minimum limits, the rest maxima or goals.
The columns come from runs `rh-1` (commit `ffbdeaa`) and `r23-3`
(`346605e`). Power is for one block at TT. Figures marked (estimate) rest
on the SRAMs' typical-only models, and so does the timing of paths through
the SRAMs.

Only `SIGNOFF PASS` from the installed `signoff` command counts as signed
off. Releases 1.2 and 2.3 have it with `--release` and nothing open in the
release run `release-8` from a fresh clone of `3804a47`, which rebuilt both
with byte-equal DEFs and passed every own check ([release run](runs/release_8.rst)).

## Open

- The SRAMs' views are typical only, so their paths, the drop and power totals are estimates ([integration notes][i], Power figures).
- The SRAM macros are empty cells in the GDS, since the kit has none ([integration notes][i], Views).
- No release has every DRC window checked ([integration notes][i], DRC).
- OpenROAD's global router would need route guides over the block ([integration notes][i], Routing over the block).
- Flat chip timing may take 4 to 6 ps of hold at FF, and the chip must balance the clock insertion ([integration notes][i], Port budgets and the release sections).
- Flat timing across a hierarchy does not apply to a block hardened flat.
- One mutant survives, read as changing no output ([verification][v], Coverage and mutants).
- Release 1.1's macro clock checks run in the project's bench runs only, and so do release 1.2's ([verification][v], Release 1.1).
- The bench clocks at 909 ps but for the power runs, so release 2.3's function is not simulated at 800 ps ([verification][v], Release 2.0).
- Release 2.3's operand delay proof compares `window` from the first well on, and equivalence was undecided ([variant][lp], Sources and proof).
- The power breakdowns split shared cells evenly among units ([variant][lp], Power by unit and kind).
- Resets of one and two cycles are driven on both lanes at once only; a short reset during a flush or the preset is not ([verification][v], Known weaknesses).
- Release 1.2's ECO script stops are not run on bad inputs, and ten windows crossed only by its rerouted tap wiring were not drawn ([ECO][rh], What went unchecked).
- Release 2.3's DRC has 167 of 330 windows checked, 65 of the 163 others at least half under a macro ([integration notes][i], DRC).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks on the frozen sources and on releases 1.2
and 2.3, their bench runs with the macro clock checks, the operand delay
proof, the flow to placement, equivalence and the project's scripts on their
bad cases (`tests/cases/`). `scripts/ci.sh` lists the steps, and the last line
reads `N passed, N failed`.

`make signoff` builds release 1.0 and 1.1 as stages, release 1.2 on 1.1's
database and release 2.3 from synthesis, and signs off releases 1.2 and 2.3
with the project's own, power and hand-off checks. It fails if anything
fails. `make signoff SIGNOFF_FLAGS=--release` is the release run, in which
nothing may be open.

Release 1.2 has `make r12-route`, `r12-final`, `r12-views` and `r12-signoff`,
on release 1.0's stages (`make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `final`) and release 1.1's (`make eco-route`, `eco-final`). Release
2.3's stages are `make r23-synth` to `r23-views`, and `make r23-signoff`
signs it off alone. A stage runs again when its inputs' content changes.
`build/` may be a link to a cache folder, and a clean checkout builds it from
scratch.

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
[lp]: runs/grade_low_power.rst
[rh]: runs/eco_reset_hold.rst
