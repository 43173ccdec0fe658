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

*Routed design of run `final-1`, fill cells hidden: lane 0 south, lane 1
north, each with its three line buffers and its coefficient store along the
outer edge. Made by `make picture-final` from `flow/picture.tcl`.*

**Signed off:** `signoff run signoff/tania_xeq.toml` gave `SIGNOFF PASS` on
the frozen RTL (commit `0888f00`) built with the flow of commit `42c6605`
(run `final-1`), and the project's own checks pass on that layout. `make
signoff` from a clean clone of commit `3b96cf7` repeated every figure (run
`release-1`). Figures
that rest on the SRAMs' typical-only models or power estimates are marked
(estimate).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 909 ps; setup at SS, hold at SS and FF, 5% OCV | setup +37.3 ps (SS), hold +7.9 ps (FF), +27.4 ps (SS); paths through SRAMs are estimates | sign-off, `final-1` |
| Shift mode | 5 ns | setup +2,507.6 ps, hold +7.9 ps | sign-off, `final-1` |
| Throughput | 940 wells per 1,000 cycles | 957 | bench `test=workload` in sign-off, `final-1` |
| Size | about 50,000 placed cells | 51,265 placed, 45,300 synthesized | sign-off, `final-1` |
| Outline | 3:2 at 52% starting utilization | 211.248 x 140.940 um core, 51.95% | layout check, `final-1` |
| Pin edges | inputs west, outputs east, clock and reset north | met | layout check, `final-1` |
| Signal layers | M1 to M7, a third of M7 reserved, M8 and M9 power | M2 to M7; 1,134 of 3,402 M7 tracks blocked; no signal above M7 | layout check and sign-off routing, `final-1` |
| SLVT share | under 32% of cells | 3.6% | own check, `final-1` |
| Static IR drop | 3% per rail | 1.62% (estimate) | sign-off, `final-1` |
| Flops behind clock gates | at least 90% | 96.0% | own check, `final-1` |
| Idle power | at most 15% of full load (standard cells) | 7.7% (2.44 of 31.89 mW, standard cells at TT) | own check, `final-1` |
| Partial-load power | at most 40% of full load (standard cells) | 28.6% (9.12 of 31.89 mW) | own check, `final-1` |
| Scan | eight chains, every flop | 12,297 flops in 8 chains of 1,537 and 1,538, shifted in simulation | own check, `final-1` |
| Reset | no control output unknown after reset | clean on RTL and synthesized netlist, four states | own check, `final-1` |

Power of the workload at TT is 79.87 mW, 47.91 mW of it in the SRAM macros
(estimate).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through placement with a gate on the placed
stage (a constraint that matches nothing, an unconstrained endpoint, an
illegal macro or a supply pin on no net stops it), the floorplan and scan
check and that check on its bad case in `tests/cases/`, equivalence of the
placed netlist with the RTL, and the sign-off command's early check on the
placed DEF. It ends with a line `N passed, N failed`.

`make signoff` rebuilds from a clean checkout to GDS, runs the whole
`signoff run signoff/tania_xeq.toml`, then the project's own checks
(`make own-checks`). Single stages: `make synth`, `floorplan`, `place`,
`place-gate`, `cts`, `grt`, `route`, `final`, `views` (GDS, LEF, SS and FF
Liberty, scan netlist, SPEF and SDC in `build/views/`), `equiv`, `early`,
`check-layout`, `own-checks`, `own-checks-cases` (each own check on its bad
input), `picture-final`. A stage runs again when the content of its inputs
changes. `build/` may be a link to a cache folder; a clean checkout builds it
from scratch.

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
outline with it: core 211.248 x 140.940 um, die 217.728 x 145.260 um.

Closed: specification, reference model, RTL of both lanes with all eight
macros, testbench (12 runs), coverage and mutants in CI, `LANES` set to 2,
constraints for both modes, floorplan, power grid, placement, clock tree,
routing, GDS and views, the whole sign-off run (`SIGNOFF PASS`), the own
checks of scan shift, four-state reset, gating share, SLVT share and power
ratios.

Open or not done: the SRAMs have typical timing and power views only, so
their paths, the drop and the power are estimates; the kit has no GDS for
the fakeram macros, so they stand in the GDS as empty cells taken by their
LEF pins; DRC samples 66 of 330 windows in each run (three draws passed on
the frozen layout: the default and `--seed 2` and `3`, about 60% of the die
at most, since draws may overlap); one mutant survives
that we read as changing no output (`doc/verification.rst`). No ECO has been
asked for. Flat timing across a hierarchy does not apply, since the block is
hardened flat and the sign-off command times it whole.
