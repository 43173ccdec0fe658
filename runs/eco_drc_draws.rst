DRC draws over the SRAM clock gating ECO
========================================

Release 1.1 changes release 1.0's routed layout only in a few places: the
eight SRAM clock gates beside the macros' clock pins, the 21 hold cells, the
17 logic cells moved aside and the resized tree buffer. Sign-off's DRC checks
66 of the die's 330 windows a run, and release 1.1 had only been checked in
the default draw of its own sign-off run (``build/signoff/sram_clock_gating``),
so most of the changed windows had never been drawn. Run ``eco-drc-draws-1``
added eight seeded draws on the release 1.1 layout and counted which of the
changed windows they checked; together with the default draw they checked
all 24. Windows are given as (column, row) from the
south-west corner of the 22 x 15 grid of 9.897 x 9.684 um.

The ECO windows
---------------

``scripts/eco_windows.py`` compares the components of release 1.0's and
release 1.1's final DEFs. A cell is added, removed, resized (another master
under the same name) or moved (another place or orientation), and its box is
its size in the kit's LEF at its place. A moved or resized cell counts with
its old and its new box. Every window that a box overlaps by some area is an
ECO window. A box that only abuts a window edge stays out. The ECO takes the
fill out and fills again, so fill is listed apart: 78 fill cells were added, 90
removed and 26 replaced. They lie in the same windows as the logic changes
but for (5, 6), (6, 6) and (20, 5), which hold changed fill only, and these
three are kept in the list because their layout changed too.

.. code-block:: text

   changes: 29 added, 8 removed, 1 resized, 17 moved, 78 fill added, 90 fill removed, 26 fill replaced
   ECO windows: 24, 21 with logic cells and 3 with fill only
     (0, 4) (0, 10) (1, 4) (1, 10) (3, 4) (3, 8) (3, 10) (4, 5) (4, 6) (4, 8) (4, 9) (4, 10) (5, 6) (5, 8) (6, 4) (6, 6) (6, 10) (12, 4) (12, 5) (12, 9) (12, 10) (17, 4) (19, 5) (20, 5)

The counts agree with sign-off's ``[frozen]`` figures of the ECO (29 added,
8 removed, 1 resized, 17 moved), and the 17 moved cells are exactly the
names in its exception. The script fails while any ECO window is unchecked,
and also on a draw with violations or one it cannot read, two DEFs with
different dies, a master without a LEF size, a component it cannot parse, or
two DEFs with no change at all. ``make eco-windows-cases`` runs it on a
made-up 30 x 20 um die: the good draws check all five of its ECO windows, and
each of the eleven bad inputs fails with its expected line, for example
``FAIL 2 ECO windows never checked: (0, 1) (1, 1)`` when only the south row
was drawn.

Draws
-----

Each draw ran alone in its own folder, with the recipe of ``make
eco-drc-draws``::

   signoff run signoff/tania_xeq_sram_clock_gating.toml --only drc --seed N -j 3 --out build/signoff/eco_drc_N

The first six seeds ran under one ``make -j 2 -o
build/eco/sram_clock_gating/flow/results/asap7/tania_xeq/lanes2/6_final.gds
eco-drc-draws ECO_DRC_SEEDS="2 20 21 22 23 24 25 34 35 36 37 38"
DRC_THREADS=3``, two side by side, and the make was stopped once seeds 23 and
24 had finished, 84 minutes after it started and before any later seed began.
The ``-o`` keeps make from remaking the ECO layout. When the draws began,
the build folder's content hash of ``flow/scan_stitch.tcl`` did not match
the checkout, and make would have rerun the flow from placement before
drawing. Both final DEFs and the ECO's GDS were written before the draws
began and did not change during them.
Two ECO windows were still unchecked after them. A draw writes its 66
window clips in its first two minutes, before the deck runs, so we started
draws of seeds 3 to 19 one by one, read where their clips lay and stopped
them. Seeds 3, 4, 5 and 18 held (4, 10), and seed 19 held (3, 8). Those
stopped draws count for nothing below. Seeds 3 and 19 then ran whole, side
by side, under ``make -j 2 -o ... eco-drc-draws ECO_DRC_SEEDS="3 19"
DRC_THREADS=3``. The maps and tables below come from ``make -o`` with the
same file and ``eco-drc-coverage``, whose seeds default to the eight that
ran.

