LEF abstract with the M7 reservation
====================================

The stock abstract (``write_abstract_lef -bloat_occupied_layers``) puts one
obstruction over the whole block on every layer that holds a shape. On M7
that closes the 1,134 reserved tracks to the chip. The abstract is now written
by ``scripts/abstract_lef.py`` from the routed DEF (``make views``), and
``make check-abstract`` holds it to the pins, the reservation, the supply pins
and the size. The final report deletes the routing obstructions before it
writes ``6_final.def``, so the reservation is read from ``5_route.def`` of the
same run; the check confirms that both have the same die and M7 tracks.

Strip width
-----------

The first version left a strip of 0.096 um open on each reserved track (a
0.032 um wire and 0.032 um of spacing either side) and marked the M7
obstruction with ``DESIGNRULEWIDTH``. In a scratch top with the block placed
in it, OpenROAD's detailed router would not run a default-width wire along
such a strip and took the net up to M9 instead. With 0.072 um either side,
the technology's spacing next to a wide obstruction, it routed five nets
straight along reserved tracks with no violation, including two neighbours
0.192 um apart and the track at the block's edge. Nets put on unreserved
tracks jogged onto a reserved one, and with no M7 obstruction at all they ran
over the unreserved tracks, so the test tells the two apart. The strips are
therefore 0.176 um wide. This leaves a 0.016 um obstruction over each pair of
unreserved tracks; a chip wire still cannot land there, since M7 is routed on
its tracks and M6 and M8 are closed. The check confirms that every one of the
block's 18,732 M7 shapes keeps its spacing from a wire on a reserved track.

The global router is another matter: it did not use the strips even with M7
unobstructed, because it merges a block's obstructions on a layer into one
box and closes a layer that lies between two closed ones. A chip routed with
OpenROAD needs route guides over the block. This is open.

Results
-------

.. list-table::
   :header-rows: 1

   * - Abstract
     - Checks passed
     - Failures
     - Size
   * - Project's abstract
     - 22 of 22
     - none
     - 233 pins, 1,375 obstruction rectangles (1,134 on M7, 231 on M4 around
       the pins, 5 on M5, one each on M1 to M3, M6, M8), 96 kB
   * - Stock abstract (``tania_xeq.bloated.lef``)
     - 19 of 22
     - ``pin_clearance`` (all 231 pins under obstruction), ``m7_reserved``
       (1,134 of 1,134 tracks obstructed), ``m9_open`` (M9 obstructed over the
       straps)
     - 233 pins, 13 rectangles, 39 kB

.. code-block:: text

   PASS pin_edges: 231 pins on their planned edge and layer, within the die edge strips
   PASS m7_reserved: 1134 reserved tracks open over 145.260 um, the nearest obstruction 0.072 um from a 0.032 um wire on them
   PASS m7_obstructed: 1134 rectangles over M7, open only within 0.088 um of the reserved tracks
   PASS power_pins: VDD POWER on 10 M9 straps, VSS GROUND on 10 M9 straps
   22 passed, 0 failed

``make check-abstract-cases`` runs the check on the stock abstract and on
small bad inputs in ``tests/cases/check_abstract`` (a wrong size, a pin on the
wrong edge, a blocked track, a blockage off its track, the narrow strips, an
unreadable shape), each of which must fail with its listed lines.

``clk``, ``rst_n`` and ``scan_en`` sit on M5 on the north edge, since M4 runs
horizontally; the check holds them to M5. Not checked: end-of-line, corner
and the other spacing rules beyond parallel run, via access to the pins from
above, and whether the chip may route signals on M9 between the straps, which
the abstract leaves open.
