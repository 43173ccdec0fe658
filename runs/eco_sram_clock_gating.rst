SRAM clock gating ECO (release 1.1)
===================================

Release 1.1 gates the clock of each of the eight SRAM macros by the macro's
chip enable. The RTL change is ``eco/sram_clock_gating/rtl.patch`` and the
layout change is ``flow/eco_sram_clock_gating.tcl``, run by ``make eco-route``
on a copy of the routed release 1.0 database (``5_route.odb``, rebuilt by
``make`` from the frozen sources) in a build folder of its own. The ECO's
sign-off configuration is ``signoff/tania_xeq_sram_clock_gating.toml``.

Run ``eco-sizes-1`` tried every gate size of one footprint (its table is
committed in ``8c1ac72``). Run ``eco-0`` was the first sign-off of the ECO and
failed. Run ``eco-1`` is the ECO as it now stands, built and signed off with
``--record`` at commit ``ce9ea22`` on the release 1.0 database of the same
sources; figures below are from it unless another run is named.

The gates
---------

Each gate replaces the BUFx8 that clocked its macro (``sram_clock_buffer_N``,
placed by the clock tree stage beside the macro's clock pin). It is driven
from the buffer's input net, enabled by the net at the macro's ``ce_in`` and
test-enabled from the scan enable net of the clock gate of the wrapper's read
data register. The gate is four times as wide as the buffer. The script puts
it where its width covers only fill within about six microns of the buffer,
else over small logic cells, which the legalizer then moves aside. Registers,
clock buffers and clock gates never move.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Gate (in the wrapper's ``u_gate_macro``)
     - Cell
     - Place (um)
     - From the buffer (um)
   * - 0
     - lane 1 coefficient store
     - ICGx5p33DC
     - 123.822, 96.660
     - 0.97
   * - 1
     - lane 1 line buffer 0
     - ICGx5p33DC
     - 8.046, 100.440
     - 1.62
   * - 2
     - lane 1 line buffer 1
     - ICGx5p33DC
     - 34.614, 101.520
     - 0 (over logic)
   * - 3
     - lane 1 line buffer 2
     - ICGx5p33DC
     - 61.614, 102.060
     - 0.54
   * - 4
     - lane 0 coefficient store
     - ICGx5p33DC
     - 124.902, 48.600
     - 0.27
   * - 5
     - lane 0 line buffer 0
     - ICGx5p33DC
     - 5.454, 44.010
     - 2.97
   * - 6
     - lane 0 line buffer 1
     - ICGx5p33DC
     - 32.940, 41.850
     - 3.56
   * - 7
     - lane 0 line buffer 2
     - ICGx4DC
     - 61.776, 43.740
     - 0 (over logic)

Sixteen logic cells under gates 2 and 7, and one beside the resized tree
buffer below, moved by one to fifteen sites or one to three rows; they are
the ``[frozen]`` exception, with the eight buffers.

One tree net carries six gates
------------------------------

The six line buffer buffers all hung on ``clknet_leaf_15_clk``, the net of
``clkbuf_leaf_15_clk`` that also feeds four of the tree's level-4 buffers.
The plan counted about 5 fF more on a parent net for one gate (the DC gates'
clock pin is 5.75 fF against the BUFx8's 0.82 fF). Here the net gained 30 fF,
35.9 to 65.7 fF, and the slew at its level-4 buffers rose from 50.5 to
67.2 ps at SS. With ICGx5p33DC on all gates and nothing else changed, the
line buffers' clocks came 5.2 to 8.7 ps late at SS and 2.3 to 6.3 ps late at
FF, and the registers below the net up to 20 ps late (skew 26.4 to 46.8 ps
at SS).

The non-DC gates have a 2.1 fF clock pin, but ICGx5, the strongest of them,
was 8 ps slower than the BUFx8 on its own and left the line buffers 10 to
11 ps late at SS. So the script gives a tree buffer that drives more than one
gate the next size of the tree's list: ``clkbuf_leaf_15_clk`` went from
BUFx12 to BUFx16f. That brought the line buffers back within 3 to 5 ps, and
the registers' worst arrival to 259.5 ps at SS (250.6 before).

Gate sizes
----------

The four DC gates (ICGx4DC to ICGx8DC) share one footprint, one set of pin
shapes and one clock pin capacitance, so a size changes nothing else. Run
``eco-sizes-1`` (``make eco-gate-sizes``) ran the whole ECO once with every
gate at each size and measured each macro's clock at SS and FF. Each macro
takes the size whose worse shift is the smaller; the shifts stand in
``flow/eco_gate_sizes.tcl``, which the target writes. Seven keep ICGx5p33DC,
lane 0's line buffer 2 takes ICGx4DC (+2.5 and +1.8 ps, against -5.1 and
-1.4 ps). No single size kept all eight within 3 ps, since the resized
buffer makes the line buffers a little early at SS and late at FF.

Clocks, hold and slew at the macros
-----------------------------------

``make sram-clock-reports`` times release 1.0 and the ECO one corner a
session with the flow's extraction (``flow/sram_clock_report.tcl``) and
compares them (``scripts/sram_clocks.py``, limit 3 ps). Arrival is the mean of
the early and late rising edge at the macro's clock pin. Hold is the worst of
each macro's timed inputs (70 or 232; the unused write data bits are tied and
have no path). The last two columns are setup at the chip enable: at the
macro's ``ce_in`` before, at the gate's ``ENA`` after.

.. list-table:: Arrival (ps), SS and FF, before, after and shift
   :header-rows: 1

   * - Macro
     - SS
     - FF
     - Input hold SS (ps)
     - Input hold FF (ps)
     - Clock slew SS (ps)
     - Enable setup SS (ps)
   * - lane 1 coefficient store
     - 226.1, 225.3, -0.8
     - 140.5, 138.6, -1.9
     - 74.4, 74.8
     - 12.3, 13.9
     - 37.1, 48.3
     - 241.0, 153.5
   * - lane 1 line buffer 0
     - 236.6, 235.2, -1.4
     - 145.3, 147.9, +2.6
     - 85.9, 84.1
     - 17.0, 13.7
     - 37.6, 48.7
     - 620.7, 497.9
   * - lane 1 line buffer 1
     - 235.8, 232.9, -2.9
     - 144.4, 145.5, +1.1
     - 85.1, 85.0
     - 18.4, 15.2
     - 37.5, 47.9
     - 627.5, 502.8
   * - lane 1 line buffer 2
     - 235.4, 233.4, -2.0
     - 144.2, 146.0, +1.8
     - 80.0, 84.3
     - 14.6, 14.9
     - 37.1, 48.6
     - 620.1, 498.8
   * - lane 0 coefficient store
     - 198.2, 195.7, -2.5
     - 124.5, 121.8, -2.7
     - 86.0, 88.0
     - 18.4, 20.6
     - 37.0, 47.5
     - 240.0, 146.4
   * - lane 0 line buffer 0
     - 235.9, 233.8, -2.1
     - 144.8, 146.1, +1.3
     - 83.0, 82.3
     - 20.1, 16.5
     - 37.2, 50.1
     - 622.6, 503.3
   * - lane 0 line buffer 1
     - 234.9, 232.9, -2.0
     - 143.7, 144.8, +1.1
     - 82.1, 81.6
     - 16.4, 16.9
     - 37.3, 50.8
     - 627.1, 506.4
   * - lane 0 line buffer 2
     - 233.3, 235.8, +2.5
     - 142.0, 143.8, +1.8
     - 78.1, 75.6
     - 13.5, 13.5
     - 36.9, 61.3
     - 629.3, 513.7

Every macro is within 3 ps of its own release 1.0 arrival at both corners,
and hold holds at every SRAM input at SS and FF; the least is 12.3 to
13.9 ps at lane 1's coefficient store at FF. The DC gates drive the 27 fF pin
with a slower edge than the BUFx8: 47.5 to 61.3 ps at SS. Sign-off's clock
slew limit applies to register clock pins (37.6 ps at TT, unchanged), and its
electrical check, which holds every pin to Liberty's limits, passed. The
coefficient store's enable, the OR of its read and write enables, reaches the
gate with 146 and 154 ps to spare at SS, so it needs no registered enable.

Hold cells
----------

Run ``eco-0`` had no hold cells, and sign-off's hold at FF fell from 7.9 to
0.08 ps. The eight ends under 7.9 ps all sat below ``clknet_leaf_15_clk``,
where the gates' load had slowed the capturing clock. A first repair with one
margin for every end gave 1,661 hold cells, because the flow's session read
the fast corner's hold several picoseconds low; reading the extraction back
for each corner cut that to nine (margin 8 ps), but sign-off still read
7.0 ps, and with one margin of 10 ps the repair also padded ends that the ECO
had not touched. So the script gives the 1,947 register clock pins below the
gates' input nets the flow's hold margin (10 ps) as extra hold uncertainty
for the repair alone. It added 21 hold cells (HB1xp67), all at such ends:
scan inputs and next-state inputs of lane 1's row tracker, line buffer
addresses, input port and window flags, and a few in lane 0. No other cell
changed size or place. Sign-off's hold at FF is +8.1 ps again.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  slack        36 of 36 items passed, 272 s
   PASS  clocks       10 of 10 items passed, 811 s
   PASS  drc          3 of 3 items passed, 1102 s
           note: 31306 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1170 s
   PASS  rtl          7 of 7 items passed, 1487 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tania_xeq_sram_clock_gating: 30 passed; not applicable: antenna, levels, faults, record

``[frozen]`` holds ports, pin shapes and order, outline and placement against
release 1.0's final DEF; its exception names the eight buffers and the 17
moved logic cells. Figures: cells_added 29 (8 gates, 21 hold cells),
cells_removed 8, cells_resized 1 (``clkbuf_leaf_15_clk``), cells_moved 17,
nets_rerouted 135. Fill is not counted: the script takes it out
and fills again.

Two goals hold the ECO under release 1.0's sign-off figures:
``clock_power_mw`` at most 6.22 mW (the ECO gave 6.17) and ``power_mw`` at
most 79.87 mW (64.20).

The ECO's ``files.synth`` is release 1.0's synthesized netlist with the
patch's eight gates (``scripts/eco_netlist.py``). In run ``eco-0`` it was a
new synthesis of the patched RTL, which mapped the multipliers differently
(45,605 cells against 45,300): sign-off's equivalence left 397 of the
layout's registers undecided against it and failed. ``make eco-equiv`` proves
the patched RTL equal to the ECO netlist and that netlist equal to the ECO
layout, register by register (27 s).

.. list-table:: Sign-off figures (ps unless named)
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release-2``)
     - ECO (``eco-1``)
   * - Setup, func, SS
     - +37.3
     - +37.3
   * - Hold, func, SS / FF
     - +27.4 / +7.9
     - +27.1 / +8.1
   * - Setup, shift, SS
     - +2,507.6
     - +2,507.3
   * - Clock skew / port skew, SS
     - 26.5 / 12.2
     - 35.1 / 17.6
   * - Placed cells
     - 51,265
     - 51,286
   * - Static IR drop (estimate)
     - 1.62%
     - 1.53%
   * - Standard-cell clock power, full load (mW)
     - 6.22
     - 6.17
   * - DRC, default draw: violations / stock markers
     - 0 / 31,281
     - 0 / 31,306