One draw took 1,485 to 1,880 s of DRC at ``-j 3``, about 25 minutes for the
first pair and 27 to 30 for the others, with another sign-off run on the
machine. Seed 2 is the only one that release 1.0 also drew. On release 1.1 it
added 40 windows to the default draw, 106 together, which are the same counts
as on release 1.0, and every one of its windows is among those that release
1.0's 27 draws checked. Its stock markers were 31,398 against 31,365. So a
seed appears to draw the same windows on both layouts, but this was not
proven: the release 1.0 draw folders (``build/signoff/drc_N``) were gone, and
no release 1.0 draw was repeated. Each ECO window had been drawn two to nine or
more times in release 1.0's 27 draws, but *DRC draws over the final layout*
gives only their map and not which seed drew which window, so its seeds
promised no more than new ones. The other five seeds are 20 to 24, which
release 1.0 never ran. Seeds 20, 23 and 24 drew eight windows that none of
release 1.0's draws had checked.

No draw found a violation. Every draw ran 258 rules and passed all three
items, and each ``drc/violations.txt`` holds exactly as many marker lines as
the stock-marker figure, all in the same 13 stock rules, for example
``V4.M5.AUX.2`` (8,455 markers in seed 24) and ``LIG.S.4-5`` (4,199).

.. list-table::
   :header-rows: 1

   * - Draw
     - DRC time (s)
     - Violations
     - Markers in stock rules (not judged)
     - ECO windows checked
     - New ECO windows
     - ECO windows so far
   * - default (sign-off run)
     - 1,102 (whole run)
     - 0
     - 31,306
     - 8
     - (1, 10), (3, 10), (5, 6), (12, 4), (12, 5), (12, 9), (19, 5), (20, 5)
     - 8
   * - ``--seed 2``
     - 1,485
     - 0
     - 31,398
     - 6
     - (1, 4), (6, 4), (6, 10), (17, 4)
     - 12
   * - ``--seed 20``
     - 1,495
     - 0
     - 31,521
     - 7
     - (4, 8), (4, 9), (6, 6), (12, 10)
     - 16
   * - ``--seed 21``
     - 1,827
     - 0
     - 32,335
     - 8
     - (3, 4), (4, 6), (5, 8)
     - 19
   * - ``--seed 22``
     - 1,782
     - 0
     - 30,670
     - 7
     - (0, 4), (4, 5)
     - 21
   * - ``--seed 23``
     - 1,648
     - 0
     - 31,909
     - 12
     - none
     - 21
   * - ``--seed 24``
     - 1,711
     - 0
     - 29,996
     - 9
     - (0, 10)
     - 22
   * - ``--seed 3``
     - 1,740
     - 0
     - 29,845
     - 7
     - (4, 10)
     - 23
   * - ``--seed 19``
     - 1,880
     - 0
     - 32,329
     - 10
     - (3, 8)
     - 24

Coverage
--------

