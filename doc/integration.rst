Integration notes
=================

The chip carries four Tania-XEQ blocks, one per flowcell camera. Each block is
a hard macro with its own clock input and reset, two input streams on its west
edge and two output streams on its east edge. The chip routes over the blocks
on reserved M7 tracks, feeds them on M9 and times them from their Liberty
models. The chip takes release 1.2 at 909 ps (1.1 GHz) and release 2.3 at
800 ps (1.25 GHz). Every release has release 1.0's outline, pins, pin order,
M7 reservation and supply straps.

Releases 1.0 to 2.2 are withdrawn. Their input and output ports leave reset
one edge too early after a reset of one cycle, so that both handshakes rise
at edge ``k+3``, an input beat is taken during the preset and a result beat
from before the reset can leave after it. Releases 2.0 to 2.2 also gave
``m<L>_axis_tready`` 321.6 ps outside the block at 800 ps where the scorer's
channel needs 365 ps. Their sections below stay as the record of what they
were; the commit ``b376452`` builds and signs them off.

.. list-table::
   :header-rows: 1

   * - Release
     - Clock
     - Made as
     - Status
   * - 1.0
     - 909 ps
     - the frozen RTL, synthesized, placed and routed
     - withdrawn
   * - 1.1
     - 909 ps
     - an ECO on release 1.0's routed layout that gates the SRAM clocks
     - withdrawn
   * - 1.2
     - 909 ps
     - an ECO on release 1.1's routed layout that holds the ports in reset
       until the lane's reset has acted
     - taken by the chip
   * - 2.0
     - 800 ps
     - release 1.1's function, synthesized, placed and routed anew
     - withdrawn
   * - 2.1
     - 800 ps
     - release 2.0 with less power, fewer hold cells and spare cells, built anew
     - withdrawn
   * - 2.2
     - 800 ps
     - a metal-only ECO on release 2.1's routed layout that adds two limit
       flags to the result beat
     - withdrawn
   * - 2.3
     - 800 ps
     - release 2.2's function with the port reset of release 1.2 and
       ``m<L>_axis_tready`` at 365 ps, built anew on release 2.1's flow
     - taken by the chip

Figures below are those of release 1.0 and come from the release run
``release-2`` (see the run table) unless another run is named. The sections
after Views give what changes for each later release, and the last section
gives the DRC status of all of them.

Outline and pins
----------------

The die is 217.728 x 145.260 um with the core at (3.240, 2.160) to
(214.488, 143.100) um. The outline was fixed at RTL freeze and is set as
numbers in the flow, and sign-off's limits hold the die area (31,627 um2) as
a goal. Every signal pin sits on the die edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Position (um)
   * - ``s0_axis_*``, 69 pins
     - west, M4
     - y 3.132 to 71.676
   * - ``s1_axis_*``, 69 pins
     - west, M4
     - y 73.596 to 142.140
   * - ``scan_in[7:0]``
     - west, M4
     - y 11.676 to 133.596
   * - ``m0_axis_*``, 37 pins
     - east, M4
     - y 3.852 to 70.956
   * - ``m1_axis_*``, 37 pins
     - east, M4
     - y 74.316 to 141.420
   * - ``scan_out[7:0]``
     - east, M4
     - y 12.204 to 133.020
   * - ``rst_n``, ``clk``, ``scan_en``
     - north, M5
     - x 107.868, 108.876, 109.884

Each lane's pins are level with its own logic: lane 0 in the south half and
lane 1 in the north half. ``views/tania_xeq.lef`` gives every pin's shape.

Routing over the block
----------------------

The block uses M2 to M7 for signals. Every third M7 track is reserved for the
chip over the whole height of the block: the vertical M7 tracks start at
x = 0.016 um with a pitch of 0.064 um, and the reserved ones are tracks 2, 5, 8
and so on, at x = 0.144 + 0.192 k um for k = 0 to 1133 (1,134 of the 3,402
tracks). The block has no wire on them. A chip wire of the default M7 width
(0.032 um) may run straight along a reserved track across the block. It may
not drop vias there, since M6 and M8 are obstructed.

