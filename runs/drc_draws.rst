DRC draws over the final layout
===============================

Each DRC run of the sign-off command checks 66 of the die's 330 windows, and
``--seed N`` draws other windows. The report does not say which windows a run
drew, so we ran twelve seeded draws on the final layout, each alone and in its
own folder (``signoff run signoff/tania_xeq.toml --only drc --seed N --out
build/signoff/drc_final_N``, three or four side by side), beside the default
draw of the whole sign-off runs. The layout is that of ``final-1``: its
rebuild from the fixed outline (run ``final-2``) gave the same final DEF, and
its GDS has the same cells and shapes (KLayout's layout comparison found no
difference).

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Violations
     - Markers in stock-block rules (not judged)
     - Time (s)
   * - default (``final-1`` and ``final-2``)
     - pass
     - 0
     - 31,281
     - 1,058
   * - ``--seed 2``
     - pass
     - 0
     - 31,365
     - 817
   * - ``--seed 3``
     - pass
     - 0
     - 29,817
     - 785
   * - ``--seed 4``
     - pass
     - 0
     - 31,884
     - 1,014
   * - ``--seed 5``
     - pass
     - 0
     - 33,739
     - 1,012
   * - ``--seed 6``
     - pass
     - 0
     - 31,752
     - 1,030
   * - ``--seed 7``
     - pass
     - 0
     - 31,234
     - 1,682
   * - ``--seed 8``
     - pass
     - 0
     - 31,352
     - 1,667
   * - ``--seed 9``
     - pass
     - 0
     - 31,072
     - 1,648
   * - ``--seed 10``
     - pass
     - 0
     - 30,733
     - 1,634
   * - ``--seed 11``
     - pass
     - 0
     - 31,869
     - 912
   * - ``--seed 12``
     - pass
     - 0
     - 29,978
     - 905
   * - ``--seed 13``
     - pass
     - 0
     - 31,930
     - 918

Each draw reports the same three items:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
           note: the deck ran on 66 of the die's 330 windows; --seed draws others

The default draw gave the same marker count in both whole runs, and every
seeded draw a different one, so the thirteen draws are distinct. No draw found
a violation, so there was nothing to fix. Since the report does not list the
windows, how much of the die the draws cover is not known. If each draw takes
its 66 windows at random and independently of the others, a given window is
missed by all thirteen with a chance of 0.8 to the 13th, about 5.5%, so about
95% of the windows are expected to have been checked at least once. The
fakeram macros have no layout, so their areas are checked only for the
block's own shapes over them.