.. list-table:: ECO windows and the draws that checked them
   :header-rows: 1

   * - Window
     - Change
     - Checked by
   * - (0, 4)
     - lane 0 line buffer 0 gate, ``sram_clock_buffer_5``
     - seed 22
   * - (0, 10)
     - lane 1 line buffer 0 gate, ``sram_clock_buffer_1``
     - seeds 24, 3, 19
   * - (1, 4)
     - east end of ``sram_clock_buffer_5``
     - seeds 2, 20, 22
   * - (1, 10)
     - east end of the lane 1 line buffer 0 gate
     - default
   * - (3, 4)
     - lane 0 line buffer 1 gate, ``sram_clock_buffer_6``
     - seeds 21, 24, 3
   * - (3, 8)
     - ``hold6603``
     - seed 19
   * - (3, 10)
     - lane 1 line buffer 1 gate, ``sram_clock_buffer_2``, five moved cells
     - default
   * - (4, 5)
     - two hold cells
     - seeds 22, 23, 24, 19
   * - (4, 6)
     - ``clkbuf_leaf_15_clk`` resized, ``_059258_`` moved, ``hold6614``
     - seeds 21, 23, 19
   * - (4, 8)
     - seven hold cells
     - seeds 20, 24
   * - (4, 9)
     - four hold cells
     - seeds 20, 21, 23, 24, 3, 19
   * - (4, 10)
     - ``hold6608``, ``hold6610``, ``hold6611``
     - seed 3
   * - (5, 6)
     - fill only
     - default
   * - (5, 8)
     - ``hold6607``
     - seeds 21, 22, 23, 19
   * - (6, 4)
     - lane 0 line buffer 2 gate, ``sram_clock_buffer_7``, seven moved cells
     - seed 2
   * - (6, 6)
     - fill only
     - seeds 20, 23
   * - (6, 10)
     - lane 1 line buffer 2 gate, ``sram_clock_buffer_3``
     - seeds 2, 23
   * - (12, 4)
     - ``_066065_`` moved
     - default, seeds 2, 20, 21, 23, 24, 19
   * - (12, 5)
     - lane 0 coefficient store gate, ``sram_clock_buffer_4``, four moved cells
     - default, seeds 2, 22, 23, 24, 19
   * - (12, 9)
     - lane 1 coefficient store gate, ``sram_clock_buffer_0``
     - default, seeds 23, 24, 3
   * - (12, 10)
     - north end of the lane 1 coefficient store gate
     - seeds 20, 21, 22, 3, 19
   * - (17, 4)
     - ``hold6621``
     - seeds 2, 21, 22, 23, 24, 3
   * - (19, 5)
     - ``hold6622``
     - default, seeds 20, 21, 23
   * - (20, 5)
     - fill only
     - default, seeds 23, 19

``make eco-drc-coverage`` prints the whole die first (``scripts/drc_windows.py``)
and then the ECO windows, and passes:

.. code-block:: text

   map, north row first (digit: draws that checked the window, 9 for nine or more; unchecked: m at least half under a macro, . otherwise):
     .m14m141...14mmm......
     .1m1mm2m1..171mm1.....
     .mm3m1.m.4366mmm.1222.
     .mm2mm3m143561m1323621
     31m1112m3513511m124121
     12366423235143.23524.1
     ...12437335566733142..
     1.....1222.313655243..
     1..131224422443563442.
     ..21445341456323243431
     1313221133457mmm165444
     11m2mm1m13476m1m344323
     1mm6mm1m.45651mm22223.
     .mm2mm.m...25mm11.1...
   covered 207 of 330 windows (62.7%) in 9 draws, at least; 0 clips left unplaced
   macros: 8 placed; 76 windows at least half under one, 20 of them checked; 56 of the 123 unchecked windows are at least half under one

   map, north row first (ECO window: draws that checked it, 9 for nine or more, E unchecked; other windows: .)
     ......................
     ......................
     ......................
     ......................
     31.11.2.....5.........
     ....6.......4.........
     ...124................
     ......................
     ....312...............
     ....4.......6......43.
     13.3..1.....7....6....
     ......................
     ......................
     ......................
     ......................
   checked 24 of 24 ECO windows in 9 draws, at least

What was not checked
--------------------

* Every ECO window was checked at least once, (3, 8) and (4, 10) only once,
  by seeds 19 and 3.
* Wiring is not part of the ECO windows. With ``--wiring`` the script also
  compares the nets: 135 nets are new or rerouted (sign-off's
  ``nets_rerouted``), and their wire paths touch 98 windows, 76 of them
  outside the ECO windows. The draws checked 80 of the 98, 58 of the 76
  outside. A path counts by the box around its points, so this is an upper
  estimate of the windows that changed wiring touches.
* Whole-die coverage is not required here: the nine draws checked 207 of the
  330 windows, and 56 of the 123 unchecked windows lie at least half under a
  macro.
* The stock markers are not judged by sign-off and were not compared window
  by window with release 1.0's.

Whole-die coverage
------------------