The abstract obstructs M1 to M6 and M8 over the whole block, cut back by the
layer's spacing around each signal pin. On M7 it leaves a strip of 0.176 um
open along each reserved track (the wire and 0.072 um either side, the
spacing next to a wide obstruction) and obstructs the rest. A test route over
the block in a scratch top showed the detailed router using the strips on
their tracks. OpenROAD's global router did not use them: it merges a block's
obstructions on a layer into one box. A chip routed with it needs route guides
over the block; this has not been tried.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps: 20 vertical
straps 1.6 um wide, at x = 5.940 + 10.8 k um (k = 0 to 19), from y = 2.151 um
to the top of the core. VSS takes the first strap (x = 5.940 um) and VDD the
second, alternating, so each net has ten straps at a pitch of 21.6 um. The chip
joins them on M9. M8 lies under them, horizontal and obstructed in the
abstract; M9 between the straps is left open in the abstract.

The static drop of the block's own grid is 1.62% of the supply (sign-off's IR
check), fed along all the M9 straps and taking 2.5 mW for each line buffer and
4 mW for each coefficient store from the specification. Sign-off adds those
figures to the SRAM models' own power (3.1 mW an instance), so the drop counts
the macros at 5.6 and 7.1 mW. The chip's own drop from its bumps to the straps
comes on top of the block's, and the 3% limit is shared between the two
levels.

Keep-outs and halos
-------------------

The macros sit inside the block with 2 um halos, so nothing of the block's
macros reaches its edge. The chip needs no keep-out around the block beyond
its own spacing rules. There is no placement inside the block.

Clock
-----

``clk`` is the only clock: 909 ps in mode ``func`` and 5 ns in mode
``shift``. The block has no clock output. The clock reaches the register clock
pins after the block's tree, as below (sign-off's timing views, mode ``func``,
12,297 registers, with a BUFx2 driving ``clk``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Minimum (ps)
     - Maximum (ps)
   * - SS
     - 236.4
     - 226.1
     - 252.6
   * - FF
     - 147.5
     - 139.3
     - 156.2

The four blocks' clocks are balanced at the chip by these arrivals. The tree
uses LVT buffers only, so its delay follows the flops' across corners.

Port budgets
------------

The port budgets count from the mean clock arrival at the block's registers,
not from the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Path
     - Left outside the block
     - Inside the block
   * - Input stream to the first register
     - 365 ps
     - 909 - 27 - 365 = 517 ps
   * - Last register to an output stream
     - 410 ps
     - 909 - 27 - 410 = 472 ps

``m<L>_axis_tready`` reaches the free count and read pointer of the output
queue in the same cycle and has the least slack of any input (61.6 ps at SS).
It must arrive within the input budget like the data. The lane never lowers
``m<L>_axis_tvalid`` or changes a beat before it is taken, and raises
``s<L>_axis_tready`` without waiting for ``s<L>_axis_tvalid`` (the interface
specification gives the handshakes).

The SS Liberty model has every port's arc: setup and hold to ``clk`` for each
of the 148 inputs, and a clock-to-output arc for each of the 82 outputs (make
``check-liberty``). Its arcs start at the ``clk`` pin, so they contain the
tree's insertion delay. An input's setup arc plus 365 ps, or an output's
clock-to-output arc plus 410 ps, therefore differs from sign-off's port slack
by about the 236 ps mean arrival. After that shift the two agree within 10 to
20 ps at the same input slew; the model leaves out the 5% derates and the
reconvergence credit, and its worst table entry assumes a 319 ps slew. The
least output margin in the model is ``m0_axis_tuser`` at 24.7 ps (with the
27 ps uncertainty counted), and every port is within its budget.

Hold inside the block is +7.9 ps at FF and +27.4 ps at SS with the block
timed alone (run ``release-2``). The sign-off command's notes on closing
(section asap7) report hold inside an ASAP7 block 4 to 6 ps worse in flat
timing of a chip than alone, so a chip timed flat should expect the FF margin
to shrink to about 2 ps; it has no more to give.

Reset and scan
--------------

``rst_n`` is synchronous to ``clk`` and active low, and may be as short as one
cycle in releases 1.2 and 2.3. It is registered at the pin, so the chip needs
no synchronizer if its source is on ``clk``. The specification (section
Reset) gives its timing. After scan shift a reset must come before
functional traffic. ``scan_en`` is low in mode
``func``. The eight chains are listed in ``build/views/tania_xeq.scan_chains.txt``
(``make views``), one line a flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Out after L shifts
   * - 0 to 6
     - ``scan_in[n]`` to ``scan_out[n]``
     - 1,537 each
     - inverted
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - 1,538
     - equal

