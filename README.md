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

![Placed layout](doc/pictures/placed.png)

*Placed design, run `place-2` (lane 0 south, lane 1 north; three line
buffers and the coefficient store of each lane along its outer edge). Made
by `make picture-placed` from `flow/picture.tcl`.*

**The design is not signed off.** It has been placed, not yet routed.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock | 909 ps at SS, 5% OCV, 27 ps uncertainty | +52.8 ps setup slack after placement (ideal clocks, estimated wires); no sign-off timing yet | `place-2`, `dc22a80` |
| Throughput | 940 wells per 1,000 cycles | 957 | bench `test=workload`, `1cdeaef` |
| Size | about 50,000 placed cells | 47,524 placed (45,251 synthesized) | `place-2`, `dc22a80` |
| Outline | 3:2 at 52% starting utilization | 211.194 x 140.670 um core, 52.04% | `place-2`, `dc22a80` |
| Pin edges | inputs west, outputs east, clock and reset north | met (layout check) | `place-2`, `dc22a80` |
| Signal layers | M2 to M7, a third of M7 reserved | M2 to M7; 1,133 of 3,401 M7 tracks blocked | `place-2`, `dc22a80` |
| SLVT share | under 32% of cells | 6.7% | `place-2`, `dc22a80` |
| Flops behind clock gates | at least 90% | 96.3% (RTL count, not yet on the netlist) | RTL of `882ebe6` |
| Static IR drop | 3% per rail | not measured yet | - |
| Idle power | at most 15% of full load | not measured yet | - |
| Partial-load power | at most 40% of full load | not measured yet | - |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through placement with a gate on the placed
stage, the floorplan and scan check (and that check on its bad case in
`tests/cases/`), equivalence of the placed netlist with the RTL, and the
sign-off command's early check on the placed DEF. It ends with a line
`N passed, N failed`.

Single stages: `make synth`, `make floorplan`, `make place`, `make place-gate`,
`make check-layout`, `make equiv`, `make early`, `make picture-placed`. A stage
runs again when the content of its inputs changes. `build/` may be a link to
a cache folder; a clean checkout builds it from scratch.

## Tools

The project needs the installed sign-off command `signoff`; only its
`SIGNOFF PASS` counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst), which also holds everything
that names them. OpenROAD draws the pictures and runs the placed-stage gate.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, beats, packets, status and outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/verification.rst](doc/verification.rst): bench runs, coverage, mutants, weaknesses
- [runs/index.rst](runs/index.rst): the run table and records

## Status

Closed: specification, reference model, RTL of both lanes with all eight
macros, testbench (12 runs, all passing), mutants and coverage in CI, `LANES`
set to 2 from the cell counts, constraints for both modes, the designed
floorplan, power grid and placement at 909 ps, equivalence of the placed
netlist with the RTL.

Open: clock tree, routing, GDS and the whole sign-off run; the project's own
checks of scan shift, reset in four states, gating share and power ratios;
IR drop.
