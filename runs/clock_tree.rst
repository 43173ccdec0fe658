Clock tree and hold cells of the signed-off layout
==================================================

The record of runs ``cts-2`` and ``cts-3`` left one question open: the tree
builder made 1,055 buffers (816 leaves) where ``cts-1`` had made 530, and we
did not know why. We read the tree of the signed-off layout (run ``final-1``,
rebuilt unchanged from the fixed outline at ``07aa276``) with
``make clock-tree-report`` (``flow/clock_tree_report.tcl``) and rebuilt trees
from the old and the current placement to find the cause.

The tree now
------------

The signed-off layout has 513 tree buffers plus the 8 buffers that hang the
SRAM clock pins back on the register tree, so 521 in all. Level 1 is the root
buffer at ``clk``.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Clock gates
     - Fanout min / mean / max
   * - 1
     - 1
     - 0
     - 1 / 1.0 / 1
   * - 2
     - 1
     - 0
     - 3 / 3.0 / 3
   * - 3
     - 3
     - 0
     - 4 / 5.0 / 6
   * - 4
     - 15
     - 0
     - 1 / 4.9 / 13
   * - 5
     - 14
     - 59
     - 1 / 6.4 / 13
   * - 6
     - 81
     - 68
     - 1 / 7.1 / 48
   * - 7
     - 406
     - 3
     - 1 / 29.7 / 64

There are 452 leaf buffers: 61 on the free tree, 391 below clock gates and 8
that drive only SRAMs. Most leaves drive 17 to 48 sinks (310 of 452). The 130
clock gates hold 11,808 of the 12,297 flops (96.0%). 68 gates have a single
buffer below them, 3 drive their 4 to 6 flops directly, and the flops of one
gate spread over 42.6 x 27.1 um on average. 72 buffers lie above the gates
and 449 below.

.. list-table:: Buffers below the gates, by the size of the gate's group
   :header-rows: 1

   * - Flops per gate
     - Gates
     - Flops
     - Buffers below, ``final-1``
     - Buffers below, ``route-1`` (1,055 tree)
   * - 1 to 16
     - 4
     - 20
     - 1
     - 0
   * - 17 to 40
     - 58
     - 1,932
     - 58
     - 188
   * - 41 to 100
     - 20
     - 1,298
     - 45
     - 103
   * - 101 to 200
     - 38
     - 6,058
     - 263
     - 426
   * - 201 to 400
     - 10
     - 2,500
     - 82
     - 136

Why the tree had 1,055 buffers
------------------------------

The chains are stitched after global placement, so the chain order moves
flops only through the later repair and legalization (0.2 um on average, at
most 18.6 um). The gate groups have the same shape in the ``route-1`` layout
(42 x 24 um on average) as now (43 x 27 um), and about 97% of the scan links
stay within one gate in both. The chain order is therefore not the cause.

To compare the two placements, we took the ``route-1`` layout, stripped its
tree, hold cells, fillers and wires, and ran only the tree build with the
flow's arguments (LVT BUFx4 to BUFx16f, ``-max_skew 20 -max_slew 60``, SRAM
clock pins off the net). The current layout stripped the same way is the
control. No repair followed; each build took 4 to 13 s.

.. list-table::
   :header-rows: 1

   * - Build
     - Placement
     - Change
     - Buffers
     - Leaves
     - Depth
     - Latency (ps)
     - Skew (ps)
   * - b1
     - current, placed stage
     - flow arguments
     - 513
     - 444
     - 6 to 7
     - 242.6 to 257.4
     - 14.8
   * - b2
     - current, stripped
     - flow arguments
     - 527
     - 450
     - 6 to 7
     - 250.4 to 270.0
     - 19.6
   * - b3
     - ``route-1``, stripped
     - flow arguments
     - 915
     - 704
     - 7 to 9
     - 325.2 to 345.2
     - 20.0
   * - b4
     - ``route-1``, stripped
     - ``-no_timing``
     - 558
     - 456
     - 7 to 9
     - 322.6 to 346.5
     - 23.9
   * - b6
     - ``route-1``, stripped
     - ``-max_skew 56``
     - 657
     - 551
     - 6 to 8
     - 258.7 to 281.8
     - 23.1
   * - b7
     - ``route-1``, stripped
     - ``-sink_clustering_size 32``
     - 665
     - 559
     - 8 to 9
     - 318.0 to 347.6
     - 29.5
   * - b8
     - ``route-1``, stripped
     - ``-max_skew 30``
     - 657
     - 551
     - 6 to 8
     - 258.7 to 281.8
     - 23.1
   * - b9
     - current, placed stage
     - ``-max_skew 30``
     - 512
     - 439
     - 6 to 7
     - 236.0 to 257.6
     - 21.6

