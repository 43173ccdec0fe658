First placements at 909 ps
==========================

Both runs go from synthesis through the designed floorplan, the power grid,
global placement, scan stitching, timing repair and detailed placement.

In ``place-1`` synthesis aimed at the plain period. Placement closed with
+7.1 ps of setup slack, too little for the clock tree and routing still to
come. For ``place-2`` synthesis aimed 5% past the layout derate. That cost
1.2% more cells (45,251 against 44,709) and gave +52.8 ps.

Right after global placement and stitching, ``place-2`` read -24.1 ps
(TNS -2,635 ps). Every failing path ended on the SE pins of the scan flops,
driven by the new scan-enable tree, whose 555 buffers were not yet sized.
The repair that follows sized them, and detailed placement ended at +52.8 ps
with no failing endpoint.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1``
     - ``place-2``
   * - Synthesized cells
     - 44,709
     - 45,251
   * - Setup WNS after global placement (ps)
     - -
     - -24.1
   * - Setup WNS after detailed placement (ps)
     - +7.1
     - +52.8
   * - Hold WNS before the tree, fast corner (ps)
     - -
     - -13.9

The worst paths after ``place-2`` lie in the filter, from the operand delay's
window registers to the L2 products, then the L3 partial sums and the L4 sum
(+52.8 to +61 ps). The hold misses sit on the line buffers' address pins,
which need 50 ps of hold, and are left to the repair after the clock tree.

The core is 211.194 x 140.670 um (3:2) at 52.04% starting utilization, with
1,133 of 3,401 M7 tracks blocked and 504 M6 to M8 via stacks. The eight scan
chains hold 1,537 or 1,538 flip-flops each. The SLVT share is 6.7% of the
cells.

.. image:: ../doc/pictures/placed.png
   :width: 600