Power
-----

``make eco-power-figures`` at TT with the ECO's sign-off parasitics and the
activity of each bench run on the ECO netlist, one block, mW. SRAM figures
rest on the macros' typical-only models, which charge 1.345 pJ on every clock
edge that reaches them, so the SRAM part and the totals are estimates of what
the models charge; a real macro charges far less on an edge without chip
enable. The standard cells' clock saving does not rest on them.

.. list-table::
   :header-rows: 1

   * - Load
     - Total, 1.0 / 1.1 (estimate)
     - SRAMs, 1.0 / 1.1 (estimate)
     - Clock cells, 1.0 / 1.1
     - Other standard cells, 1.0 / 1.1
     - Internal, switching, leakage, 1.1
     - Target for 1.1
   * - Full (``test=workload``)
     - 56.70 / 41.15
     - 24.81 / 9.30
     - 6.22 / 6.17
     - 25.67 / 25.67
     - 20.03, 11.74, 0.08
     - at most 45: met
   * - Idle (``test=idle``)
     - 27.15 / 3.62
     - 24.71 / 1.28
     - 1.32 / 1.22
     - 1.12 / 1.12
     - 1.47, 0.76, 0.11
     - at most 5: met
   * - Partial (``test=partial``)
     - 33.85 / 12.37
     - 24.74 / 3.34
     - 2.49 / 2.40
     - 6.63 / 6.63
     - 5.74, 3.20, 0.09
     - at most 15: met

Almost all of the saving is the SRAM models' charge on edges without chip
enable: 15.5, 23.4 and 21.4 mW. The standard cells' clock power falls by only
0.05 mW at full load and 0.10 mW idle, less than the plan's few tenths. Each
DC gate's clock pin (5.75 fF, against the BUFx8's 0.82 fF) still toggles on
every edge, and the larger tree buffer draws more; what the gates save is the
switching of the 27 fF macro pins and their wires between enabled edges. The
other standard cells are unchanged to 0.01 mW. The idle and partial ratios of
the standard cells are 7.3% and 28.4% (limits 15% and 40%).

What was not checked
--------------------

* The macro clock checks of the test patch run in the project's own bench
  runs, not in sign-off's, which counts their ``bind`` as the bench reaching
  inside the design (the verification notes).
* DRC ran on sign-off's default draw of 66 of the 330 windows; the seeded
  draws of release 1.0 were not repeated on the ECO layout.
* The in-session timing of the ECO script reads hold some picoseconds away
  from sign-off; the final figures above are sign-off's.
