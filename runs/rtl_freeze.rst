RTL freeze
==========

The RTL is frozen at commit ``0888f00``. The full sign-off of the first two
routed layouts and the project's own checks called for one change, made in
that commit: the four-state reset check reported

.. code-block:: text

   rtl: m0_axis_tuser unknown in 206 of 206 cycles (first 2, last 207)
   rtl: m0_axis_tlast unknown in 206 of 206 cycles (first 2, last 207)

so the output beat's ``tuser`` and ``tlast`` are now reset with ``tvalid``.
Later RTL changes need a reason from a report, a review or a failing test.

The frozen scan netlist gives the outline, with the formula of the
specification (section Floorplan):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 45,308 (12,297 registers)
   * - Cell area after the scan flop swap
     - 8,014.0 um2
   * - Tap area (about 4,403 taps)
     - 128.4 um2
   * - Macro area
     - 7,325.6 um2
   * - ``A``, cell, tap and macro area
     - 15,468.0 um2
   * - Core, ``sqrt(1.5 A / 0.52)`` wide, 3:2
     - 211.248 x 140.940 um (29,773 um2), 51.95% starting utilization
   * - Die
     - 217.728 x 145.260 um

The layout check reads 51.95% against the 52% target (within one point);
the core width is snapped to the placement grid.