Run ``eco-drc-draws-2`` asks more of release 1.1's DRC draws: every one of the
die's 330 windows, not only the 24 ECO windows, should be checked at least
once. ``make eco-drc-all-coverage`` runs ``scripts/drc_windows.py`` with
``--require-all`` on the ECO's sign-off run and the draws of
``ECO_DRC_SEEDS``, and fails while any window is unchecked. The script names
only the first eight, so the target reads its map back and lists every
unchecked window by (column, row), those at least half under a macro apart.
``make eco-drc-all-coverage-cases`` runs the same recipe on the made-up die of
``drc-windows-cases``: both rows pass and list nothing, the south row alone
fails and lists ``(0, 1) (1, 1) (2, 1)``, and with the block over (1, 1) that
window is listed under a macro. The target is not yet a step of CI.

Before this run, the default draw and seeds 2, 20 to 24, 3 and 19 had checked
207 windows. The map printed above lacks the die's south row, which is
``.mm.1m2m...1.mm1......`` and holds the other four checked windows.

Where the sampler draws
~~~~~~~~~~~~~~~~~~~~~~~

A draw writes its 66 clips about a minute after it starts (50 to 70 s for
seed 1). We started each probe with the recipe's command, placed its clips
with the script's own ``window_of`` once all 66 were written, and then stopped
the draw, never more than two at a time. The default draw (``--only drc``
without a seed) and the eight earlier seeds drew the windows of
``eco-drc-draws-1``, the same 207, each as many times as its map gives, and
each of the six draws kept below checked on its full run the windows of its
probe. So a seed's sample depends on the seed alone, and a stopped probe tells
what a full draw of that seed would check. The 41 probes were the
default and seeds 1 to 40. A probe checks nothing and counts for nothing in
the coverage.

.. code-block:: text

   where the clips of the 41 probes fell (draws per window, 9 for nine or more; never drawn: m at least half under a macro, . otherwise)
     1m291181..11922m.....1
     .1m8mm4m21.193m21...11
     .119232m.99993mm129991
     .m19mm8m999992m1999995
     953975929999931m999993
     3399999999999999999953
     .225999999999999999942
     2....11999788999999911
     2..4989899999999999983
     .299999999999999999996
     39697992899995mm699999
     2119m15m9999952m999999
     3m19mm4m2999931m894592
     .2m9mm4112.791m22.1.11
     2mm5125m...161m2.111..

The sample is far from uniform. A window's rate follows the logic cells
(fill, decap and taps left out) that the final DEF places in it: every window
with more than 50 of them was drawn, and the 83 windows with none were drawn
0.81 times in 41 draws on average, about 2% a draw.

.. list-table:: Probes by kind of window
   :header-rows: 1

   * - Windows
     - Count
     - Drawn at least once
     - Mean draws of 41
   * - at least half under a macro
     - 76
     - 42
     - 1.21
   * - outer row or column, not under a macro
     - 54
     - 35
     - 2.44
   * - other
     - 200
     - 186
     - 12.41

So the sampler can draw windows under the macros and on the edge, and
probes found a seed for 42 of the 76 macro windows and 35 of the 54 edge
windows, for example (0, 0) with seeds 37 and 40, (21, 14) with seed 35 and
(13, 3) under the lane 0 coefficient store with seeds 1, 8, 13, 15 and 16.
67 windows were never drawn in 41 probes: 34 under a macro, 19 more on the
edge, and (1, 6), (1, 7), (2, 6), (2, 7), (3, 7), (4, 7), (8, 12), (10, 1),
(10, 13), (17, 1), (17, 13), (18, 13), (19, 1) and (19, 13), which hold at most
34 logic cells each. Release 1.0's 27 draws left (2, 6), (2, 7), (3, 7), (4, 7)
and (8, 12) unchecked too. None of them was shown to be out of the sampler's
reach, but at 2% a draw the last of 67 such windows would take some 200 draws
(50 x ln 67), about 20 hours of DRC two at a time at this run's 12 minutes a
draw, and that is beyond this run.

Kept draws
~~~~~~~~~~