The scan flops have only an inverting output, and inverters on the way add
3 to 19 more inversions a chain. ``scan_en`` also holds every clock gate open
through its test enable.

Power figures
-------------

Power is taken at TT (0.7 V, 25 C) with the sign-off parasitics, the activity
of each bench run on the final netlist and no glitches
(``make power-figures``). The SRAM figures rest on their typical-only models
and are estimates, and so is every total that holds them.

.. list-table:: One block, mW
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
     - 56.70
     - 24.81
     - 31.89
     - 6.22
     - 20.03
     - 11.78
     - 0.08
   * - Idle (``test=idle``)
     - 27.15
     - 24.71
     - 2.44
     - 1.32
     - 1.49
     - 0.85
     - 0.11
   * - Partial (``test=partial``)
     - 33.85
     - 24.74
     - 9.12
     - 2.49
     - 5.75
     - 3.28
     - 0.09

Internal, switching and leakage split the standard cells; clock is the cells
of the clock network (tree buffers, gates), whose share is also in internal
and switching. The chip's four blocks draw four times these figures: 226.8 mW
at full load (127.6 mW of standard cells), 108.6 mW idle (9.8 mW) and
135.4 mW at partial load (36.5 mW).

The SRAM models charge about 2.96 mW of internal power an instance on every
clock edge, whether the macro is enabled or not, plus 0.13 mW of leakage. So a
line buffer draws 3.1 mW in every load against the 2.5 mW that the drop
analysis assumes, and a coefficient store 3.1 mW against 4 mW. Sign-off's own
power figure (79.87 mW) adds the assumed 23 mW to the
models' 24.9 mW, so it counts the macros twice; the figures above use the
models alone.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
   * - GDS
     - ``build/views/tania_xeq.gds``
     - ``make views``
   * - LEF abstract
     - ``views/tania_xeq.lef`` (committed), ``build/views/tania_xeq.lef``
     - ``make views``, checked by ``make check-abstract``
   * - Liberty, SS and FF, mode ``func``
     - ``views/tania_xeq_ss.lib``, ``views/tania_xeq_ff.lib`` (committed)
     - ``make views``, checked by ``make check-liberty``
   * - Scan netlist
     - ``build/views/tania_xeq.v``
     - ``make views``
   * - SPEF
     - ``build/views/tania_xeq.spef``
     - ``make views``
   * - SDC, modes ``func`` and ``shift``
     - ``build/views/tania_xeq.func.sdc``, ``build/views/tania_xeq.shift.sdc``
     - ``make views``
   * - Scan chains
     - ``build/views/tania_xeq.scan_chains.txt``
     - ``make views``

The Liberty models are written one corner a session, from constraints
without ``set_driving_cell``, so that neither the other corner's delays nor
the clock port's driver enter the arcs. The kit has one set of extraction
rules, so one SPEF serves every corner, as in sign-off. The kit has no GDS for
the fakeram macros, so the block's GDS holds them as empty cells and the
chip's GDS merge must supply them. Timing through the SRAMs rests on their
typical-only views and is an estimate. ``make update-views`` copies the built
LEF and Liberty models into ``views/``, and sign-off holds the committed
copies equal to the built ones.

Release 1.1 (withdrawn)
-----------------------

Release 1.1 is release 1.0 with each SRAM macro's clock gated by the macro's
chip enable, made as an ECO on the routed release 1.0 layout (the
specification, section SRAM clock gating, and the run record of the ECO).
For the chip nothing changes at the ports: outline, pins, pin order, the M7
reservation, the supply straps and the port budgets are those of release 1.0,
and the sign-off command's ``[frozen]`` check holds the ports, pins, pin order,
outline and every cell's place but the changed ones. Inside, eight clock
gates replace the eight SRAM clock buffers, one tree buffer is a size larger,
21 hold cells were added and 17 small logic cells moved aside.

The clock reaches the registers a little later in the branch that feeds the
line buffers' gates, so the arrivals below (the project's SRAM clock report,
``make sram-clock-reports``, mode ``func``, run ``eco-1``, with release 1.0's
by the same report beside them) differ in the maximum. Each SRAM's clock
arrives within 3 ps of its release 1.0 arrival at SS and FF.