Build b1 equals the flow's own tree step, and b3 shows the large tree again
on the old placement (915 rather than 1,055, since the stripped layout keeps
the later repair and legalization). On that placement the first tree comes
out at about 23 ps of skew. To meet the 20 ps bound, the builder shrinks the
leaf clusters from about 30 flops to about 18 on BUFx8 leaves, which adds 150
to 250 leaves, a level and about 65 ps of latency. The cost multiplies below
the gates, because each gated group gets its own subtree: the 58 gates of 17
to 40 flops take 58 buffers now and took 188 then. On the current placement
the first tree already meets the bound (14.8 ps), so nothing is added. A
build that we ran with ``scan_en`` held low (b5) changed nothing, since the
library's SI hold checks do not depend on SE. ``CTS_CLUSTER_SIZE`` and
``CTS_CLUSTER_DIAMETER`` have no effect here, because ``CTS_ARGS`` replaces
the flow's own arguments.

The cause lies in how the tree builder meets the skew bound on a given
placement, and the later placements (RTL freeze, SRAM clock handling) no
longer trigger it. We kept ``-max_skew 20``: a bound of 30 ps would stop the
doubling on a bad placement (915 to 657 buffers), but on the current one it
lets skew rise by 7 ps for one buffer less, and the shift paths pay skew in
hold cells. A tree step that reports a depth of 8 or more, or about 900
buffers, shows the problem again.

.. list-table:: The 1,055 tree against the signed-off one (sign-off figures)
   :header-rows: 1

   * - Figure
     - ``route-1``
     - ``final-1``
   * - Tree buffers (with the SRAM clock buffers)
     - 1,063
     - 521
   * - Leaf buffers
     - 824
     - 452
   * - Depth
     - 8
     - 7
   * - Clock skew (ps)
     - 27.1
     - 26.5
   * - Mean insertion delay at SS / FF (ps)
     - 274.7 / 169.5
     - 236.4 / 147.5
   * - Setup slack, func SS (ps)
     - +28.4
     - +37.3
   * - Hold slack, func FF (ps)
     - +6.3
     - +7.9
   * - Hold cells
     - 3,434
     - 3,292
   * - Clock power, workload (mW)
     - 7.08
     - 6.22

Clock power is 6.22 mW of the 31.96 mW that the standard cells draw in the
workload (79.87 mW in all, less 47.91 mW for the macros), that is 19.5%. The
macro share rests on the SRAMs' typical-only models, so the share is an
estimate.

Hold cells
----------

The repair names its cells ``hold<N>``. Each is classed by the worst hold
path through it, traced forward to its end.

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree
     - Added at global route
     - Final
   * - SRAM address, data and enable pins (50 ps hold)
     - 410
     - 56
     - 466
   * - Scan shift (ends on SI)
     - 170
     - 88
     - 259
   * - Port inputs
     - 142
     - 145
     - 287
   * - Register to register (ends on D)
     - 942
     - 1,339
     - 2,280
   * - Total
     - 1,664
     - 1,628
     - 3,292

The 1,999 hold cells of the ``cts-2`` record were the tree step's repair
alone on that layout; on the final layout that step adds 1,664 and global
routing 1,628. Of the SRAM cells, 399 serve write data, 53 addresses and 14
the enables.
The repair after the tree uses HB1 to HB4 delay cells. The repair at global
route finds 375 ends within the 10 ps margin (the worst at -2.95 ps) and uses
BUFx2 and BUFx4, because that step sets the platform's dont-use list again
just before it repairs. We tried freeing the delay cells there too, by
rewriting the list in a hook before global routing. It used HB1 cells in
their place but needed 1,983 of them rather than 1,628, left setup at +23.5 ps
rather than +32.5 ps in the flow's own final report, and saved 8 um2 and 0.3
mW, so we dropped it. 214 delay cells under other names (port buffers sized
down by the repair) are not counted above.

Not done: the ``cts-1`` placement no longer exists, so the comparison is
between two layouts whose chains both follow the gate groups. The mechanism
is read from the builder's results, not from its source.
