Liberty models against the port budgets
=======================================

The SS and FF models of the routed block (``make views``, mode ``func``,
extracted parasitics, one corner a session, constraints without
``set_driving_cell``) were read by ``make check-liberty`` in run ``final-2``.
Both have all 231 port bits: ``clk`` as a clock, setup and hold arcs to
``clk`` on each of the 148 inputs, and a clock-to-output arc on each of the 82
outputs. At SS each arc is compared with its budget from the specification,
counting the 27 ps uncertainty: an input's setup arc must stay within
909 - 27 - 365 = 517 ps and an output's clock-to-output arc within
909 - 27 - 410 = 472 ps. Without the uncertainty every margin would be 27 ps
larger. The load is the constraints' 10 fF; with no input transition in the
constraints, the arcs are read at the table's worst transition (319 ps).

.. list-table::
   :header-rows: 1

   * - Port group
     - Worst arc (ps)
     - Model margin (ps)
     - Sign-off slack (ps)
     - Residual (ps)
   * - ``s0_axis_tdata``
     - 31.1
     - 485.9
     - 308.1
     - -58.6
   * - ``s1_axis_tvalid``
     - 131.8
     - 385.2
     - 212.2
     - -63.4
   * - ``m0_axis_tready``
     - 240.2
     - 276.8
     - 64.0
     - -23.6
   * - ``m1_axis_tready``
     - 253.8
     - 263.2
     - 61.6
     - -34.8
   * - ``rst_n``
     - -8.3
     - 525.3
     - 324.0
     - -35.1
   * - ``scan_en``
     - 194.7
     - 322.3
     - not timed (held by case analysis)
     - 
   * - ``s0_axis_tready``
     - 425.1
     - 46.9
     - 293.7
     - -10.4
   * - ``m0_axis_tdata``
     - 418.8
     - 53.2
     - 311.9
     - -22.3
   * - ``m0_axis_tuser``
     - 447.3
     - 24.7
     - 279.8
     - -18.6
   * - ``scan_out``
     - 439.3
     - 32.7
     - 293.2
     - -24.1

The table shows the groups with the least margin on each side; the check
prints all 24. Every port is within its budget, the least being
``m0_axis_tuser`` at 24.7 ps.

The model and sign-off differ by 170 to 260 ps in every group, which the
check flags. Nearly all of it is the clock's insertion delay: sign-off counts
the port delays from the mean clock arrival at the registers (236.4 ps at SS),
while the model's arcs start at the ``clk`` pin and hold the tree, so inputs
gain and outputs lose about 236 ps in the model. The residual column is the
model margin moved by that arrival, less sign-off's slack. What remains, 10
to 63 ps in the model's favour, comes from:

* the worst table entry, a 319 ps slew. Read at sign-off's 22 ps slew at the
  pins, the residuals fall to -16 to +21 ps;
* the 5% derates, which the model writer sets aside. Its latest clock path is
  242.4 ps, sign-off's latest register 243.4 ps without the port driver, and
  a derated model would show about 255 ps;
* the reconvergence credit that sign-off gives on shared clock paths (16.7 ps
  on its worst path), which an underated model does not need;
* the clock port's BUFx2 driver in sign-off (9.2 ps), which the model leaves
  out on purpose;
* ``s1_axis_tvalid``, whose worst sign-off path ends at a clock gate's enable
  rather than a register.

The chip must therefore time the block's ports from the Liberty models with
the chip's own uncertainty and derates, and balance the clock to the arrivals
of the integration notes. We did not separate the derate, reconvergence and
driver parts exactly; that would need a report of each port's path, and
sign-off writes only the five worst paths in full. The FF model is checked
for its arcs only.