.. list-table:: Register clock arrival, ps
   :header-rows: 1

   * - Corner
     - Mean, 1.0 / 1.1
     - Minimum, 1.0 / 1.1
     - Maximum, 1.0 / 1.1
   * - SS
     - 235.3 / 235.8
     - 224.2 / 224.2
     - 250.6 / 259.5
   * - FF
     - 146.5 / 146.8
     - 138.3 / 138.5
     - 154.6 / 164.9

Hold inside the block is +8.1 ps at FF and +27.1 ps at SS, setup +37.3 ps at
SS, as sign-off measured them. The note on flat timing above holds for
release 1.1 too. The SS Liberty model's least output margin is
``m0_axis_tuser`` at 22.4 ps, and every port is within its budget.

.. list-table:: Release 1.1 power, one block, mW (run ``eco-1``)
   :header-rows: 1

   * - Load
     - Total (estimate)
     - SRAMs (estimate)
     - Standard cells
     - Clock
   * - Full (``test=workload``)
     - 41.15
     - 9.30
     - 31.85
     - 6.17
   * - Idle (``test=idle``)
     - 3.62
     - 1.28
     - 2.34
     - 1.22
   * - Partial (``test=partial``)
     - 12.37
     - 3.34
     - 9.03
     - 2.40

The four blocks draw 164.6 mW at full load, 14.5 mW idle and 49.5 mW at
partial load. The SRAM part now follows the macros' chip enables, since a
macro's model charges only the edges that reach it. It still rests on the
typical-only models, so the totals are estimates of what the models charge;
the standard cells' clock power, which does not rest on them, fell by only
0.05 mW at full load. Sign-off's own power figure is 64.20 mW, with the same
double count of the macros as in release 1.0.

.. list-table:: Release 1.1 views
   :header-rows: 1

   * - View
     - File
     - Target
   * - GDS, scan netlist, SPEF, SDC, scan chains
     - ``build/eco/sram_clock_gating/views/``
     - ``make eco-views``
   * - LEF abstract
     - ``views/release_1.1/tania_xeq.lef`` (committed)
     - ``make eco-views``, checked by ``make eco-handoff-checks``
   * - Liberty, SS and FF, mode ``func``
     - ``views/release_1.1/tania_xeq_ss.lib``, ``tania_xeq_ff.lib`` (committed)
     - ``make eco-views``, checked by ``make eco-handoff-checks``

The release 1.0 views in ``views/`` stay as they were; each release's
sign-off configuration holds its own committed views equal to the rebuilt
ones. ``make eco-update-views`` copies the release 1.1 views after a change.

Release 2.0 (1.25 GHz, withdrawn)
---------------------------------

Release 2.0 runs release 1.1's function at 800 ps and takes release 1.1's
place on the chip: the outline, pins, pin order, M7 reservation and supply
straps are those of release 1.0, held by the sign-off command's ``[frozen]``
check against release 1.0's final DEF, and the LEF abstract has the same
pins and size (``make grade-handoff-checks`` compares them). Everything
inside is placed and routed anew. The chip sees three differences.

* The timing models are at 800 ps. The inputs keep 40.2% of the period
  (321.6 ps outside, 451.4 ps inside) and the outputs 410 ps outside (363 ps
  inside). Sign-off's least input slack is ``m0_axis_tready`` at 31.2 ps and
  its least output slack ``m0_axis_tuser`` at 192.6 ps.
