The 1.25 GHz grade's low-power variant (release 2.1)
====================================================

Release 2.1 is release 2.0's function, bench, model, clock, constraints,
locked limits, outline, pins and pin order, built anew from synthesis with the
operand delay of ``grades/1250mhz_low_power/operand_delay.patch``, spare
cells, and a clock tree and hold repair of its own. Its targets are release
2.0's (run ``grade-1``) and those of the plan's section on release 2.1. The
targets are ``make lp-<stage>``, over ``build/grade/1250mhz_low_power/``,
with the flow settings in ``flow/grade_1250mhz_low_power.mk`` and sign-off by
``signoff/tania_xeq_1250mhz_low_power.toml``.

Power figures are at TT with sign-off's extracted parasitics and each bench
run's activity on the final netlist, for one block, as ``make
lp-power-figures`` writes them. Slack is in ps at SS in mode ``func`` unless
named otherwise.

Measure first: release 2.0
--------------------------

Before any change, release 2.0's layout of run ``grade-1`` (rebuilt
byte-identical on this machine) was broken down by ``make
power-breakdown-release-2.0`` (``scripts/power_breakdown.py``), and its hold
cells were classed by ``make hold-causes`` and its clock tree by ``make
clock-levels``.

- Standard-cell power, 38.43 mW at full load, by unit for both lanes: filter
  7.99, operand delay 6.58, line buffer logic 4.03, LMS update 3.48, window
  3.08, coefficient banks 1.66, output port 1.40, coefficient store 0.56,
  configuration 0.43, input port 0.34, caller and error 0.28, loop control
  0.06; hold cells 0.87 and the clock tree 7.66 (its 138 gates, 0.30, sit in
  their units). 5,116 cells serve more than one unit; their 2.86 mW are
  split evenly among those units, which is a choice, not a measurement.
- By kind: register clock pins 10.21, register data 7.62, logic 11.76, clock
  buffers 7.66, clock gates 0.30, hold cells 0.87 mW. The sum of the parts
  differs from the timer's total by 0.001 mW.
- The 850 buffers below the 138 gates drew 6.15 of the tree's 7.96 mW.
  Leaves below the gates had a median of 17 sinks.
