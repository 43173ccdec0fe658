First routed layout
===================

Run ``route-1`` routes the ``cts-3`` tree on M2 to M7 with every third M7
track blocked, then fills and writes the GDS. The kit ships no GDS for the
fakeram macros, so their cells stay empty in the merged GDS and sign-off takes
them as black boxes by their LEF pins.

The first global routing passes overflowed 8,553 tracks on 4,895 edges, and
the last pass 88. After repair no edge overflowed (seven edges were over the
adjusted capacity, all with free tracks). Layer use was M2 12.5%, M3 19.2%,
M4 27.2%, M5 12.5%, M6 29.8% and M7 3.2%, for 480,971 um of wire. Repair on
global-route parasitics gave +21.4 ps of setup and added 1,448 cells to lift
208 hold ends to the 10 ps margin (none was failing).

Detailed routing had 4,721 violations after its first pass and none after the
fourth. The final extraction gave +23.8 ps of setup (minimum period
885.2 ps). The kit has no antenna rules.

The whole sign-off run on this layout failed two checks:

.. code-block:: text

   fail drop/VDD: 3.6123 % (at most 3), 25.3 mV at u_lane0.u_filter.coefficient_l1[107]$_DFF_P_ (141.777, 51.03)
   error run: runs/signoff.csv has no row for tania_xeq: run once with --record, and commit it

VSS read 2.69%. Setup slack was 28.4 ps at SS and hold slack 6.3 ps at FF.
The drop is taken up in the grid record.