* The clock reaches the registers later, because the tree is deeper (run
  ``grade-1``, the project's SRAM clock report, mode ``func``):

  .. list-table:: Register clock arrival, ps
     :header-rows: 1

     * - Corner
       - Mean
       - Minimum
       - Maximum
     * - SS
       - 290.2
       - 280.3
       - 318.6
     * - FF
       - 178.1
       - 170.8
       - 190.6

  The port budgets count from the mean arrival, so the chip's tree must
  balance the block's clock pin by it, as for release 1.x. The Liberty
  models' arcs start at the pin and hold the insertion: an output arc there
  is up to 449 ps, so a pin clocked at the chip's reference without that
  balance would miss the scorer's 410 ps by up to 86 ps. Counted from the mean
  arrival, the SS model meets every budget, with 7.0 ps left at
  ``m0_axis_tready``.
* Hold inside the block is +6.7 ps at FF and +25.4 ps at SS, setup +16.7 ps
  at SS. With the 4 to 6 ps that flat chip timing may take at FF, about 1 to
  3 ps would remain.

.. list-table:: Release 2.0 power at 1.25 GHz, one block, mW (run ``grade-1``)
   :header-rows: 1

   * - Load
     - Total (estimate)
     - SRAMs (estimate)
     - Standard cells
     - Clock
     - Release 1.1 total
   * - Full (``test=workload``)
     - 48.85
     - 10.43
     - 38.43
     - 7.96
     - 41.15
   * - Idle (``test=idle``)
     - 4.32
     - 1.32
     - 3.00
     - 1.69
     - 3.62
   * - Partial (``test=partial``)
     - 14.72
     - 3.66
     - 11.07
     - 3.17
     - 12.37

The four blocks draw 195.4 mW at full load, 17.3 mW idle and 58.9 mW at
partial load. The SRAM parts rest on the typical-only models. The drop
analysis takes 2.85 and 4.55 mW per macro, and the drop is 1.48%.

.. list-table:: Release 2.0 views
   :header-rows: 1

   * - View
     - File
     - Target
   * - GDS, scan netlist, SPEF, SDC, scan chains
     - ``build/grade/1250mhz/views/``
     - ``make grade-views``
   * - LEF abstract
     - ``views/release_2.0/tania_xeq.lef`` (committed)
     - ``make grade-views``, checked by ``make grade-handoff-checks``
   * - Liberty, SS and FF, mode ``func``, 800 ps
     - ``views/release_2.0/tania_xeq_ss.lib``, ``tania_xeq_ff.lib`` (committed)
     - ``make grade-views``, checked by ``make grade-handoff-checks``

``make grade-update-views`` copies the release 2.0 views after a change, and
the grade's sign-off configuration, ``signoff/tania_xeq_1250mhz.toml``, holds
the committed copies equal to the rebuilt ones.

Release 2.1 (1.25 GHz, low power, withdrawn)
--------------------------------------------

Release 2.1 is release 2.0 with its power and hold cells cut and spare cells
added. It takes release 2.0's place on the chip with the same function,
clock, constraints, outline, pins, pin order, M7 reservation and supply
straps, held by ``[frozen]`` against release 1.0's final DEF and by ``make
lp-handoff-checks``, which compares the abstract's pins and size with release
1.0's. Everything inside is synthesized, placed and routed anew (run
``lp-1``). The release run (``release-6``, ``runs/release_6.rst``) rebuilt it
from a fresh clone with the same figures, the same DEF and views, and a GDS
with the same layout. The chip sees these differences from release 2.0.