Seeds were kept greedily by the windows they added to the 207. The first two
full draws, of seeds 9 and 12, were chosen for coverage on their own before
that, were stopped within minutes and count for nothing. The six kept draws
ran to their end, two side by side, each in its own folder::

   make -j 2 -o build/eco/sram_clock_gating/flow/results/asap7/tania_xeq/lanes2/6_final.gds \
       eco-drc-draws ECO_DRC_SEEDS="31 10" DRC_THREADS=3

and the same for ``"32 8"`` and ``"33 18"``. Each ran
``signoff run signoff/tania_xeq_sram_clock_gating.toml --only drc --seed N -j 3
--out build/signoff/eco_drc_N``. ``build/eco/sram_clock_gating/design.json``
was missing, and sign-off's DRC stops without it, so it was written again by
``scripts/eco_sources.py`` (the recipe of ``make eco-sources``) with the
ECO's two patches. The layout was not rebuilt.

No draw found a violation. Each ran 258 rules, passed all three items, and
its ``drc/violations.txt`` holds exactly its stock markers, all in the same
13 stock rules (``V4.M5.AUX.2`` the most, 51,192 markers in the six draws).

.. list-table::
   :header-rows: 1

   * - Draw
     - DRC time (s)
     - Violations
     - Markers in stock rules (not judged)
     - Windows not checked before
     - Windows so far
   * - ``eco-drc-draws-1``, default and eight seeds
     - -
     - 0
     - -
     - -
     - 207
   * - ``--seed 31``
     - 720
     - 0
     - 30,144
     - (0, 14) (2, 10) (7, 10) (9, 1) (10, 7) (13, 1) (13, 12) (20, 8)
     - 215
   * - ``--seed 10``
     - 699
     - 0
     - 30,475
     - (5, 0) (6, 1) (14, 2) (20, 9) (21, 8) (21, 12)
     - 221
   * - ``--seed 32``
     - 683
     - 0
     - 31,022
     - (2, 11) (3, 0) (8, 2) (16, 12) (17, 0) (21, 13)
     - 227
   * - ``--seed 8``
     - 694
     - 0
     - 31,387
     - (4, 14) (13, 3) (13, 4) (15, 13) (19, 0)
     - 232
   * - ``--seed 33``
     - 696
     - 0
     - 31,824
     - (4, 12) (10, 14) (12, 0) (14, 9)
     - 236
   * - ``--seed 18``
     - 699
     - 0
     - 30,860
     - (2, 8) (5, 3) (6, 12) (18, 0)
     - 240

Coverage
~~~~~~~~

``ECO_DRC_SEEDS`` now holds the eight earlier seeds and the six kept ones.
Only the six kept draws are on this machine: the ECO's sign-off run and the
earlier draws were gone and were not run again. So the target was run on the
six alone, with ``make -o ... eco-drc-all-coverage ECO_DRC_SEEDS="31 10 32 8
33 18" ECO_SIGNOFF_RUN=``, and failed, as it must:

.. code-block:: text

   map, north row first (digit: draws that checked the window, 9 for nine or more; unchecked: m at least half under a macro, . otherwise):
     1mm.1m.m..1.2mmm......
     .mm2mm1m.....1m1.....1
     .mm21m1m.35562mm1.2211
     .m1.mm1m.5146mmm224222
     2111111121244mmm122131
     ..1123135.314114443211
     ..11112134141441333311
     .......2131221.15141..
     1...2132.323532522241.
     ..2314...312351122132.
     .112m111.12441mm143252
     .mm1m1.m421321mm143.4.
     .mm2mm.m12243m1m11.12.
     .mm1mm1m.1.2.1mm1.....
     .mm2m11m....1mmm.111..
   covered 190 of 330 windows (57.6%) in 6 draws, at least; 0 clips left unplaced
   macros: 8 placed; 76 windows at least half under one, 17 of them checked; 59 of the 140 unchecked windows are at least half under one
   FAIL 140 windows never checked, first [(0, 0), (0, 1), (0, 2), (0, 3), (0, 4), (0, 5), (0, 7), (0, 8)]

With the windows of ``eco-drc-draws-1``, the 15 draws checked 240 of the 330
windows, against 207 before. This map is not printed by the script. It adds
the probes' windows of the default and the eight earlier seeds, which are
those of ``eco-drc-draws-1``, to the six kept draws. On a machine with all 15
folders, ``make eco-drc-all-coverage`` will print it and fail on the 90
windows below.

