Integration notes
=================

The chip carries four Tania-XEQ blocks, one per flowcell camera. Each block is
a hard macro with its own clock input and reset, two input streams on its west
edge and two output streams on its east edge. This page lists what the chip
must provide and what it gets. Views that are not built yet are marked so.

Boundary
--------

.. list-table::
   :header-rows: 1

   * - Item
     - What the chip must do
   * - ``clk``
     - one clock, 909 ps in functional mode, 5 ns in scan shift, at the north
       edge. The block has no other clock and no clock output.
   * - ``rst_n``
     - synchronous to ``clk``, active low, held for at least three edges. It
       is registered at the pin; the chip needs no synchronizer for it if its
       source is on ``clk``.
   * - Input streams
     - driven from registers of the extraction block, which abuts the west
       edge. The block's budget assumes the data arrives 365 ps after the
       clock at the block's registers.
   * - Output streams
     - captured by the quality scorer across a channel. The block launches
       them from registers and leaves 410 ps of the period outside.
   * - ``m<L>_axis_tready``
     - reaches about 40 port registers inside the block in the same cycle,
       so it must arrive within the input budget.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``scan_en`` low in functional mode. Eight chains, four for each lane,
       of 1,537 or 1,538 flip-flops each (run ``final-1``); the
       scan flops have only an inverting output, so a chain inverts the data
       of every second flop it passes.

The port budgets count from the mean clock arrival at the block's registers,
not from the ``clk`` pin, so the chip's timing must add the block's insertion
delay: 236 ps at SS, 179 ps at TT and 148 ps at FF (run ``final-1``).

Physical
--------

The core is 211.248 x 140.940 um inside a die of 217.728 x 145.260 um, fixed
at RTL freeze (commit ``0888f00``). Signals use M2 to M7.
Every third M7 track over the whole block is blocked inside it and free for
chip routes, spread evenly across the block. M8 and M9 carry the block's
power; the supply pins ``VDD`` and ``VSS`` are M9 straps. The chip's grid must
connect to them from above.

The eight SRAM macros are modelled as dissipating 2.5 mW per line buffer and
4 mW per coefficient store. Every power figure that includes them is an
estimate.

Views
-----

``make views`` writes the GDS, the LEF abstract, SS and FF Liberty models
(one corner per session, from a constraint file without the driving-cell
lines), the scan netlist, SPEF and the SDC into ``build/views/``. The kit has
no GDS for the fakeram macros, so the block's GDS holds them as empty cells;
the chip's GDS merge must supply them. Timing through the SRAMs rests on their
typical-only views and is an estimate.
