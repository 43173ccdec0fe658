Runs
====

One row for each run that decided something. Slack is the worst setup slack at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps uncertainty, in
ps; TNS is the total negative setup slack; hold is the worst hold slack at the
fast corner. Placement figures use the placer's parasitic estimate and ideal
clocks. Area is the cell, tap and macro area in um2. A dash means the stage
did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-lanes
     - ``882ebe6``
     - synthesis
     - +1 (estimate)
     - 0
     - -
     - -
     - -
     - 14,275
     - :doc:`synth_lanes`
   * - place-1
     - ``882ebe6``
     - detailed placement
     - +7.1
     - 0
     - -
     - -
     - -
     - -
     - :doc:`place_1`
   * - place-2
     - ``dc22a80``
     - detailed placement
     - +52.8
     - 0
     - -13.9 (before the tree)
     - -
     - -
     - 15,460
     - :doc:`place_1`
   * - place-gate
     - ``ae4a843``
     - detailed placement
     - +52.8
     - 0
     - -
     - -
     - -
     - 15,460
     - :doc:`place_gate`