- 3,582 hold cells by cause: the operand delay's stage-to-stage shift 1,762,
  SRAM inputs 500 (at 432 pins), between units 477, within a unit 412 (349 of
  them between the window's gates), scan 241, input ports 190. 1,822 came in
  at the tree and 1,760 at global routing, where the repair had buffers only.
  The timer's 5% derate on each side of the unshared clock path turned about
  1 ps of measured skew into about 15 ps between gates.

What was expected of each lever:

- Operand delay: 1.5 to 2.5 mW (the plan's review estimate), from four fewer
  register groups clocked per well and the shift's hold cells.
- Gate groups under one tree buffer: about 850 to 900 fewer hold cells.
- The SRAM gates a level higher: about 190 fewer hold cells at SRAM inputs.
- Delay cells for the repair at global routing: fewer, slower cells for the
  same hold.
- Tree: BUFx16f at the root only and leaves of up to 30 sinks within 45 um,
  0.2 to 0.8 mW together.

Sources and proof
-----------------

The patch keeps stage 1 as the filter's L1 window register and stage 7 as
the register that L8 reads, and replaces stages 2 to 6 by five write-once
entries behind their own gates, a one-hot write pointer that moves only on
``entry`` (reset to entry 0), and a five-way one-hot select into stage 7.
All 12 bench runs pass on the patched sources with the macro clock checks
(``make lp-bench-checks``), and sign-off's bench, coverage and mutants pass
on them (``signoff run ... --only lock,design,bench,coverage,mutants``, in
CI). The mutant draw put one mutant into the new logic (an entry bit
inverted in the select), which ``test=saturation`` caught; the survivor is
release 1.0's, at ``xeq_window.sv:179``.

``make operand-delay-proof`` proves the new unit equal to the released one
from reset by k-induction (``formal/operand_delay/``, depth 16, 2 to 5
minutes on an idle machine): ``update_valid`` in every cycle, the update outputs whenever
``update_valid`` is 1, and ``window`` from the first well's entry on, since
stage 1 is not reset in either unit. ``make operand-delay-proof-cases`` runs
the same proof with four and with six entries, and each fails with a
counterexample at step 15. The equivalence tool stopped undecided on this
change (``tools/README.rst``). A CI run at ``d92432b`` failed when the proof
passed the solver's limit of 240 s: its base case was done, its induction
step was not. The same proof then passed alone in 298 s. The limit is now
900 s, and CI runs the proof and its two bad cases side by side.

Placement and the first build (run ``lp-trial-1``)
--------------------------------------------------

The first build carried every lever: the branch buffers, the spares, the
gate groups each on a new tree buffer one level above the first gate's
buffer, the SRAM gates hung two levels above the nearest free leaf, the
delay cells at global routing, and the tree settings above.

- Placement (``make lp-slack`` beside ``make grade-slack``, ideal clocks):
  L8 LMS term -49.8 ps (release 2.0: +25.6), L2 filter products -21.9 ps
  (+3.9), L3 -8.7 ps (+4.3). The L2 path starts at stage 1, whose output
  carries 19.6 fF to 13 loads (one of them the branch buffer), the same as
  release 2.0's worst L2 start (a coefficient register, 19.1 fF). The L8
  path starts at stage 7. The repair after the tree closed all of them
  (+15.6 ps after the tree).
- Hold cells: 1,060 at the tree, 1,231 at global routing, and the 358 branch
  buffers: 2,649.
- Sign-off: ``SIGNOFF FAIL``. The ``clocks`` check found the input port's
  registers 42.9 ps after the mean clock arrival at SS, over the 40 ps that
  it allows registers on port paths (5 of 403). ``rebuilt`` and ``record``
  failed only because the views and the record were not yet written.
  Everything else passed: setup +16.7 ps, hold at FF +8.65 ps, standard-cell
  power 33.36 mW at full load (clock 6.04), 2.49 idle and 9.41 partial.

Clock tree trials
-----------------

The late registers hang on free leaves below one tree net (a BUFx8 four
levels down) on which the hook had hung six of the eight SRAM gates: their
clock pins and wires slowed every leaf below it. Trials of the tree stage
alone, on ``lp-trial-1``'s placed database, each with the same repair, read
the register clock arrival at SS and FF from ``flow/clock_report.tcl`` and
the port registers' arrival from the placement estimate:

.. list-table:: Tree stage trials (ps; hold cells added by the repair after the tree)
   :header-rows: 1

   * - Trial
     - Tree settings
     - Gate groups
     - SRAM gates
     - Skew SS / FF
     - Port registers, latest from the mean
     - Hold cells
     - Setup after repair
   * - ``lp-trial-1``
     - variant's
     - new buffer a level up
     - two levels up, on the tree net
     - 77.6 / 43.9
     - +42.9 (sign-off)
     - 1,060
     - +15.6
   * - t1
     - release 2.0's
     - on the first gate's buffer
     - two levels up, on the tree net
     - 87.4 / 58.7
     -
     - 1,515
     - +15.0
   * - t2
     - variant's
     - on the first gate's buffer
     - two levels up, on the tree net
     - 72.9 / 38.7
     - +50.5
     - 843
     - +9.3
   * - t3
     - release 2.0's buffers, variant's leaves
     - on the first gate's buffer
     - two levels up, on the tree net
     - 84.3 / 64.8
     -
     - 1,447
     - +7.9
   * - t4
     - variant's
     - on the first gate's buffer
     - one level up (release 2.0's)
     - 55.3 / 26.2
     - +38.2
     - 1,080
     - +12.9
   * - t5
     - variant's
     - new buffer a level up
     - one level up
     - 60.1 / 30.2
     -
     - 1,318
     - +12.3
   * - t6
     - release 2.0's
     - on the first gate's buffer
     - one level up
     - 82.1 / 60.3
     -
     - 1,856
     - +1.9
   * - t7
     - variant's
     - none
     - one level up
     - 56.0 / 26.9
     - +43.1
     - 1,640
     - +7.1
   * - t8
     - variant's
     - on the first gate's buffer
     - two levels up, through a BUFx12 of their own
     - 31.1 / 22.0
     -
     - 795
     - +18.5
   * - t9
     - variant's
     - on the first gate's buffer
     - two levels up, through a BUFx16f of their own
     - 31.3 / 21.9
     -
     - 715
     - +10.7

Release 2.0's tree settings built a different tree on this placement (542
buffers, leaves of up to 64 sinks) with more skew after the hooks. The gate
groups saved about 560 hold cells at the tree (t4 against t7). Hanging the
SRAM gates that share a tree net on a buffer of their own, driven from the
net above (t8), kept their early clock and took their load off the tree:
it halved the skew and gave the fewest hold cells with the most setup
margin. t9's larger buffer saved 80 more hold cells but left 8 ps less setup,
so t8 was taken (``flow/post_cts.tcl``, ``SRAM_CLOCK_SHARED_BUFFER``).

The tree settings' power was read afterwards (run ``lp-tree-power``). Each
trial's tree-stage database was written as DEF, and
``scripts/stdcell_power.tcl`` ran on it in the open timer with placement
parasitics from ``flow/set_rc.tcl``. The activity was ``lp-1``'s full-load bench run
(``workload.design.saif``), which names the same registers and gates, and the
constraints were the grade's. Figures are the report's Clock group (tree
buffers and clock gates) in mW at TT, as estimates:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree settings
     - Tree buffers (leaves)
     - Clock group, mW
     - Nets without activity
   * - t1
     - release 2.0's
     - 542 (469)
     - 6.352
     - 4,736
   * - t2
     - variant's
     - 1,040 (831)
     - 6.324
     - 2,172
   * - t3
     - release 2.0's buffers, variant's leaves
     - 1,015 (784)
     - 6.633
     - 3,727
   * - t8
     - variant's, as built
     - 1,040 (831)
     - 6.376
     - 488

With the same hooks (t1 against t2), the variant's tree settings gain
0.03 mW (0.4%) at the tree: about nothing, against the 0.2 to 0.8 mW
expected. Smaller leaves mean almost twice the buffers, and that cancels
the lighter root and the shorter leaf wires. Leaves of up to 30 sinks with
release 2.0's buffer list (t3) cost 0.28 mW more than the stock tree, so
keeping BUFx16f at the root only is what pays for the smaller leaves. The
settings were kept for skew and hold, not power: against t1, t2 has 14.5 ps
less skew at SS and 672 fewer hold cells. The count of nets without
activity differs between trials (their repair and names differ from
``lp-1``'s, t8's the least), and why was not read. So only the Clock group
is compared, whose toggles come from the clock and the gates' enables; the
other groups are not. The saving from 7.96 to 6.04 mW at sign-off
is the operand delay's and the gate groups', as read by unit above.

A build with t8's settings (run ``lp-trial-2``) then failed sign-off's
parasitics, power and netlist checks because the shared buffer and its net
had the same name, which the extracted SPEF cannot tell apart; its layout
check, timing and clocks had passed (port registers within 13.4 ps, hold at
FF +9.2 ps). The net was renamed, and ``lp-1`` is that build.

Release 2.1 as built (run ``lp-1``)
-----------------------------------

The layout built at commit ``afe7acd`` (t8's tree) was signed off with
``make lp-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS``, 30 checks
passed (antenna, levels and faults not applicable, record written by this
run), and the grade's layout check, the SRAM clock summary, every own check,
the power figures, the hand-off checks and the spare cell check passed. The
views are committed in ``views/release_2.1/``, and ``make
grade-views-check`` rebuilt release 2.0 after the shared clock hook was added
and found its views equal to the committed ones.

.. list-table:: Release 2.1's targets (run ``lp-1``; release 2.0 from ``grade-1``)
   :header-rows: 1

   * - Target
     - Release 2.0
     - Release 2.1
     - Verdict
   * - Every target of the grade, same limits
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``; setup +19.4 ps at SS, hold +8.3 ps at FF and
       +25.3 ps at SS, shift +2,502.6 / +8.3 ps, port registers within
       13.4 ps of the mean, skew 40.2 ps, IR 1.32% (estimate), 0 DRC
       violations in the default draw
     - met
   * - Standard-cell power, full load
     - 38.43 mW
     - 33.39 mW (sign-off goal figure 33.41), 13.1% less
     - met (at most 34.59)
   * - Idle and partial load
     - 3.00 and 11.07 mW (7.8%, 28.8%)
     - 2.50 and 9.40 mW (7.5%, 28.2%)
     - met
   * - Standard-cell clock power, full load
     - 7.96 mW
     - 6.04 mW
     - met (sign-off goal ``clock_power_mw`` at most 7.96)
   * - Sign-off ``power_mw`` (goal)
     - 75.11 mW
     - 70.06 mW
     - met (at most 71.27)
   * - Hold cells, with the 358 branch buffers
     - 3,582
     - 2,387 (33% fewer)
     - met (at most 2,686)
   * - Placed cells, spares apart
     - 53,704
     - 53,340 (53,844 with the 504 spares)
     - met
   * - Hold slack at FF
     - +6.7 ps
     - +8.3 ps
     - met (at least +6)
   * - Spare cells
     - none
     - 504 (0.94%)
     - met (about 1%)

Sign-off's cell area is 8,902.5 um2 (release 2.0: 8,837.9), utilization
54.98%, the starting utilization 52.88% (at most 58), synthesis 47,016 cells
(46,962), wire 395,754 um (382,642), and the SLVT share 9.0% (6.0%).

``make lp-power-figures`` gave these figures for one block in mW. Internal,
switching and leakage split the standard cells, and the clock cells' share is
in the first two.

.. list-table:: Release 2.1 power at TT (run ``lp-1``)
   :header-rows: 1

   * - Load
     - Total (estimate)
     - SRAMs (estimate)
     - Standard cells
     - Clock
     - Internal
     - Switching
     - Leakage
   * - Full (``test=workload``)
     - 43.82
     - 10.43
     - 33.39
     - 6.04
     - 20.44
     - 12.83
     - 0.12
   * - Idle (``test=idle``)
     - 3.82
     - 1.32
     - 2.50
     - 1.21
     - 1.50
     - 0.84
     - 0.15
   * - Partial (``test=partial``)
     - 13.06
     - 3.66
     - 9.40
     - 2.34
     - 5.78
     - 3.50
     - 0.13

.. figure:: ../doc/pictures/release_2.1.png
   :width: 600

   Release 2.1 (run ``lp-1``) with fill cells hidden, in release 1.0's
   floorplan. Drawn with ``flow/picture.tcl`` by ``make lp-picture``.

Power by unit and kind
~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` on the final layout with sign-off's TT extraction
and the workload run's activity, beside ``make power-breakdown-release-2.0``
(mW, both lanes; parts sum to 33.392 mW, 0.001 mW under the timer's total).
The timer adds both supply groups of the kit's clock-pin tables, and the
breakdown takes its figures as they are:

.. list-table:: Standard-cell power by unit, full load
   :header-rows: 1

   * - Unit
     - Release 2.0
     - Release 2.1
   * - filter
     - 7.990
     - 7.436
   * - operand delay
     - 6.582
     - 4.254
   * - line buffer logic
     - 4.028
     - 4.069
   * - LMS update
     - 3.478
     - 3.518
   * - window
     - 3.076
     - 2.983
   * - coefficient banks
     - 1.655
     - 1.640
   * - output port
     - 1.403
     - 1.468
   * - coefficient store logic
     - 0.561
     - 0.613
   * - configuration
     - 0.429
     - 0.455
   * - input port
     - 0.337
     - 0.349
   * - caller and error
     - 0.280
     - 0.283
   * - loop control and top level
     - 0.073
     - 0.067
   * - spare cells
     - -
     - 0.001
   * - hold cells
     - 0.873
     - 0.512
   * - clock tree
     - 7.664
     - 5.745

By kind: register clock pins 8.426 (10.212), register data 6.714 (7.620),
logic 11.700 (11.759), clock buffers 5.745 (7.664), clock gates 0.296
(0.300), hold cells 0.512 (0.873).

What each lever gained, against what was expected. The levers were applied
together, so the split below reads the units, not a trial of each.

- Operand delay: its unit fell by 2.33 mW (expected 1.5 to 2.5), and its
  share of the tree with it; the stage-to-stage hold cells fell from 1,762
  to 469, 358 of them the branch buffers.
- Clock tree: 6.04 mW in the Clock group against 7.96. 1,040 buffers
  (release 2.0: 980): 48 above the gates (0.71 mW), 35 free leaves (0.34),
  138 gates (0.30), 199 buffers below the gates that are not leaves (1.16)
  and 758 leaves below the gates (3.54 mW against 4.57), with a median of 16
  sinks (17). The gated clocks' median activity is 0.15. Most of the saving
  is below the gates, where the operand delay now clocks three groups per
  well in place of seven. The tree settings alone were measured apart
  afterwards, on the tree trials' databases (below): they gained about
  0.03 mW, not the 0.2 to 0.8 expected.
- Hold cells: 2,387 against 3,582, by cause below. The gate groups saved
  about 560 at the tree stage (trials t4 and t7).
- The filter's 0.55 mW drop is not a lever: its netlist is a new synthesis
  of the same RTL and the repair sized it differently.

Hold cells by cause
~~~~~~~~~~~~~~~~~~~

``make hold-causes`` on the final layout at FF (cells; release 2.0 in
brackets). Both counts leave out delay cells that the repair named otherwise
(335 and 200).

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Median skew, ps
   * - operand delay stages (with the 358 branch buffers)
     - 469 (1,762)
     - +2.4 (+1.0)
   * - within one unit
     - 458 (412)
     - -1.0 (+5.2)
   * - between units
     - 781 (477)
     - +2.4 (+2.2)
   * - scan chain
     - 317 (241)
     - +0.6 (+0.9)
   * - SRAM inputs
     - 144 (500)
     - -29.3 (-5.7)
   * - input ports
     - 218 (190)
     - -6.7 (-4.1)
   * - total
     - 2,387 (3,582)
     -

The cells between and within units grew. Most hold cells (1,930) sit between
registers on different gates, where the 5% derate turns a median skew of
1.4 ps into 15.3 ps of effective skew at FF. On this layout's final
parasitics about 896 of the 2,387 are needed to keep the repair's 10 ps
margin; the rest are the repair's margin on estimated parasitics.

Where the two classes grew was read from the launch and capture unit table
of both reports (``make hold-causes`` on release 2.0's layout and on
``lp-1``'s; cells, then median skew at FF, release 2.0 in brackets):

* Into the window. Line buffers to window: 187 cells at +15.4 ps (42 at
  +5.0); row tracker to window: 109 at +11.5 ps (48 at +6.1). The window
  group hangs the window's gates on the first one's tree buffer, and the
  window's registers are now clocked later than the line buffers and the row
  tracker that feed them. Inside the window the same group cut the cells
  from 349 to 145.
* Out of the window. Window to the lane's top-level registers: 235 cells
  at +1.2 ps (28 at -1.6). The median skew hardly moved, so the skew alone
  does not explain the rise, and the paths were not read one by one.
* Within the LMS update: 203 cells at -3.7 ps (36 at +0.8); within the
  filter: 98 at +4.1 ps (25 at +1.8). These units have no gate group.
  The likely cause is the leaves of up to 30 sinks within 45 um, where
  release 2.0 had the tree builder's defaults: pairs sit on other leaves
  more often. No trial with release 2.0's leaf settings tested this.
* Falls, against these: configuration to coefficient banks from 169 cells
  to none (the configuration group), and the SRAM inputs from 500 to 144.

So the window group moved hold cells from inside the window to its inputs,
and did not remove them. A group that also held the line buffers' and
the row tracker's gates might take them away, but it would move the skew to
the line buffers' own inputs. That was not tried.

Spare cells
~~~~~~~~~~~

``flow/spare_cells.tcl`` placed 42 clusters of 12 after the first global
placement: 18 beside the configuration, coefficient bank and output port
logic of each lane and the rest over both lanes' logic. ``make
lp-spare-cells`` (``scripts/spare_cells.py``) read them on the final layout:

.. code-block:: text

   Spare cells of 6_final.def: 504 in 42 clusters
     AND2x2_ASAP7_75t_L          42
     AOI21x1_ASAP7_75t_L         42
     BUFx2_ASAP7_75t_L           42
     DFFHQNx1_ASAP7_75t_L        84
     INVx2_ASAP7_75t_L           42
     NAND2x1_ASAP7_75t_L         42
     NOR2x1_ASAP7_75t_L          42
     OAI21x1_ASAP7_75t_L         42
     OR2x2_ASAP7_75t_L           42
     TIELOx1_ASAP7_75t_L         42
     XOR2x1_ASAP7_75t_L          42
   Share: 0.94% of 53348 placed cells (81806 tap, fill and physical cells and the spares left out), limits 0.8% to 1.5%
   PASS spare cells: 504 spares in 42 clusters, 0.94%, every input tied, every spare inside the core

The check counts 53,348 placed cells where sign-off's ``placed_cells`` less
the spares gives 53,340; the two count physical cells slightly differently.
The scan, shift and gating checks leave the 84 spare flops out and say so.
The spares draw 0.001 mW.

Clocks
~~~~~~

Register clock arrival (the project's SRAM clock report): mean 325.1 ps at
SS (307.3 to 349.4) and 189.3 ps at FF (174.3 to 202.7). The SRAMs are
clocked 53 to 92 ps before the register mean at SS; each macro's input hold
and gate enable setup are met at SS and FF. The SS Liberty model meets
every port budget counted from the mean arrival, with 3.3 ps left at
``m1_axis_tready``.

DRC windows (run ``lp-drc-draws-1``)
------------------------------------

``make -j 3 lp-drc-draws`` first ran sign-off's DRC alone on ``lp-1``'s GDS
with release 1.1's 14 seeds (2, 20, 21, 22, 23, 24, 3, 19, 31, 10, 32, 8, 33,
18), each draw in a folder of its own. With sign-off's default draw they
checked 229 windows, where the same seeds had checked 240 on release 1.1, so
the sample depends on the layout as well as the seed.

Each seed from 1 to 40 not yet drawn (26 seeds) was then probed on this GDS
as for release 1.1 (``runs/eco_drc_draws.rst``): its draw was started, its
66 clips placed with ``scripts/drc_windows.py``'s ``window_of`` once written,
and the draw stopped. A probe checks nothing. Seeds were then kept greedily by
the windows they added: 12, 39, 14, 30, 9, 25, 13, 36, 15, 16 and 40 (6, 3,
3, 3 and then 2 each); six more seeds would have added one window each and
were not run. The eleven ran in full (``make -j 4 lp-drc-draws``, three
threads each, about 19 minutes a round of four), and added the 29 windows
that their probes had predicted, seed by seed. ``LP_DRC_SEEDS`` now holds all 25 seeds.

Every draw was clean (0 violations; the stock markers are in rules that
stock blocks break too). ``make lp-drc-coverage`` read the windows of the 25
draws and of sign-off's default draw:

.. code-block:: text

   map, north row first (digit: draws that checked the window, 9 for nine or more; unchecked: m at least half under a macro, . otherwise):
     1117133m..11911m......
     .1m6m12m113392m111...1
     .116121m.99993mm386364
     .m17mm3m498992mm899676
     111624817989911m779988
     1469999999999789999797
     1.33888999999996999931
     2.....469639598899973.
     2.15859598688999999112
     .699999657999998896992
     15196773498992mm299994
     2118m1.m8989941m699791
     1m19mm1m3899911m567151
     .1m7mm.m123791m12.1..1
     1mm4113m...22mm1.111..
   covered 258 of 330 windows (78.2%) in 26 draws, at least; 0 clips left unplaced
   macros: 8 placed; 76 windows at least half under one, 40 of them checked; 36 of the 72 unchecked windows are at least half under one

After these 25 draws, 72 windows were unchecked, 36 of them at least half
under a macro.

More draws (run ``lp-drc-draws-2``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeds 41 to 80 were probed on the same GDS, one at a time, in the same way
(about 80 s each). Of the 72 unchecked windows, the probes of seeds 1 to 80
drew 29. The six seeds from 1 to 40 that each drew one (35, 26, 6, 4, 28 and
34) and the 16 from 41 to 80 kept greedily (53, 49, 55, 56, 65 and 71, then
41, 43, 51, 59, 61, 66, 67, 68, 72 and 73) ran in full. They ran one to
three at a time, three threads each, beside the release run, about 15
minutes a draw. Each draw added the windows its probe had predicted: one
each for the first six, 3 for seed 53, 2 each for the next five, and one
each for the rest. All 22 were clean (0 violations; 28,884 to 31,885 stock
markers a draw, in the rules that stock blocks break too). ``LP_DRC_SEEDS``
now holds all 47 seeds, and ``make lp-drc-all-coverage``
(``grade-drc-all-coverage``, added for this) read the 47 draws and sign-off's
default draw:

.. code-block:: text

   map, north row first (digit: draws that checked the window, 9 for nine or more; unchecked: m at least half under a macro, . otherwise):
     1229134m..219311...1.1
     1219122m124594m21111.1
     1219131m.99993mm699997
     .m19115m9999961m999999
     126968919999942m999999
     2799999999999999999999
     1157999999999999999971
     2....26999899999999951
     3.69999999999999999323
     1999999999999999999993
     46499895799996m1699994
     2119m11m9999951m999991
     3119111m5999921m689392
     11m9m121127991m14.1.22
     21m9125m...36111.111..
   covered 287 of 330 windows (87.0%) in 48 draws, at least; 0 clips left unplaced
   macros: 8 placed; 76 windows at least half under one, 55 of them checked; 21 of the 43 unchecked windows are at least half under one
   FAIL 43 windows never checked, first [(0, 11), (1, 6), (1, 7), (1, 11), (2, 0), (2, 1), (2, 7), (3, 7)]
   unchecked, at least half under a macro: (1, 11) (2, 0) (2, 1) (4, 1) (4, 3) (7, 0) (7, 2) (7, 3) (7, 11) (7, 12) (7, 13) (7, 14) (14, 1) (14, 4) (14, 12) (14, 13) (15, 2) (15, 3) (15, 10) (15, 11) (15, 12)
   unchecked, not under a macro: (0, 11) (1, 6) (1, 7) (2, 7) (3, 7) (4, 7) (8, 0) (8, 12) (8, 14) (9, 0) (9, 14) (10, 0) (16, 0) (16, 14) (17, 1) (17, 14) (18, 14) (19, 1) (20, 0) (20, 13) (20, 14) (21, 0)

What was not checked: 43 of release 2.1's 330 windows, each listed above. They are
unchecked for one reason: no probe of seeds 1 to 80, and not the default
draw, drew them, so no seed known here checks them. Every window that a
probe drew has now been checked. Of the 43, 21 lie at least half under an
SRAM macro. The other 22 lie on or next to the die's edge rows and
columns, except (8, 12) and the five windows (1, 6), (1, 7), (2, 7), (3, 7)
and (4, 7). None was shown to be out of the sampler's reach. Seeds 41 to 80
drew 23 of the 66 windows that seeds 1 to 40 had never drawn, so the rest,
which 80 probes missed, are rarer still. They would take well over 100 more
probes and about one full draw a window. That was not started. So the plan's "every window" is not met for release 2.1, and each
unchecked window is listed with this reason. The stock markers were not
compared window by window between draws.
