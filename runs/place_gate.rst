Gate on the placed stage
========================

The gate reads the placed DEF in OpenROAD and fails on a constraint that
matches nothing, an unconstrained endpoint, a macro that is not fixed, off the
grid, outside the core or overlapping another, an illegal cell placement, or a
supply pin on no net. Its first run, on ``place-2``, failed:

.. code-block:: text

   open supply pin scan_enable_0_0_buffer/VDD
   open supply pin scan_enable_0_0_buffer/VSS
   FAIL 1126 supply pins are on no net
   placement gate: 1 failures

The scan-enable buffers are created by the stitching script after the grid's
global connection, so their supply pins stayed on no net. The script now runs
``global_connect`` after it builds the tree. Everything else passed: no
unmatched constraint, no unconstrained endpoint, eight fixed macros apart and
inside the core, and a legal placement.

On the global-placement DEF (before legalization) the gate also failed
``check_placement`` and the grid connectivity, as it should on an unlegalized
stage, so it is run on the detailed placement.
