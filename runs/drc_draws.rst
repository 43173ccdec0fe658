DRC draws over the final layout
===============================

Each DRC run of the sign-off command checks 66 of the die's 330 windows, and
``--seed N`` draws other windows. The report names no windows, but each run
leaves one GDS clip a window in its ``drc/`` folder. ``scripts/drc_windows.py``
places every clip on the die's grid of 22 x 15 windows (9.897 x 9.684 um) from
the extent of its routing layers, counts the windows that a set of draws
checked, and marks the unchecked windows that lie at least half under an SRAM
macro. A clip that it cannot place would be counted apart, so the coverage it
gives is a lower bound; here every clip was placed. ``make drc-windows-cases``
shows it failing on each bad input of a made-up die.

Run ``drc-draws-2`` is the default draw of the whole sign-off run of
``release-3`` and 26 seeded draws on the same layout, each alone in its own
folder: ``signoff run signoff/tania_xeq.toml --only drc --seed N -j 3 --out
build/signoff/drc_N``, which is the recipe of ``make drc-draws``. Seeds 2 to
10 and 14 were started by hand with that command (-j 4 for 2, 3, 4 and 14);
seeds 11 to 13, 15 to 19 and 26 to 33 ran under two ``make -j 2 drc-draws
DRC_SEEDS="..." DRC_THREADS=3`` side by side, which were stopped after those.
The map and table come from ``make drc-coverage DRC_SEEDS="2 3 ... 19 26 ...
33"``. The layout is that of ``final-1``, which ``release-3`` rebuilt from the
committed files with the same sign-off figures and views. Seeds 2 to 13 had
already run on ``final-1`` (run ``drc-draws``) and gave the same marker counts
again, so a seed appears to draw the same windows each time.

.. code-block:: text

   map, north row first (digit: draws that checked the window, 9 for nine or more; unchecked: m at least half under a macro, . otherwise):
     1mm41m51..11912m......
     .1m6mm4m11.193m2....11
     .117111m.99993mm119651
     .m15mm5m998991mm699943
     74295252997992mm799991
     2279999998999999997931
     .22399999989999999994.
     .....11699668999999911
     2..3768688899989999951
     .179999669899997999994
     26493592599994mm499998
     1118m13m887994mm699596
     2m16mm2m1999931m65317.
     .1m6mm4m11.591m11.1.1.
     .mm3m13m...141m1.111..
   covered 249 of 330 windows (75.5%) in 27 draws, at least; 0 clips left unplaced
   macros: 8 placed; 76 windows at least half under one, 35 of them checked; 41 of the 81 unchecked windows are at least half under one
   FAIL 81 windows never checked, first [(0, 0), (0, 1), (0, 5), (0, 7), (0, 8), (0, 11), (0, 12), (0, 13)]

No draw found a violation, so there was nothing to fix.

.. list-table::
   :header-rows: 1

   * - Draw
     - Violations
     - Markers in stock-block rules (not judged)
     - Windows not in earlier draws
     - Windows checked so far
   * - default (whole run)
     - 0
     - 31,281
     - 66
     - 66
   * - ``--seed 2``
     - 0
     - 31,365
     - 40
     - 106
   * - ``--seed 3``
     - 0
     - 29,817
     - 31
     - 137
   * - ``--seed 4``
     - 0
     - 31,884
     - 17
     - 154
   * - ``--seed 5``
     - 0
     - 33,739
     - 13
     - 167
   * - ``--seed 6``
     - 0
     - 31,752
     - 10
     - 177
   * - ``--seed 7``
     - 0
     - 31,234
     - 7
     - 184
   * - ``--seed 8``
     - 0
     - 31,352
     - 8
     - 192
   * - ``--seed 9``
     - 0
     - 31,072
     - 3
     - 195
   * - ``--seed 10``
     - 0
     - 30,733
     - 5
     - 200
   * - ``--seed 11``
     - 0
     - 31,869
     - 3
     - 203
   * - ``--seed 12``
     - 0
     - 29,978
     - 4
     - 207
   * - ``--seed 13``
     - 0
     - 31,930
     - 1
     - 208
   * - ``--seed 14``
     - 0
     - 31,533
     - 2
     - 210
   * - ``--seed 15``
     - 0
     - 31,634
     - 3
     - 213
   * - ``--seed 16``
     - 0
     - 31,394
     - 2
     - 215
   * - ``--seed 17``
     - 0
     - 32,604
     - 2
     - 217
   * - ``--seed 18``
     - 0
     - 30,832
     - 5
     - 222
   * - ``--seed 19``
     - 0
     - 32,298
     - 6
     - 228
   * - ``--seed 26``
     - 0
     - 32,527
     - 3
     - 231
   * - ``--seed 27``
     - 0
     - 32,177
     - 1
     - 232
   * - ``--seed 28``
     - 0
     - 31,777
     - 2
     - 234
   * - ``--seed 29``
     - 0
     - 31,980
     - 0
     - 234
   * - ``--seed 30``
     - 0
     - 30,776
     - 2
     - 236
   * - ``--seed 31``
     - 0
     - 30,129
     - 3
     - 239
   * - ``--seed 32``
     - 0
     - 30,989
     - 7
     - 246
   * - ``--seed 33``
     - 0
     - 31,804
     - 3
     - 249


Coverage
--------

The 27 draws checked at least 249 of the 330 windows (75.5%); 81 were never
drawn. The draws are not uniform: many windows in the middle rows were drawn
nine times or more, while the last eight draws added 0 to 7 new windows each.
Of the 81 unchecked windows, 41 lie at least half under an SRAM macro, where
the kit has no layout and only the block's own wiring over the macro is there
to check. Of the other 40, 25 lie in the die's outermost row or column and 10
more in the second row or column from the edge; the last five are windows (2,
6), (2, 7), (3, 7), (4, 7) and (8, 12), as (column, row) counted from the
south-west corner. ``make drc-coverage`` fails on this, and the whole die
stays open: more draws add windows ever more slowly, and the edge and macro
windows are seldom drawn.