.. code-block:: text

     1m141141..116mmm......
     .1m3mm3m1..172m11....1
     .mm5111m.78992mm114431
     .m12mm4m194991m1547843
     521222315637911m246252
     1247873673828416795612
     ..12355867697994647511
     1.....14351534669384..
     2..152544745975985683.
     ..44585344579834464751
     14252322346991mm298696
     11m3m11m5559811m487363
     1mm8mm1m1679811m33235.
     .mm3mm1m.1.451m12.1...
     .mm2113m...11mm1.111..

What was not checked
~~~~~~~~~~~~~~~~~~~~

* 90 windows are unchecked, 43 of them at least half under a macro and 25
  more on the die's edge. ``make eco-drc-all-coverage`` fails on them.
* 23 of the 90 were drawn by a probed seed that was not run to its end, each
  by one to three of them: for example (21, 6) by seeds 12, 25 and 34, (0, 0)
  by 37 and 40, and (1, 12) by 16. 15 more full draws of probed seeds would
  check them, one to three new windows a draw.
* The other 67 were never drawn in 41 probes, as listed above. They are
  drawn, if at all, at about 2% a draw or less, and they are why complete
  coverage was not reached.
* The stock markers are not judged by sign-off and were not compared window
  by window with the earlier draws.

More draws on the whole die (run ``eco-drc-draws-3``)
-----------------------------------------------------

Run ``eco-drc-draws-3`` reads release 1.1's layout again with more seeds,
toward every one of the 330 windows.

The layout is the one that run ``release-6-stopped`` rebuilt from a fresh
clone (``runs/release_6.rst``). Its ECO folder was copied into this machine's
build folder once written. KLayout's layout comparison found that GDS equal
to the one that ``release-6`` rebuilt; the files differ only in their date
stamps. The earlier draws' folders were not on this machine, so the map
below adds the new draws to the map of ``eco-drc-draws-2``. To test that
sum, three of the seeds that had run in full (2, 31 and 18) were probed on
this GDS. Every window they drew is among the 240 checked before, and seeds
31 and 18 drew each window that their full draws had added. So this GDS draws
as the earlier one did.

Every seed from 1 to 80 that had not run (66 seeds) was probed as before: its
draw started, its 66 clips placed with ``scripts/drc_windows.py``'s
``window_of`` once written, and the draw stopped, two probes side by side.
The probes drew 51 of the 90 unchecked windows. Seeds were kept greedily by
the windows they added, and all 31 of them ran in full. They ran two to four
at a time, three threads each, beside the release run, about 15 minutes a
draw::

   make -j 2 -o build/eco/sram_clock_gating/flow/results/asap7/tania_xeq/lanes2/6_final.gds \
       eco-drc-draws ECO_DRC_SEEDS="41 47" DRC_THREADS=3

and the same for the other pairs. The seeds, in the order kept, with the
windows each added:

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows not checked before
     - Windows so far
   * - ``--seed 41``
     - (0, 13) (1, 14) (2, 6) (5, 7)
     - 244
   * - ``--seed 47``
     - (1, 5) (1, 8) (10, 1) (17, 13)
     - 248
   * - ``--seed 12``
     - (2, 12) (8, 1) (21, 6)
     - 251
   * - ``--seed 48``
     - (0, 11) (5, 1) (21, 1)
     - 254
   * - ``--seed 51``
     - (1, 2) (1, 12) (13, 14)
     - 257
   * - ``--seed 65``
     - (0, 5) (15, 4) (21, 2)
     - 260
   * - ``--seed 71``
     - (0, 12) (2, 13) (5, 11)
     - 263
   * - ``--seed 14``
     - (1, 1) (14, 14)
     - 265
   * - ``--seed 28``
     - (13, 0) (20, 13)
     - 267
   * - ``--seed 44``
     - (1, 0) (10, 13)
     - 269
   * - ``--seed 68``
     - (4, 2) (20, 1)
     - 271
   * - ``--seed 4``
     - (21, 7)
     - 272
   * - ``--seed 7``
     - (20, 7)
     - 273
   * - ``--seed 13``
     - (9, 13)
     - 274
   * - ``--seed 15``
     - (2, 2)
     - 275
   * - ``--seed 30``
     - (2, 3)
     - 276
   * - ``--seed 34``
     - (7, 1)
     - 277
   * - ``--seed 35``
     - (21, 14)
     - 278
   * - ``--seed 37``
     - (0, 0)
     - 279
   * - ``--seed 45``
     - (0, 1)
     - 280
   * - ``--seed 49``
     - (14, 0)
     - 281
   * - ``--seed 52``
     - (5, 13)
     - 282
   * - ``--seed 53``
     - (4, 11)
     - 283
   * - ``--seed 55``
     - (14, 11)
     - 284
   * - ``--seed 59``
     - (19, 14)
     - 285
   * - ``--seed 61``
     - (4, 13)
     - 286
   * - ``--seed 66``
     - (19, 13)
     - 287
   * - ``--seed 67``
     - (15, 14)
     - 288
   * - ``--seed 72``
     - (5, 2)
     - 289
   * - ``--seed 75``
     - (2, 0)
     - 290
   * - ``--seed 76``
     - (1, 11)
     - 291