* The clock reaches the registers later, because the tree is deeper (the
  project's SRAM clock report, mode ``func``):

  .. list-table:: Register clock arrival, ps (run ``lp-1``; release 2.0 in brackets)
     :header-rows: 1

     * - Corner
       - Mean
       - Minimum
       - Maximum
     * - SS
       - 325.1 (290.2)
       - 307.3 (280.3)
       - 349.4 (318.6)
     * - FF
       - 189.3 (178.1)
       - 174.3 (170.8)
       - 202.7 (190.6)

  The port budgets count from the mean arrival, so the chip's tree must
  balance the block's clock pin by about 35 ps more insertion than for
  release 2.0. Counted from the mean arrival, the SS model meets every port
  budget with 3.3 ps left at ``m1_axis_tready`` (release 2.0: 7.0 ps at
  ``m0_axis_tready``).
* Hold inside the block is +8.3 ps at FF and +25.3 ps at SS, setup +19.4 ps
  at SS. With the 4 to 6 ps that flat chip timing may take at FF, about 2 to
  4 ps would remain.
* The SRAM macros are clocked 53 to 92 ps before the register mean at SS
  (release 2.0: 28 ps before to 12 ps after), which the SRAM input
  hold gains; each macro's input hold and gate enable setup are met at SS and
  FF (``make lp-sram-clocks``).
* 504 spare cells in 42 clusters (INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2,
  OR2x2, AOI21x1, OAI21x1, XOR2x1, TIELOx1 and two DFFHQNx1 each) are placed
  over both lanes' logic, denser beside the configuration, bank and output
  port logic, for fixes by metal-only ECO. Their inputs and the flops'
  clock and data pins are tied low; they are named ``spare_c<N>_<kind>``,
  are on no scan chain, and are counted apart in the scan, gating and cell
  figures.

.. list-table:: Release 2.1 power at 1.25 GHz, one block, mW (run ``lp-1``)
   :header-rows: 1

   * - Load
     - Total (estimate)
     - SRAMs (estimate)
     - Standard cells
     - Clock
     - Release 2.0 standard cells
   * - Full (``test=workload``)
     - 43.82
     - 10.43
     - 33.39
     - 6.04
     - 38.43
   * - Idle (``test=idle``)
     - 3.82
     - 1.32
     - 2.50
     - 1.21
     - 3.00
   * - Partial (``test=partial``)
     - 13.06
     - 3.66
     - 9.40
     - 2.34
     - 11.07

The four blocks draw 175.3 mW at full load, 15.3 mW idle and 52.2 mW at
partial load. The SRAM parts rest on the typical-only models. The drop is
1.32% (estimate).

.. list-table:: Release 2.1 views
   :header-rows: 1

   * - View
     - File
     - Target
   * - GDS, scan netlist, SPEF, SDC, scan chains
     - ``build/grade/1250mhz_low_power/views/``
     - ``make lp-views``
   * - LEF abstract
     - ``views/release_2.1/tania_xeq.lef`` (committed)
     - ``make lp-views``, checked by ``make lp-handoff-checks``
   * - Liberty, SS and FF, mode ``func``, 800 ps
     - ``views/release_2.1/tania_xeq_ss.lib``, ``tania_xeq_ff.lib`` (committed)
     - ``make lp-views``, checked by ``make lp-handoff-checks``

``make lp-update-views`` copies the release 2.1 views after a change, and
``signoff/tania_xeq_1250mhz_low_power.toml`` holds the committed copies equal
to the rebuilt ones.

Release 2.2 (1.25 GHz, limit flags, withdrawn)
----------------------------------------------

Release 2.2 is release 2.1 with two flags in bits 31:30 of each result beat:
bit 30 is high when corrected channel A is at 8191 or -8192, bit 31 likewise
for channel B (``doc/interface.rst``, Output beats). Readback and status
beats, the handshake, order, latency, throughput, reset and settings are
release 2.1's. It is a metal-only ECO on release 2.1's routed layout (run
``lf-1``, ``runs/eco_limit_flags.rst``): 124 spare cells are wired, and no
cell is added, removed, moved or resized, which sign-off's ``[frozen]``
``base_layers`` and ``clock_tree`` hold against release 2.1's final DEF. Only
V1 to V4 and M1 to M5 differ, M1 by the vias that reach the spares' pins;
V5 and M6 to M9 are release 2.1's. For the chip:

* A quality scorer that reads bits 31:30 of result beats takes release 2.2;
  one that does not can take either, since releases 1.0 to 2.1 hold zero
  there.
* The abstract is release 2.1's: the same outline, pins, pin order, M7
  reservation and supply straps (``make lf-handoff-checks`` compares its
  pins and size with release 2.1's committed LEF, and the LEF files are
  equal).
* The clock tree is release 2.1's, so are the register clock arrivals. In
  the Liberty model, counted from the mean arrival, every port budget is met
  with 4.0 ps left at ``m1_axis_tready`` (release 2.1: 3.3 ps).
* Setup inside the block is +3.7 ps at SS, the smallest margin of any
  release, on the flag paths from the read pointer. Hold is +8.3 ps at FF and
  +25.3 ps at SS, as in release 2.1.
* Standard-cell power is 33.52, 2.50 and 9.45 mW at full, idle and partial
  load (release 2.1: 33.39, 2.50 and 9.40), and the block's totals 43.94,
  3.82 and 13.11 mW (estimates).
* 380 spares are left: 34 INVx2, 34 BUFx2, 28 NAND2x1, 26 NOR2x1, 24 AND2x2,
  26 OR2x2, 25 AOI21x1, 27 OAI21x1, 30 XOR2x1, the 84 flip-flops and the 42
  tie cells. The seven clusters beside each output port are nearly used up
  (at most two logic cells left in each), so a later ECO at the output ports
  must reach clusters 60 um west of them. The 24 clusters over the lanes'
  west logic are untouched.
* Releases 1.x carry no spare cells, so at 909 ps the flags would need a
  change of the base layers; none is planned.

.. list-table:: Release 2.2 views
   :header-rows: 1

   * - View
     - File
     - Target
   * - GDS, scan netlist, SPEF, SDC, scan chains
     - ``build/eco/limit_flags/views/``
     - ``make lf-views``
   * - LEF abstract
     - ``views/release_2.2/tania_xeq.lef`` (committed, equal to release 2.1's)
     - ``make lf-views``, checked by ``make lf-handoff-checks``
   * - Liberty, SS and FF, mode ``func``, 800 ps
     - ``views/release_2.2/tania_xeq_ss.lib``, ``tania_xeq_ff.lib`` (committed)
     - ``make lf-views``, checked by ``make lf-handoff-checks``

``make lf-update-views`` copies the release 2.2 views after a change, and
``signoff/tania_xeq_1250mhz_limit_flags.toml`` holds the committed copies
equal to the rebuilt ones.

Release 1.2
-----------

Release 1.2 is release 1.1 with each lane's input and output ports reset by
``rst_port_n & rst_lane_n`` (the specification, section Reset), made as an ECO
on release 1.1's routed layout (run ``rh-1``, ``runs/eco_reset_hold.rst``).
Six gates are added on fill, one NOR2x1 for each lane's input port and a
NOR2x1 and an OR2x2 for its output port, and no cell of release 1.1 moves,
changes or goes, which sign-off's ``[frozen]`` holds against release 1.1's
final DEF. For the chip everything else is release 1.1's: the function, the
outline, pins, pin order, M7 reservation, supply straps, clock tree, port
budgets and power.

* A reset may be as short as one cycle. After it neither handshake rises
  until the preset is done, and no beat from before the reset leaves after
  edge ``k+1``.
* Setup inside the block is +37.3 ps at SS, hold +8.1 ps at FF and +27.1 ps at
  SS, as in release 1.1. The SS Liberty model's least output margin is
  ``m0_axis_tuser`` at 22.4 ps, and every port is within its budget.
* Power is release 1.1's to the hundredth of a milliwatt: 31.85, 2.34 and
  9.03 mW of standard cells at full, idle and partial load, and 41.15, 3.62
  and 12.37 mW in all (estimates).

.. list-table:: Release 1.2 views
   :header-rows: 1

   * - View
     - File
     - Target
   * - GDS, scan netlist, SPEF, SDC, scan chains
     - ``build/eco/reset_hold/views/``
     - ``make r12-views``
   * - LEF abstract
     - ``views/release_1.2/tania_xeq.lef`` (committed)
     - ``make r12-views``, checked by ``make r12-handoff-checks``
   * - Liberty, SS and FF, mode ``func``
     - ``views/release_1.2/tania_xeq_ss.lib``, ``tania_xeq_ff.lib`` (committed)
     - ``make r12-views``, checked by ``make r12-handoff-checks``

``make r12-update-views`` copies the release 1.2 views after a change, and
``signoff/tania_xeq_reset_hold.toml`` holds the committed copies equal to the
rebuilt ones.

Release 2.3 (1.25 GHz)
----------------------

Release 2.3 has release 2.2's function, the limit flags in bits 31:30 of each
result beat included (the interface, Output beats), with the port reset of
release 1.2. It is synthesized, placed and routed anew on release 2.1's flow
(run ``r23-3``, ``runs/release_2_3.rst``), with release 1.0's outline, pins,
pin order, M7 reservation and supply straps, held by ``[frozen]`` against
release 1.0's final DEF and by ``make r23-handoff-checks``. For the chip:

* ``m<L>_axis_tready`` has 365 ps outside the block, like the outputs, since
  it comes from the quality scorer across the channel; the other inputs keep
  321.6 ps (40.2% of the period) and the outputs 410 ps.

  .. list-table:: Port budgets at 800 ps
     :header-rows: 1

     * - Path
       - Left outside the block
       - Inside the block
     * - Input stream, ``rst_n``, ``scan_en`` to the first register
       - 321.6 ps
       - 800 - 27 - 321.6 = 451.4 ps
     * - ``m<L>_axis_tready`` to the port registers
       - 365 ps
       - 800 - 27 - 365 = 408 ps
     * - Last register to an output stream
       - 410 ps
       - 800 - 27 - 410 = 363 ps

  Counted from the mean register clock arrival, the SS Liberty model meets
  every port budget, with 23.5 ps left at ``m0_axis_tready``, its least;
  sign-off times that port with 49.4 ps of slack.
* The registers' clock arrives at a mean of 312.8 ps at SS (285.0 to
  363.5 ps) and 186.0 ps at FF, so the chip's tree must balance the block's
  clock pin by that insertion. The SRAM macros are clocked 77 to 121 ps before
  the register mean at SS; each macro's input hold and gate enable setup are
  met at SS and FF (``make r23-sram-clocks``).
* Setup inside the block is +15.8 ps at SS, on the filter's partial sums;
  hold is +9.4 ps at FF and +23.0 ps at SS. With the 4 to 6 ps that flat chip
  timing may take at FF, about 3 to 5 ps would remain.
* Standard-cell power is 33.57, 2.54 and 9.45 mW at full, idle and partial
  load, the clock 6.07 mW of the first; the block's totals are 44.00, 3.85
  and 13.10 mW (estimates), 176.0, 15.4 and 52.4 mW for the four blocks. The
  drop is 1.44% (estimate).
* 492 spare cells in 41 clusters, of release 2.1's kinds and names
  (``spare_c<N>_<kind>``), are placed for later metal-only ECOs; they are on
  no scan chain and are counted apart in the scan, gating and cell figures.
  The layout has 2,608 hold cells.

.. list-table:: Release 2.3 views
   :header-rows: 1

   * - View
     - File
     - Target
   * - GDS, scan netlist, SPEF, SDC, scan chains
     - ``build/grade/1250mhz_release_2_3/views/``
     - ``make r23-views``
   * - LEF abstract
     - ``views/release_2.3/tania_xeq.lef`` (committed)
     - ``make r23-views``, checked by ``make r23-handoff-checks``
   * - Liberty, SS and FF, mode ``func``, 800 ps
     - ``views/release_2.3/tania_xeq_ss.lib``, ``tania_xeq_ff.lib`` (committed)
     - ``make r23-views``, checked by ``make r23-handoff-checks``

``make r23-update-views`` copies the release 2.3 views after a change, and
``signoff/tania_xeq_1250mhz_release_2_3.toml`` holds the committed copies
equal to the rebuilt ones.

DRC
---

Sign-off's DRC checks 66 of the die's 330 windows (9.897 x 9.684 um each) in
a run, and ``--seed N`` draws others. The chip takes releases 1.2 and 2.3;
the other rows are the record of the withdrawn releases. No draw of any release has found a
violation. Markers in the 13 rules that stock blocks break too are not judged.
No release has had every window checked:

.. list-table::
   :header-rows: 1

   * - Release
     - Draws (runs)
     - Windows checked
     - Windows never drawn
   * - 1.0
     - default and 26 seeded (``drc-draws-2``)
     - 249
     - 81, 41 of them at least half under an SRAM macro
   * - 1.1
     - default and 45 seeded (``eco-drc-draws-1`` to ``-3``)
     - 291, every window that the ECO changed among them
     - 39, 17 under a macro, each listed
   * - 2.0
     - default and 4 seeded (``grade-drc-draws-1``)
     - 167
     - 163, 65 under a macro
   * - 2.1
     - default and 47 seeded (``lp-drc-draws-1`` and ``-2``)
     - 287
     - 43, 21 under a macro, each listed
   * - 2.2
     - default and 7 seeded (``lf-drc-draws-1``)
     - every one of the 53 windows that the ECO changed; the others keep
       release 2.1's record, their geometry being equal
     - as release 2.1
   * - 1.2
     - default and 2 seeded (``rh-drc-1``)
     - every one of the 5 windows with new gates, and 35 of the 45 that the
       changed wiring crosses; the others keep release 1.1's record
     - as release 1.1, and 10 crossed only by rerouted tap wiring
   * - 2.3
     - default and 4 seeded (``r23-drc-1``)
     - 167
     - 163, 65 under a macro

Under a macro the kit has no layout, and only the block's own wiring over the
macro is there to check. Most of the other unchecked windows lie on the die's
edge rows and columns. For releases 1.1 and 2.1 no probe of seeds 1 to 80
drew the windows left. ``make drc-coverage``, ``make eco-drc-all-coverage``
and ``make lp-drc-all-coverage`` fail while a window is unchecked, and ``make
lf-drc-coverage`` while a window that release 2.2 changed is. For the releases
that the chip takes, ``make r12-drc-coverage`` fails while a window with a
new gate of release 1.2 is unchecked, and ``make r23-drc-all-coverage`` while
any window of release 2.3 is. The run
records *DRC draws over the final layout*, *DRC draws over the SRAM clock
gating ECO*, *The 1.25 GHz grade (release 2.0)* and *The 1.25 GHz grade's
low-power variant (release 2.1)* and *Limit flags ECO (release 2.2)* give the
maps and list the windows.
