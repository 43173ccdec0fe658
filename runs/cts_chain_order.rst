Hold after the clock tree: chain order
======================================

Runs ``cts-1`` and ``cts-2`` build the clock tree from the project's hooks:
LVT buffers from BUFx4 to BUFx16f, skew bounded at 20 ps, slew at 60 ps, clock
wires estimated on M5, the SRAM clock pins taken off the net during the build
and hung back afterwards.

In ``cts-1`` the tree itself was balanced (latency 257.6 to 271.6 ps, skew
14.0 ps), yet hold repair at the fast corner needed 8,394 buffers (4.2% of
the area). Before repair, 6,934 ends were under the 10 ps hold margin:

.. code-block:: text

   kind of path         ends
   QN -> SI (shift)     5,207
   QN -> D                687
   flop -> SRAM input     785
   input port -> D/SI     279

   launch  ...u_gate_queue_0.u_icg/GCLK, clkbuf_leaf_1__013303_   143.5 ^ queue_0[90]/CLK
   capture clkbuf_leaf_19_clk, clkbuf_4_6__f_clk, clkbuf_leaf_37  179.8 ^ read_done/CLK
   clk to QN 31.0, wire 0.1, uncertainty 8.0, CRPR -7.1, hold 6.0   slack -12.1 ps

The chains joined neighbouring flops of different clock gates, whose clocks
part near the root. Each shift path then carried the tree's skew plus the 5%
derates on 90 to 130 ps of unshared latency, about 36 ps at the fast corner,
against a shift path with no logic (31 ps clock to output). The platform's
``*xp*`` dont-use also barred the HB delay cells, so hold repair used BUFx2
at about 12 ps each.

For ``cts-2`` the stitching keeps the flops of one clock net together within
each band, taking the groups west to east, and hold repair after the tree may
use HB1 to HB4.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-1``
     - ``cts-2``
   * - Hold ends under the margin before repair
     - 6,934
     - 1,875
   * - of them QN to SI
     - 5,207
     - 146
   * - Hold buffers
     - 8,394
     - 1,999
   * - Setup WNS after repair (ps)
     - +25.5
     - +15.3
   * - Tree buffers
     - 530
     - 1,055
   * - Placed wire length (um)
     - 319,318
     - 337,564

The tree builder made a deeper tree on the new placement (816 leaves); we did
not find why. The longer scan wiring also took placed setup (ideal clocks)
from +52.8 ps to -4.4 ps, which the tree and routing recovered.