Every draw was clean (0 violations; 29,564 to 33,013 stock markers a draw, in the
rules that stock blocks break too), and each added the windows its probe had
predicted. ``ECO_DRC_SEEDS`` now holds the 14 earlier seeds and the 31 new
ones. The map below is the map of ``eco-drc-draws-2`` with the new draws'
windows added. It was written by a short script of this run that uses
``scripts/drc_windows.py``'s window and macro functions, and was not
committed. On a machine with all 45 seeds' folders, ``make
eco-drc-all-coverage`` would print this map from the draws themselves, if
the earlier seeds draw as the three probes above suggest. That was not run.

.. code-block:: text

   map, north row first (digit: draws that checked the window, 9 for nine or more; unchecked: m at least half under a macro, . otherwise):
     11293191..319211...1.1
     1319114m112494m211.112
     1119245m.99994mm229993
     1119118m99999411899999
     954966939999923m999992
     6599999999999999999952
     .344999999999999999921
     1....11999899999999911
     2.15999999999999999992
     1289999999999999999996
     39696695899994m1699999
     1217m15m9999942m999999
     4119117m5999931m677693
     11m9m351112993m24.1.12
     1218129m...27111.111..
   covered 291 of 330 windows, 240 before these draws
   unchecked, at least half under a macro: (2, 1) (4, 1) (4, 3) (7, 0) (7, 2) (7, 3) (7, 11) (7, 12) (7, 13) (14, 1) (14, 4) (14, 12) (14, 13) (15, 2) (15, 3) (15, 10) (15, 12)
   unchecked, not under a macro: (0, 8) (1, 6) (1, 7) (2, 7) (3, 7) (4, 7) (8, 0) (8, 12) (8, 14) (9, 0) (9, 14) (10, 0) (16, 0) (16, 14) (17, 1) (17, 14) (18, 13) (18, 14) (19, 1) (20, 0) (20, 14) (21, 0)

What was not checked
~~~~~~~~~~~~~~~~~~~~

* 39 of release 1.1's 330 windows, each listed above. They are
  unchecked for one reason: no probe of seeds 1 to 80, no earlier full draw
  and not the default draw drew them, so no seed known here checks them.
  Every window that a probe drew has now been checked. 17 of them
  lie at least half under an SRAM macro. The other 22 lie on or
  next to the die's edge rows and columns, except (8, 12) and the five
  windows (1, 6), (1, 7), (2, 7), (3, 7) and (4, 7). Release 2.1's
  draws also left those six unchecked.
* None was shown to be out of the sampler's reach. The rest would take well
  over 100 more probes and about one full draw a window, and that was not
  started. So the plan's "every window" is not met for release 1.1, and each
  unchecked window is listed with this reason.
* ``make eco-drc-all-coverage`` was not run on all 45 seeds, whose first 14
  folders are not on this machine; run on them all, it fails on the windows
  above.
* The stock markers were not compared window by window between draws.
