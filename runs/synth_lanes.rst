Synthesis with one and two lanes
================================

The plan sets ``LANES`` from the first synthesis, to the value nearest 50,000
placed cells. Both values were synthesized from the RTL of commit ``882ebe6``
at the slow corner with LVT and SLVT cells and every register kept as written.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area with macros (um2)
     - Slack by the synthesis estimate (ps)
   * - 2
     - 45,251
     - 12,297
     - 14,274.9
     - +1
   * - 1
     - 22,533
     - 6,149
     - 7,129.3
     - +2

The macros take 7,325.6 um2 of the two-lane figure. Placement later added
2,273 cells (scan-enable tree and repair buffers) to 47,524, and the clock
tree and hold repair will add more. Two lanes come nearest to 50,000 placed
cells, so ``LANES`` stays at 2. The count is 14% above the plan's estimate of
about 44,000 synthesized cells for two lanes, mostly in the front end, which
keeps the first four wells of every row and a three-entry read queue in
registers (about 1,310 flip-flops a lane).

The synthesis estimate named the operand-delay window registers into the
filter's L2 products as the latest path.
